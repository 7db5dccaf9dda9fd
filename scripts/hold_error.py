#!/usr/bin/env python3
"""Hold slack on global-route estimates against extracted wires, endpoint by endpoint, and the global-route hold target."""

import argparse
import concurrent.futures
import math
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "hold_error.tcl")
MODES = {"func": "constraints/binner_func.sdc", "scan_shift": "constraints/binner_scan.sdc"}
CORNERS = ("ff", "ss", "tt")
PERCENTILES = (0.1, 1.0, 5.0, 50.0)
TARGETS = (0, 5, 10, 15, 20)
WORST_COUNT = 20

# Endpoints this close above the repair's margin on the estimate count as repaired even without a delay cell
# of the stage in their cone, because resizing and the cells of other endpoints also move them.
NEAR_MARGIN_PS = 10.0


def fail(message):
    print(f"hold_error: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Sessions

def session_env(args, stage, mode=None, corner=None, **extra):
    env = dict(os.environ)
    env.update(TECH_TCL=os.path.abspath(args.tech), FLOW_LIB=os.path.join(ROOT, "flow", "lib"),
               BLOCK_DIR=os.path.join(ROOT, "flow", "binner"), RESULTS_DIR=os.path.abspath(args.results),
               REPORTS=os.path.join(args.work, "reports"), STAGE=stage, SPEF=os.path.join(args.work, "route.spef"))
    if mode:
        env["SDC_FILE"] = os.path.join(ROOT, MODES[mode])
        env["CORNER"] = corner
    env.update({key: str(value) for key, value in extra.items()})
    return env


def output_name(args, stage, mode=None, corner=None):
    tag = stage if mode is None else f"{stage}_{mode}_{corner}"
    return os.path.join(args.work, f"{tag}.txt"), os.path.join(args.work, "logs", f"{tag}.log")


def run_session(args, stage, mode=None, corner=None, **extra):
    out, log = output_name(args, stage, mode, corner)
    if os.path.exists(out):
        return out
    env = session_env(args, stage, mode, corner, OUT=out, **extra)
    command = args.openroad.split() + ["-no_init", "-no_splash", "-exit", "-threads", str(args.threads), "-log", log,
                                       SESSION]
    result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(out):
        tail = "\n".join(result.stdout.strip().splitlines()[-5:])
        fail(f"session {os.path.basename(out)} exited {result.returncode}, see {log}:\n{tail}")
    return out


def run_sessions(args):
    os.makedirs(os.path.join(args.work, "logs"), exist_ok=True)
    os.makedirs(os.path.join(args.work, "reports"), exist_ok=True)
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)
    try:
        # The first routed session extracts the SPEF that the other routed sessions read.
        jobs = [pool.submit(run_session, args, "cts"),
                pool.submit(run_session, args, "route", "func", "ff", EXTRACT=1)]
        cells = jobs[0].result()
        for mode in MODES:
            for corner in CORNERS:
                extra = {"CTS_CELLS": cells} if (mode, corner) == ("func", "ff") else {}
                jobs.append(pool.submit(run_session, args, "grt", mode, corner, **extra))
        jobs[1].result()
        for mode in MODES:
            for corner in CORNERS:
                if (mode, corner) != ("func", "ff"):
                    jobs.append(pool.submit(run_session, args, "route", mode, corner))
        for job in jobs:
            job.result()
    finally:
        pool.shutdown(wait=True, cancel_futures=True)


# Session files

def slack_value(text, where):
    if text in ("INF", "-INF"):
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: slack {text!r} is not a number")
    return None if abs(value) > 1e20 else value


