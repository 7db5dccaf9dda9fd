#!/usr/bin/env python3
# An own deck of gap rules over the whole layout: tip-to-tip gaps of M4, M5 and M7 on adjacent tracks by default
# Run as: python3 scripts/check_tip_gaps.py [GDS] [TOP] [DECK]

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

SHOWN = 5

root = Path(__file__).resolve().parent.parent
gds = Path(sys.argv[1] if len(sys.argv) > 1 else "build/binner/6_final.gds").resolve()
top = sys.argv[2] if len(sys.argv) > 2 else "binner"
deck = Path(sys.argv[3]).resolve() if len(sys.argv) > 3 else root / "signoff/decks/tip_to_tip.drc"
label = "tip_gaps" if deck.stem == "tip_to_tip" else deck.stem
RULES = re.findall(r'\.output\("([^"]+)"', deck.read_text())
if not RULES:
    print(f"FAIL  deck: no rule in {deck}")
    sys.exit(1)
folder = root / "build" / label
folder.mkdir(parents=True, exist_ok=True)
report = folder / f"{gds.stem}.lyrdb"
log = folder / f"{gds.stem}.log"
report.unlink(missing_ok=True)

if not gds.is_file():
    print(f"FAIL  layout: {gds} does not exist")
    sys.exit(1)

# KLayout puts a relative report beside the input, so every path is absolute
command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}",
           "-rd", f"top_cell={top}", "-rd", f"report={report}", "-rd", f"threads={os.environ.get('THREADS', '4')}"]
with open(log, "w") as output:
    status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
if status != 0:
    print(f"FAIL  deck: KLayout ended with status {status}; see {log}")
    sys.exit(1)

try:
    database = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"FAIL  deck: no readable report ({error}); see {log}")
    sys.exit(1)
if database.findtext("top-cell") != top:
    print(f"FAIL  deck: the report is on {database.findtext('top-cell')!r}, not {top!r}")
    sys.exit(1)

declared = {entry.findtext("name").strip("'\"") for entry in database.iterfind("categories/category")}
markers = {rule: [] for rule in RULES}
failed = False
for rule in RULES:
    if rule not in declared:
        print(f"FAIL  {rule}: the deck did not run this rule")
        failed = True
for item in database.iterfind("items/item"):
    rule = item.findtext("category", "").strip("'\"")
    if rule not in markers:
        print(f"FAIL  deck: a marker of unknown rule {rule!r}")
        failed = True
        continue
    markers[rule].append(" ".join(value.text or "" for value in item.iterfind("values/value")))

for rule, found in markers.items():
    if found:
        failed = True
        print(f"FAIL  {rule}: {len(found)} markers")
        for place in found[:SHOWN]:
            print(f"      {place}")

total = sum(map(len, markers.values()))
print(f"{'FAIL' if failed else 'PASS'}  {label}: {len(RULES)} rules on the whole of {gds.name}, {total} markers")
sys.exit(1 if failed else 0)
