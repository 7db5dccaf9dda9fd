# The ECO router's guard for tip-to-tip gaps on M4, run as:
#   openroad -python -no_init -no_splash -exit flow/lib/eco_tip_rule.py
# with ECO_TIP_RULE=add or remove, ECO_TIP_IN and ECO_TIP_OUT (databases) and ECO_TIP_ID (a file that keeps
# the added rule's id from add to remove).
# The router keeps tips on adjacent tracks apart by the technology LEF's corner rule on M4 (CONVEXCORNER
# CORNERONLY 0.048, SPACING 0.04), which flags two convex corners less than 40 nm apart in both directions.
# The own deck counts a tip as on the adjacent track while the two wires' sides are less than 48 nm apart, and
# the supply's via stacks draw M4 pads off the routing grid, so a signal tip 42 nm beside a pad and 1 nm past
# its end passes the router and not the deck. The ECO's router therefore gets a second corner rule of 43 nm
# both ways (the router takes only equal spacings both ways), which covers the pads' largest side gap of 42 nm
# and also forbids tips 40 to 42 nm apart on adjacent tracks; the rule is removed after the route, so that
# the database keeps the kit's rules.
# Tcl's binding cannot set a corner rule's spacing, hence Python.

import os
import sys

import odb
from openroad import Design, Tech

SPACING_NM = 43
WITHIN_NM = 48

action = os.environ["ECO_TIP_RULE"]
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_TIP_IN"])
database_tech = tech.getDB().getTech()
layer = database_tech.findLayer("M4")
units = database_tech.getDbUnitsPerMicron()
spacing = SPACING_NM * units // 1000
within = WITHIN_NM * units // 1000


if action == "add":
    rule = odb.dbTechLayerCornerSpacingRule_create(layer)
    rule.setCornerOnly(True)
    rule.setWithin(within)
    rule.addSpacing(0, spacing, spacing)
    with open(os.environ["ECO_TIP_ID"], "w") as kept:
        kept.write(f"{rule.getId()}\n")
elif action == "remove":
    with open(os.environ["ECO_TIP_ID"]) as kept:
        added = int(kept.read())
    rules = [rule for rule in layer.getTechLayerCornerSpacingRules() if rule.getId() == added]
    if len(rules) != 1:
        sys.exit(f"eco_tip_rule: {len(rules)} corner rules on M4 with the added rule's id {added}, not 1")
    odb.dbTechLayerCornerSpacingRule_destroy(rules[0])
else:
    sys.exit(f"eco_tip_rule: ECO_TIP_RULE is add or remove, not {action!r}")
print(f"eco_tip_rule: {action} M4 corner rule {SPACING_NM} nm, {len(layer.getTechLayerCornerSpacingRules())} corner rules on M4")
design.writeDb(os.environ["ECO_TIP_OUT"] + ".tmp")
os.replace(os.environ["ECO_TIP_OUT"] + ".tmp", os.environ["ECO_TIP_OUT"])