def read_slack(path, stage, mode, corner):
    """Endpoint hold slack in ps (None where unconstrained), and the repair's delay cells and their cone when the
    file has them."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    header = {}
    slack = {}
    cone = set()
    repair_cells = set()
    counts = {}
    for number, line in enumerate(open(path), 1):
        where = f"{path}:{number}"
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("stage", "corner", "sdc", "time_unit"):
            header[fields[0]] = fields[1]
        elif len(fields) == 3 and fields[0] == "slack":
            if fields[1] in slack:
                fail(f"{where}: endpoint {fields[1]} repeated")
            slack[fields[1]] = slack_value(fields[2], where)
        elif len(fields) == 2 and fields[0] == "cone":
            cone.add(fields[1])
        elif len(fields) == 2 and fields[0] == "repair_cell":
            repair_cells.add(fields[1])
        elif len(fields) == 2 and fields[0] in ("endpoints", "delay_cells") and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
        else:
            fail(f"{where}: unparsed line {line.rstrip()!r}")
    expected = {"stage": stage, "corner": corner, "sdc": os.path.basename(MODES[mode])}
    for key, value in expected.items():
        if header.get(key) != value:
            fail(f"{path}: {key} is {header.get(key)!r}, expected {value!r}")
    if "time_unit" not in header or "endpoints" not in counts:
        fail(f"{path}: no time unit or endpoint count, the session did not finish")
    if counts["endpoints"] != len(slack):
        fail(f"{path}: {len(slack)} slack lines against an endpoint count of {counts['endpoints']}")
    if not slack:
        fail(f"{path}: no endpoints")
    scale = float(header["time_unit"]) / 1e-12
    slack = {name: None if value is None else value * scale for name, value in slack.items()}
    cells = None if "delay_cells" not in counts else (counts["delay_cells"], repair_cells, cone)
    return slack, cells


def read_cells(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    cells = set()
    total = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "cell":
            cells.add(fields[1])
        elif len(fields) == 2 and fields[0] == "delay_cells" and fields[1].isdigit():
            total = int(fields[1])
        else:
            fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
    if total is None or total != len(cells):
        fail(f"{path}: {len(cells)} cells against a count of {total}")
    return cells


# Figures

def percentile(values, point):
    """Nearest rank from the low end, so the 0.1 % point of 10,000 values is the 10th lowest."""
    ordered = sorted(values)
    rank = max(1, math.ceil(point / 100.0 * len(ordered)))
    return ordered[rank - 1]


def distribution_line(label, errors):
    figures = "  ".join(f"{point:>4g} % {percentile(errors, point):+7.1f}" for point in PERCENTILES)
    return f"  {label:<16} {len(errors):>7}  {figures}  worst {min(errors):+7.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="results folder of the run (4_cts.odb, 5_1_grt.odb, 5_route.odb)")
    parser.add_argument("--tech", required=True, help="technology script of the run (build/tech/asap7.tcl)")
    parser.add_argument("--work", required=True, help="folder for the sessions' files; a file already there is reused")
    parser.add_argument("--run", required=True, help="name of the run, for the report")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--repair-margin", type=float, required=True,
                        help="ps, the hold margin that the run's global-route stage repaired to")
    parser.add_argument("--eco-margin", type=float, required=True,
                        help="ps, the hold margin that the run's post-route ECO repaired to on extracted wires")
    parser.add_argument("--guard", type=float, default=5.0, help="ps added to the worst error for the target")
    parser.add_argument("--report", help="report file (default WORK/hold_error.rpt)")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    for name in ("4_cts.odb", "5_1_grt.odb", "5_route.odb"):
        if not os.path.isfile(os.path.join(args.results, name)):
            fail(f"{os.path.join(args.results, name)} is missing")
    if not os.path.isfile(args.tech):
        fail(f"{args.tech} is missing")
    for sdc in MODES.values():
        if not os.path.isfile(os.path.join(ROOT, sdc)):
            fail(f"{sdc} is missing")
    repair_margin = args.repair_margin
    eco_margin = args.eco_margin

    run_sessions(args)

    # Delay cells of the global-route repair
    tree_cells = read_cells(output_name(args, "cts")[0])
    estimate = {}
    extracted = {}
    cells = None
    for mode in MODES:
        for corner in CORNERS:
            estimate[mode, corner], found = read_slack(output_name(args, "grt", mode, corner)[0], "grt", mode, corner)
            if (mode, corner) == ("func", "ff"):
                if found is None:
                    fail("the global-route session at FF in mode func wrote no delay cells")
                cells = found
            extracted[mode, corner] = read_slack(output_name(args, "route", mode, corner)[0], "route", mode, corner)[0]
    all_cells, repair_cells, repair_cones = cells
    removed = len(tree_cells) - (all_cells - len(repair_cells))

    lines = [f"Hold on global-route estimates against extracted wires, run {args.run}",
             f"global-route repair margin {repair_margin:g} ps, post-route ECO margin {eco_margin:g} ps",
             f"delay cells at global route {all_cells}, at the clock tree {len(tree_cells)} ({removed} of them removed "
             f"at global route), added by the global-route repair {len(repair_cells)}",
             f"endpoints fed by those cells {len(repair_cones)}",
             "error = extracted slack minus estimated slack, ps; percentiles by nearest rank from the low end", ""]
    proposal = None
    for mode in MODES:
        lines.append(f"mode {mode}")
        repaired = None
        for corner in CORNERS:
            before = estimate[mode, corner]
            after = extracted[mode, corner]
            joined = [name for name in before if before[name] is not None and after.get(name) is not None]
            if not joined:
                fail(f"no endpoint has hold slack in both databases in mode {mode} at {corner}")
            error = {name: after[name] - before[name] for name in joined}
            if corner == "ff":
                repaired = [name for name in joined
                            if name in repair_cones or before[name] < repair_margin + NEAR_MARGIN_PS]
                if not repaired:
                    fail(f"no hold-repaired endpoint in mode {mode}")
                only_estimate = sum(1 for name in before if before[name] is not None and after.get(name) is None)
                only_extracted = sum(1 for name in after if after[name] is not None and before.get(name) is None)
                lines.append(f"  joined at ff {len(joined)}, constrained in one database only: "
                             f"{only_estimate} global route, {only_extracted} routed")
                lines.append(f"  worst hold at ff: estimate {min(before[name] for name in joined):+.1f}, "
                             f"extracted {min(after[name] for name in joined):+.1f}")
            lines.append(distribution_line(f"{corner} all", list(error.values())))
            in_set = [error[name] for name in repaired if name in error]
            if in_set:
                lines.append(distribution_line(f"{corner} repaired", in_set))
            if corner != "ff":
                continue

            # Candidate targets
            lines.append(f"  ff, endpoints at or above each target on the estimate whose extracted slack is under 0 and "
                         f"under {eco_margin:g} ps, and hold-repaired endpoints that would fall under them if left "
                         f"exactly at the target")
            lines.append(f"  {'target':>8} {'est>=T,<0':>10} {'est>=T,<' + format(eco_margin, 'g'):>11} "
                         f"{'T+err<0':>9} {'T+err<' + format(eco_margin, 'g'):>10}")
            for target in TARGETS:
                above = [name for name in joined if before[name] >= target]
                under_zero = sum(1 for name in above if after[name] < 0)
                under_eco = sum(1 for name in above if after[name] < eco_margin)
                pinned_zero = sum(1 for name in repaired if target + error[name] < 0)
                pinned_eco = sum(1 for name in repaired if target + error[name] < eco_margin)
                lines.append(f"  {target:>8} {under_zero:>10} {under_eco:>11} {pinned_zero:>9} {pinned_eco:>10}")

            # Worst errors among hold-repaired endpoints
            lines.append(f"  worst {WORST_COUNT} errors at ff among hold-repaired endpoints "
                         f"(cone: fed by a delay cell of the repair)")
            for name in sorted(repaired, key=lambda name: error[name])[:WORST_COUNT]:
                lines.append(f"    {error[name]:+7.1f}  estimate {before[name]:+7.1f}  extracted {after[name]:+7.1f}  "
                             f"{'cone' if name in repair_cones else '    '}  {name}")
            tail = [error[name] for name in repaired]
            worst = min(tail)
            point = percentile(tail, 0.1)
            target = math.ceil(-worst + args.guard)
            lines.append(f"  target from the worst error {worst:+.1f} ps and a guard of {args.guard:g} ps: {target} ps "
                         f"(from the 0.1 % point {point:+.1f} ps it would be {math.ceil(-point + args.guard)} ps)")
            if proposal is None or target > proposal[0]:
                proposal = (target, mode, worst)
        lines.append("")
    lines.append(f"proposed global-route hold target {proposal[0]} ps "
                 f"(worst error {proposal[2]:+.1f} ps at ff in mode {proposal[1]}, guard {args.guard:g} ps)")

    report = args.report or os.path.join(args.work, "hold_error.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
