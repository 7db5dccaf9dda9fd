#!/usr/bin/env python3
"""Clock insertion, skew and clock-path slew of the routed block at every mode and corner."""

import argparse
import math
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
CHECKS = ("clock_insertion", "clock_skew", "clock_slew")

# Session body, after a header that sets corner, odb, spef, sdc_files and out_file
SESSION = r"""
source $::env(FLOW_LIB)/common.tcl
suppress_message STA 1212
read_views
foreach lib $tech(lib,$corner) {
  read_liberty $lib
}
read_db $odb

# Slew limits and case analysis as the SDC sets them
set slew_limits {}
set case_calls {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global slew_limits
  if {"-clock_path" in $args} {
    set edge [expr {"-rise" in $args ? "rise" : ("-fall" in $args ? "fall" : "both")}]
    set value [lsearch -inline -regexp [lrange $args 0 end-1] {^[0-9.]+([eE][-+]?[0-9]+)?$}]
    foreach item [lindex $args end] {
      if {[sta::is_object $item] && [sta::object_type $item] eq "Clock"} {
        lappend slew_limits [get_name $item] $edge $value
      } else {
        foreach clock [get_clocks -quiet $item] {
          lappend slew_limits [get_name $clock] $edge $value
        }
      }
    }
  }
  sdc_set_max_transition {*}$args
}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  global case_calls
  lappend case_calls [list $value $objects]
  sdc_set_case_analysis $value $objects
}

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis
if {$spef eq "estimate"} {
  set_parasitic_estimates
  estimate_parasitics -placement
} else {
  read_spef $spef
}

set out [open $out_file w]
foreach {clock edge value} $slew_limits {
  puts $out "LIMIT $clock $edge $value"
}

# OpenSTA passes no clock edge through a clock gate whose enable is held at 1 by case analysis, so the
# registers behind it would look unclocked. We lift such a constant at its source, which leaves the gate
# open as the mode intends.
proc held_gates {} {
  set held {}
  foreach gate [get_cells -quiet -filter "is_clock_gate" *] {
    foreach pin [get_pins -quiet -of_objects $gate -filter "direction == input"] {
      if {![get_property $pin is_clock] && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held [get_full_name $gate]
        break
      }
    }
  }
  return $held
}

set held [held_gates]
foreach call $case_calls {
  if {![llength $held]} {
    break
  }
  lassign $call value objects
  if {$value ni {1 one logic_one}} {
    continue
  }
  unset_case_analysis $objects
  set now [held_gates]
  if {[llength $now] < [llength $held]} {
    puts $out "LIFTED [join [lmap object $objects {get_full_name $object}] ,] [expr {[llength $held] - [llength $now]}]"
    set held $now
  } else {
    set_case_analysis $value $objects
  }
}
foreach gate $held {
  puts $out "HELD $gate"
}

# Clock network
set tree {}
set unresolved 0
foreach db_net [sta::find_all_clk_nets] {
  set net [get_nets -quiet [$db_net getName]]
  if {[llength $net] != 1} {
    incr unresolved
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    dict set tree [get_full_name $pin] $pin
  }
}
puts $out "NETS [llength [sta::find_all_clk_nets]] $unresolved"

if {$spef ne "estimate"} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[dict exists $tree $name]} {
      puts $out "UNANNOTATED $name"
    }
  }
}

# Sinks: register clock pins and macro clock pins
set macro_pins {}
foreach cell [get_cells *] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend macro_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    puts $out "VIRTUAL $name"
    continue
  }
  foreach source $sources {
    puts $out "SOURCE $name [get_full_name $source] [get_property $source slew_max_rise] [get_property $source slew_max_fall]"
  }
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set sinks [get_full_name $pin] [list register $pin]
  }
  foreach pin $macro_pins {
    if {$name in [lmap item [get_property $pin clocks] {get_name $item}]} {
      dict set sinks [get_full_name $pin] [list macro $pin]
    }
  }
  # Late arrivals with the SDC's derates, as the timer reads them
  dict for {full_name sink} $sinks {
    lassign $sink kind pin
    puts $out "SINK $name $kind $full_name [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]"
  }
}
foreach pin $macro_pins {
  if {![llength [get_property $pin clocks]]} {
    puts $out "UNCLOCKED [get_full_name $pin]"
  }
}

dict for {name pin} $tree {
  set clocks [join [lmap item [get_property $pin clocks] {get_name $item}] ,]
  puts $out "SLEW $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $clocks"
}
puts $out "END"
close $out
"""


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def tech_corners():
    script = f"source {{{os.environ['TECH_TCL']}}}\nputs $tech(corners)\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"could not read the corners from {os.environ['TECH_TCL']}: {result.stderr.strip()}")
    return result.stdout.split()


