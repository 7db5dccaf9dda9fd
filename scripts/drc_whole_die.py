#!/usr/bin/env python3
"""The flow's KLayout deck on the whole die, held to the rules that sign-off's drc accepted in its windows."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

DECK = "platforms/asap7/drc/asap7.lydrc"
SHOWN = 5


def rule_name(name, description):
    """The deck names one rule with a blank and runs a few names into their text, so names are cut at ' : '."""
    name = (name or "").strip().strip("'\"").split(" :")[0].strip()
    if not name:
        name = (description or "").split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def accepted_rules(path):
    """Rule names, the first word of each line of sign-off's drc/violations.txt, or of a plain list."""
    rules = set()
    with open(path) as lines:
        for line in lines:
            if line.strip() and not line.startswith("#"):
                rules.add(line.split()[0])
    return rules


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="binner")
parser.add_argument("--accepted", help="sign-off's drc/violations.txt from a run in which drc passed")
parser.add_argument("--deck-only", action="store_true", help="run the deck and judge nothing")
parser.add_argument("--signoff-report", help="that run's report.json, whose drc check must have passed")
parser.add_argument("--work", required=True)
parser.add_argument("--result", help="one line, check | verdict | figure | limit | inputs")
args = parser.parse_args()

work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
report, log = work / "whole_die.lyrdb", work / "whole_die.log"
lines = []


def finish(verdict, figure):
    print("\n".join(lines))
    print(f"DRC_WHOLE_DIE {verdict}: {figure}")
    if args.result:
        with open(args.result, "w") as result:
            result.write(f"drc_whole_die | {verdict} | {figure} | no marker of a rule beyond those that sign-off's drc "
                         f"accepted in its windows | {args.gds}, {args.accepted}\n")
    sys.exit(0 if verdict == "PASS" else 1)


def digest(*paths):
    sha = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


# The deck as the flow ships it, read in place. Its report is kept with the digest of the GDS and the deck,
# and is reused while both are unchanged.
deck = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / DECK
gds = Path(args.gds).resolve()
if not deck.is_file() or not gds.is_file():
    finish("FAIL", f"missing {deck if not deck.is_file() else gds}")
stamp, inputs = work / "whole_die.digest", digest(gds, deck)
if not (report.is_file() and stamp.is_file() and stamp.read_text().strip() == inputs):
    report.unlink(missing_ok=True)
    stamp.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        finish("FAIL", f"KLayout ended with status {status}, see {log}")
    stamp.write_text(inputs + "\n")
try:
    database = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    finish("FAIL", f"no readable report ({error}), see {log}")
if database.findtext("top-cell") != args.top:
    finish("FAIL", f"the report is on {database.findtext('top-cell')!r}, not {args.top!r}")
if args.deck_only:
    print(f"the deck ran on the whole of {gds.name}, report {report}")
    sys.exit(0)

# Sign-off's judgement of its windows
if not args.accepted:
    finish("FAIL", "no list of the rules that sign-off's drc accepted (--accepted)")
if args.signoff_report:
    import json
    try:
        drc = json.load(open(args.signoff_report))["checks"]["drc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        finish("FAIL", f"no drc check in {args.signoff_report} ({error})")
    if drc.get("status") != "pass":
        finish("FAIL", f"sign-off's drc did not pass in {args.signoff_report}")
try:
    accepted = accepted_rules(args.accepted)
except OSError as error:
    finish("FAIL", f"no list of accepted rules ({error})")

# Markers by rule
names = {entry.findtext("name"): rule_name(entry.findtext("name"), entry.findtext("description"))
         for entry in database.iterfind("categories/category")}
if not names:
    finish("FAIL", "the deck declared no rule")
counts, places = Counter(), {}
for item in database.iterfind("items/item"):
    category = item.findtext("category", "")
    rule = names.get(category) or rule_name(category, "")
    counts[rule] += 1
    if len(places.setdefault(rule, [])) < SHOWN:
        places[rule].append(" ".join(value.text or "" for value in item.iterfind("values/value")))

beyond = sorted(rule for rule in counts if rule not in accepted)
for rule in sorted(counts):
    lines.append(f"{'FAIL' if rule in beyond else 'seen'}  {rule}: {counted(counts[rule], 'marker')}"
                 + ("" if rule in beyond else ", accepted by sign-off in its windows"))
    if rule in beyond:
        lines += [f"      {place}" for place in places[rule]]
total = sum(counts.values())
if beyond:
    finish("FAIL", f"{counted(sum(counts[rule] for rule in beyond), 'marker')} in {counted(len(beyond), 'rule')} "
                   f"beyond sign-off's ({', '.join(beyond)}), {counted(total, 'marker')} in all on the whole die")
finish("PASS", f"{counted(total, 'marker')} in {counted(len(counts), 'rule')} on the whole die, each rule one that "
               f"sign-off's drc accepted in its windows ({len(set(names.values()))} rules ran)")