def run_session(args, mode, sdc_files, corner):
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    out_file = os.path.join(work, "measured.txt")
    if os.path.exists(out_file):
        os.remove(out_file)
    script = os.path.join(work, "session.tcl")
    with open(script, "w") as handle:
        handle.write("# Generated by scripts/clock_tree_report.py\n")
        handle.write(f"set corner {corner}\n")
        handle.write(f"set odb {{{os.path.abspath(args.odb)}}}\n")
        handle.write(f"set spef {{{'estimate' if args.estimate else os.path.abspath(args.spef)}}}\n")
        handle.write(f"set sdc_files {tcl_list(os.path.abspath(path) for path in sdc_files)}\n")
        handle.write(f"set out_file {{{out_file}}}\n")
        handle.write(SESSION)
    log = os.path.join(work, "session.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), script],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode:
        return None, f"openroad exited with {result.returncode}, see {log}"
    if not os.path.exists(out_file):
        return None, f"no measurements written, see {log}"
    lines = open(out_file).read().splitlines()
    if not lines or lines[-1] != "END":
        return None, f"measurements cut short, see {log}"
    return lines, log


def parse(lines):
    session = {"limits": [], "lifted": [], "held": [], "virtual": [], "sources": {}, "sinks": {}, "slews": [],
               "unannotated": [], "unclocked": [], "nets": 0, "unresolved": 0}
    for line in lines[:-1]:
        fields = line.split()
        kind = fields[0]
        if kind == "LIMIT" and len(fields) == 4:
            session["limits"].append((fields[1], fields[2], float(fields[3])))
        elif kind == "LIFTED" and len(fields) == 3:
            session["lifted"].append((fields[1], int(fields[2])))
        elif kind == "HELD" and len(fields) == 2:
            session["held"].append(fields[1])
        elif kind == "VIRTUAL" and len(fields) == 2:
            session["virtual"].append(fields[1])
        elif kind == "NETS" and len(fields) == 3:
            session["nets"], session["unresolved"] = int(fields[1]), int(fields[2])
        elif kind == "UNANNOTATED" and len(fields) == 2:
            session["unannotated"].append(fields[1])
        elif kind == "UNCLOCKED" and len(fields) == 2:
            session["unclocked"].append(fields[1])
        elif kind == "SOURCE" and len(fields) == 5:
            session["sources"].setdefault(fields[1], []).append((fields[2], float(fields[3]), float(fields[4])))
        elif kind == "SINK" and len(fields) == 6:
            session["sinks"].setdefault(fields[1], []).append((fields[3], fields[2], float(fields[4]), float(fields[5])))
        elif kind == "SLEW" and len(fields) in (4, 5):
            clocks = fields[4].split(",") if len(fields) == 5 else []
            session["slews"].append((fields[1], float(fields[2]), float(fields[3]), clocks))
        else:
            raise ValueError(f"unparsed line: {line}")
    return session


def limit_for(limits, clocks, edge):
    values = [value for clock, which, value in limits if clock in clocks and which in (edge, "both")]
    return min(values) if values else None


def counted(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


def doubts(session):
    """Readings that make every figure of a session doubtful."""
    found = []
    if session["held"]:
        found.append(f"{counted(session['held'], 'clock gate')} still held by case analysis, "
                     f"such as {session['held'][0]}")
    if session["unannotated"]:
        found.append(f"{counted(session['unannotated'], 'clock-tree pin')} without parasitics, "
                     f"such as {session['unannotated'][0]}")
    if session["unclocked"]:
        found.append(f"{counted(session['unclocked'], 'macro clock pin')} reached by no clock, "
                     f"such as {session['unclocked'][0]}")
    for clock in session["sources"]:
        if clock not in session["sinks"]:
            found.append(f"{clock} reaches no register or macro")
    return found


def insertion_and_skew(where, session, problems):
    rows = []
    for clock, sinks in sorted(session["sinks"].items()):
        # The transition that follows the source's rising edge arrives first, whatever the inversions on the way.
        latencies = []
        unreached = []
        for pin, kind, rise, fall in sinks:
            arrivals = [value for value in (rise, fall) if math.isfinite(value)]
            if arrivals:
                latencies.append((pin, kind, min(arrivals)))
            else:
                unreached.append(pin)
        if unreached or not latencies:
            for check in ("clock_insertion", "clock_skew"):
                problems[check].append(f"{where} {clock}: {counted(unreached, 'sink')} without a clock arrival, "
                                       f"such as {(unreached or ['none'])[0]}")
            continue
        latest = max(latencies, key=lambda item: item[2])
        earliest = min(latencies, key=lambda item: item[2])
        macros = [latency for _, kind, latency in latencies if kind == "macro"]
        skew = latest[2] - earliest[2]
        rows.append({"where": where, "clock": clock, "sinks": len(latencies), "macros": macros,
                     "insertion": latest[2], "earliest": earliest[2], "skew": skew})
        if latest[2] > INSERTION_LIMIT_PS:
            problems["clock_insertion"].append(f"{where} {clock}: {latest[2]:.1f} ps at {latest[0]}")
        if skew > SKEW_LIMIT_PS:
            problems["clock_skew"].append(f"{where} {clock}: {skew:.1f} ps from {earliest[0]} to {latest[0]}")
    return rows


def macro_offsets(where, session):
    """Each macro's clock arrival against the registers of the unit that holds it (the name before .u_sram)."""
    rows = []
    for clock, sinks in sorted(session["sinks"].items()):
        arrivals = []
        for pin, kind, rise, fall in sinks:
            values = [value for value in (rise, fall) if math.isfinite(value)]
            if values:
                arrivals.append((pin, kind, min(values)))
        for pin, kind, macro in arrivals:
            if kind != "macro" or ".u_sram." not in pin:
                continue
            unit = pin.split(".u_sram.")[0] + "."
            registers = [value for name, which, value in arrivals if which == "register" and name.startswith(unit)]
            if not registers:
                continue
            mean = sum(registers) / len(registers)
            rows.append({"where": where, "clock": clock, "macro": pin, "arrival": macro, "registers": len(registers),
                         "mean": mean, "earliest": min(registers), "latest": max(registers), "offset": mean - macro})
    return rows


def slew(where, session, problems):
    if session["unresolved"]:
        problems["clock_slew"].append(f"{where}: {session['unresolved']} clock nets not found by name")
    tree = {name for name, _, _, _ in session["slews"]}
    outside = [pin for sinks in session["sinks"].values() for pin, _, _, _ in sinks if pin not in tree]
    if outside:
        problems["clock_slew"].append(f"{where}: {counted(outside, 'sink')} outside the clock network read, "
                                      f"such as {outside[0]}")
    pins = list(session["slews"])
    for clock, sources in session["sources"].items():
        pins += [(port, rise, fall, [clock]) for port, rise, fall in sources]
    if not pins:
        problems["clock_slew"].append(f"{where}: no clock-tree pin was read")
        return None
    over = []
    for name, rise, fall, clocks in pins:
        for edge, value in (("rise", rise), ("fall", fall)):
            limit = limit_for(session["limits"], clocks, edge)
            if not math.isfinite(value):
                over.append(f"{name} has no {edge} slew")
            elif limit is not None and value > limit:
                over.append(f"{name} {edge} {value:.1f} ps, limit {limit:g} ps")
    problems["clock_slew"] += [f"{where}: {item}" for item in over[:10]]
    if len(over) > 10:
        problems["clock_slew"].append(f"{where}: {len(over) - 10} more pins over the limit")
    worst = max(pins, key=lambda item: max(item[1], item[2]))
    return {"where": where, "pins": len(pins), "slew": max(worst[1], worst[2]), "pin": worst[0],
            "limits": sorted({value for _, _, value in session["limits"]})}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/binner/6_final.odb")
    parser.add_argument("--spef", default="build/binner/6_final.spef")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC[,SDC]",
                        help="a mode and its constraints (default: func and scan_shift from constraints/)")
    parser.add_argument("--extra-sdc", action="append", default=[],
                        help="constraints read after every mode's own")
    parser.add_argument("--estimate", action="store_true",
                        help="placement estimates in place of the SPEF, for a look at the tree before routing")
    parser.add_argument("--corners", nargs="+", help="default: the corners of the technology set-up")
    parser.add_argument("--work", default="build/checks/clock")
    parser.add_argument("--result", help="file that receives one line per check")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()

    os.chdir(ROOT)
    os.environ.setdefault("FLOW_LIB", os.path.join(ROOT, "flow", "lib"))
    os.environ.setdefault("TECH_TCL", os.path.join(ROOT, "build", "tech", "asap7.tcl"))
    modes = []
    for entry in args.mode or ["func=constraints/binner_func.sdc", "scan_shift=constraints/binner_scan.sdc"]:
        name, _, files = entry.partition("=")
        modes.append((name, files.split(",") + args.extra_sdc))
    views = [args.odb, "placement estimates" if args.estimate else args.spef]
    inputs = " ".join(views + [f"{name}={','.join(files)}" for name, files in modes])

    problems = {check: [] for check in CHECKS}
    rows = []
    slew_rows = []
    offset_rows = []
    try:
        corners = args.corners or tech_corners()
        inputs += " corners " + ",".join(corners)
        wanted = [args.odb] + ([] if args.estimate else [args.spef]) + [path for _, files in modes for path in files]
        missing = [path for path in wanted if not os.path.isfile(path)]
        if missing:
            raise RuntimeError(f"missing {', '.join(missing)}")

        # One session for each mode and corner
        for mode, sdc_files in modes:
            for corner in corners:
                where = f"{mode} {corner}"
                lines, log = run_session(args, mode, sdc_files, corner)
                if lines is None:
                    for check in CHECKS:
                        problems[check].append(f"{where}: {log}")
                    continue
                session = parse(lines)
                for port, count in session["lifted"]:
                    print(f"{where}: case analysis on {port} lifted, it held {count} clock gates open")
                for doubt in doubts(session):
                    for check in CHECKS:
                        problems[check].append(f"{where}: {doubt}")
                rows += insertion_and_skew(where, session, problems)
                offset_rows += macro_offsets(where, session)
                row = slew(where, session, problems)
                if row:
                    slew_rows.append(row)
    except Exception as error:
        for check in CHECKS:
            problems[check].append(f"could not run: {error}")

    # Tables for the log
    print(f"{'mode and corner':<16} {'clock':<11} {'sinks':>6} {'insertion ps':>13} {'earliest ps':>12} "
          f"{'skew ps':>8} {'macro pins ps':>16}")
    for row in rows:
        macros = f"{min(row['macros']):.1f} to {max(row['macros']):.1f}" if row["macros"] else "none"
        print(f"{row['where']:<16} {row['clock']:<11} {row['sinks']:>6} {row['insertion']:>13.1f} "
              f"{row['earliest']:>12.1f} {row['skew']:>8.1f} {macros:>16}")
    # Macro offsets: how early each macro is clocked against the registers of its own unit
    print(f"\n{'mode and corner':<16} {'macro clock pin':<40} {'macro ps':>9} {'registers':>9} {'mean ps':>8} "
          f"{'earliest':>9} {'latest':>8} {'offset ps':>10}")
    for row in offset_rows:
        print(f"{row['where']:<16} {row['macro']:<40} {row['arrival']:>9.1f} {row['registers']:>9} {row['mean']:>8.1f} "
              f"{row['earliest']:>9.1f} {row['latest']:>8.1f} {row['offset']:>10.1f}")
    print(f"\n{'mode and corner':<16} {'pins':>6} {'worst slew ps':>14} {'limits ps':>10}  pin")
    for row in slew_rows:
        limits = "/".join(f"{value:g}" for value in row["limits"]) or "none"
        print(f"{row['where']:<16} {row['pins']:>6} {row['slew']:>14.1f} {limits:>10}  {row['pin']}")
    print()
    for check in CHECKS:
        for problem in problems[check]:
            print(f"{check}: {problem}")

    # One line for each check
    figures = {check: "not measured" for check in CHECKS}
    limits = {"clock_insertion": f"at most {INSERTION_LIMIT_PS:g} ps", "clock_skew": f"at most {SKEW_LIMIT_PS:g} ps"}
    if rows:
        worst = max(rows, key=lambda row: row["insertion"])
        macro_pins = max(len(row["macros"]) for row in rows)
        figures["clock_insertion"] = (f"{worst['insertion']:.1f} ps ({worst['where']} {worst['clock']}, "
                                      f"{worst['sinks']} sinks, {macro_pins} macro pins among them)")
        worst = max(rows, key=lambda row: row["skew"])
        figures["clock_skew"] = f"{worst['skew']:.1f} ps ({worst['where']} {worst['clock']})"
    if slew_rows:
        worst = max(slew_rows, key=lambda row: row["slew"])
        counts = sorted({row["pins"] for row in slew_rows})
        read = f"{counts[0]}" if len(counts) == 1 else f"{counts[0]} to {counts[-1]}"
        figures["clock_slew"] = f"{worst['slew']:.1f} ps at {worst['pin']} ({worst['where']}), {read} pins read"
    set_limits = sorted({value for row in slew_rows for value in row["limits"]})
    if set_limits:
        limits["clock_slew"] = f"the SDC's -clock_path limit, {'/'.join(f'{value:g}' for value in set_limits)} ps"
    else:
        limits["clock_slew"] = "none, the SDC sets no -clock_path limit"

    text = ""
    for check in CHECKS:
        verdict = "FAIL" if problems[check] else "PASS"
        figure = figures[check]
        if problems[check]:
            figure += f", {counted(problems[check], 'problem')}, first {problems[check][0]}"
        text += f"{check} | {verdict} | {figure} | {limits[check]} | {inputs}\n"
    print(text, end="")
    if args.result:
        with open(args.result, "w") as handle:
            handle.write(text)
    return 1 if any(problems.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
