# Tile binner

The tile binner sorts the triangles of one geometry pipe of our mobile GPU into per-tile lists and writes them to
the L2 over AXI4. It is a hard block in ASAP7 with an 850 MHz core clock, about 122,000 cells and nine SRAM macros.
`doc/` holds its specification, interface, integration notes and design review, and `runs/` the run records.

![Routed binner of run signoff_1_1c](doc/images/layout_1_1c.png)

## Targets

Release 1.1 is commit 0bcc547. The figures are from its release run `signoff_1_1c`, one `make signoff THREADS=8`
in a fresh clone of that commit (`runs/signoff_1_1c.rst`), which gave SIGNOFF PASS for `binner` (28 checks) and
passed the release bars (29).

| target | required | measured |
| --- | --- | --- |
| setup, extracted | 1.176 ns, 35 ps uncertainty | +39.8 ps at SS, +208.6 ps at TT, +277.4 ps at FF (func) |
| hold, extracted | no violation | +7.1 ps at FF, +11.1 ps at TT, +14.0 ps at SS, the same in scan shift |
| clock insertion, every mode | at most 350 ps | 316.1 ps at SS, 254.2 ps at TT, 222.4 ps at FF |
| clock skew, every mode | at most 80 ps | 59.8 ps at SS, 48.8 ps at TT, 46.0 ps at FF |
| clock-pin slew at TT | at most 60 ps | 53.45 ps |
| appends per 1,000 cycles, workload | at least 3,000 | 3,000 |
| primitives per 1,000 cycles, workload | at least 1,000 | 1,000 |
| W beats per 1,000 cycles, workload | at least 750 | 805 |
| acceptance to first bin-word write | at most 15 cycles | 11, and 15 to the AXI valids over the 4-cycle flush path (bench run `test=frames`) |
| coverage, lines and branches | at least 90 % | 100 % and 100 % |
| mutants caught | at least 85 % | 30 of 30, control 19 of 20 |
| standard cells | about 110,000 synthesized; release 1.1 fewer than 131,733 routed, of them fewer than 10,981 delay cells | 110,059 synthesized, 122,340 after the post-route ECO (16,234 scan flops), 2,411 delay cells |
| outline, frozen | 1.6 : 1 at 53 % utilization | die 301.374 x 190.350 um, core aspect 1.597, 52.97 % at the floorplan (55.7 % after the ECO) |
| static IR drop | at most 2.5 % per rail | 1.31 % on VDD, 1.44 % on VSS, fed over the M9 pins |
| SLVT cells | at most 32 % of instances | 5.1 % |
| DRC and LVS | no error class beyond a stock block's | both passed |
| router markers | none | 0 after the detailed route and after the ECO, routing check passed |
| data slew and load | Liberty's and the SDC's (320 ps) | met at every corner, worst 287.1 ps and 20.36 of 23.04 fF |
| pre-route RC, nets over 50 um | median within 10 %, 90th percentile within 20 % | R 0.2 % and 0.7 %, C 8.5 % and 24.0 % (C missed) |
| stage margins, 1,000 worst endpoints | 95 % covered | 99.4 % (placement), 100 % (tree), 100 % (global route) |
| scan shift | 16 chains | 16 chains shift, 16,234 flops |
| hand-off views read back | every view | 16 of 16 checks |
| detailed router memory | fits the machine | 40,695 MB (route) and 39,754 MB (ECO) on the 47.2 GiB machine, no swap |
| power at TT, workload | release 1.1: at most 64.4 mW (specification, section Power) | 64.19 mW (estimate), 72.62 mW in release 1.0 |
| run time of `make signoff`, 8 threads | release 1.1: at most 5 h | 4 h 22.4 min |

Figures that rest on the kit's abstract, typical-only SRAM model are estimates: timing through the macros and their
power. The 64.19 mW includes the specification's fixed 26 mW for the macros (3 mW a bank, 2 mW the queue).

## Open items

Release 1.0 (commit 8e27d5a) gave SIGNOFF PASS in run `signoff_1_0b` and stays buildable from its commit. The releases
are listed by commit and run in `runs/releases.rst`.
Release 1.1 (commit 0bcc547) gave SIGNOFF PASS in run `signoff_1_1c`. Neither is signed off against every target,
because of the C miss below, so `make layout-checks` fails and `make signoff` ends with make's error status.

- The pre-route wire C misses its 90th-percentile limit, 24.0 % against 20 % in run `signoff_1_1c` (22.7 % in
  release 1.0). A per-layer value cannot see a net's neighbours, and a search found no non-negative per-layer values
  under 22 % on these nets (`runs/correlation.rst`). The miss stands in `signoff/pending`.
- The global-route estimate misses hold on the queue's input registers fed from `prim_data` by up to 12.7 ps at FF
  in run `signoff_1_1c` (`make hold-error`), so the 15 ps target keeps only 2.3 ps of guard over the ECO's 5 ps
  margin, where the rule of review row R11-3 asks for 5 ps and gives a target of 18 ps. No endpoint was under zero
  on extracted wires before the ECO in that run; the target stays at 15 ps in release 1.1. From release 1.2 it is
  18 ps, which in the trial run of release 1.2 put 3,600 more delay cells in at the tree stage (6,093 in the
  block, against 2,411), and the error is to be measured again on release 1.2's run.
- The ECO's repair judges its own nets on placement estimates of their wire, not on extracted wire, so its hold
  margin of 5 ps has to cover the difference: in the trial on run `signoff_1_1b`'s routed database the estimate put
  37.3 ps on a flop output that extraction of that run's rerouted block put at 34.7 ps. Its slew repair sizes buffering on Steiner estimates too, and nets
  still over the limit on extracted wire are split by length; the ECO's report after rerouting is the check.
- In release 1.1 one control mutant of 20 survives (95 %, limit 70 %): it holds `walk_read || walk_clear ||
  read_issue` at 1 in the bank macro's enable term, which changes no output and only costs power. From release 1.2
  the bench checks the bank macros' clock duty in run `test=frames` and catches it, 20 of 20, with the workload run
  unchanged (`runs/bench_macro_enable.rst`).
- Register groups whose gated clock runs while their flops hold are not regated in release 1.1 (specification,
  section Power).

## Releases 1.2 and 1.3

Release 1.2 is a new base with spare cells, and release 1.3 a functional change on it by metal alone
(specification, sections Spare cells and Release 1.3: early overflow interrupt). Neither is released yet; the
tree holds their parts, and `runs/releases.rst` will name each by its commit and run.

- Release 1.2 in the tree: 60 spare groups placed by query after global placement (960 cells, 121.6 um2), the ID
  revision byte from tie pairs behind the `tie_value` wrapper, the hold target of 18 ps by the rule of review row
  R11-3, the base fingerprint written at the end of `make signoff`, the bank macros' clock-duty test that catches
  release 1.1's surviving control mutant, and STATUS.OVERFLOW's tests and bound. A trial `make signoff` of commit
  426bf12 (`runs/trial_1_2.rst`) gave SIGNOFF PASS (28 checks; 64.23 mW, setup +31.6 ps, hold +8.1 ps, 127,545
  cells), with its sign-off steps run by hand after the GDS; its layout checks failed on the correlation row and
  on the scan shift check, which counted the free spare flops and is fixed since. Its base is release 1.2's base:
  no stage script has changed since that commit, so the release run is to repeat it.
- The queue macro's clock pin has 62.0 ps of slew at TT in that trial (its gate, the largest ICG, stands 29 um
  away). Sign-off's 60 ps limit applies to register clock pins (54.8 ps), so this pin is under no limit; a move of
  the macro gates to their pins was tried at the tree stage (36.9 ps there) and left for a later base.
- Release 1.3 in the tree: the specification of IRQ_STATUS.DROP and its review (rows R13-1 to R13-7), the RTL and
  bench patch `eco/release_1_3.patch` with its bench, coverage and mutants on the patched copy
  (`runs/eco_1_3_bench.rst`), the patch logic on the spare types, and the metal-only ECO stage
  (`flow/lib/metal_eco.tcl`). On the trial base of release 1.2 it took 46 spares, routed 85 nets to 0 markers,
  kept setup +31.6 ps and hold +8.1 ps, and passed sign-off's `frozen` (0 cells added, removed, resized or moved)
  and `equiv` against the patched RTL (`runs/eco_1_3_trial.rst`). The rest of its sign-off, its own checks and
  one `make signoff` of release 1.3 are still to run, and `make signoff` still signs off the base.

## Build

`make tech`, `synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final` build a stage and those before it into
`build/`. `make handoff` writes GDS, LEF, Liberty, netlists, SPEF and SDC, and `make handoff-check` reads them back.
`make layout-checks` runs our own checks, `make layout-faults` each on a damaged copy, and `make images` the
pictures. `make signoff` does all of this from a clean checkout, with the `signoff` command. Tools use 4 threads
unless `THREADS` is given (`make place THREADS=8`), and the detailed router always uses 8. `make fingerprint` records
the routed base (every instance's place and the GDS layers below M1) in `build/binner/base_fingerprint`, and
`make fingerprint-check BASE_FINGERPRINT=<folder>` compares the build with a released base's fingerprint
(`runs/fingerprint_check.rst`). `make eco-rtl` copies `rtl/`, `tb/` and `design.json` to `build/eco`, applies
release 1.3's patch `eco/release_1_3.patch` there and writes `build/eco/design.json`, which
`signoff/binner_eco.toml` judges (`runs/eco_1_3_bench.rst`).

## Memory

The detailed router held 42,083 MB in the route stage of release 1.0's run `signoff_1_0b` on 8 threads, and its
post-route ECO, which then routed in the same session as its timing data, 47,145 MB with a swap file added by hand.
The ECO now routes in a session that holds only the database. In release 1.1's run `signoff_1_1c` the routers
reported peaks of 40,695 MB (route) and 39,754 MB (ECO), the memory sampler's largest resident sets were
40,597 MB and 39,623 MB, and every other OpenROAD session stayed under 7.1 GB, on the 47.2 GiB machine without swap
(`runs/signoff_1_1c.rst`; earlier runs in `runs/route_memory.rst` and the run records). `make signoff`, `route` and
`eco` stop on a machine with less than 46 GiB (49,392 MB) of memory and swap together, 20 % above the largest
router peak of the release 1.1 runs (40,994 MB, route stage of run `signoff_1_1b`).

## Test

CI runs `.ci/run`: the bench sign-off beside `make global-place`, the early sign-off, the floorplan and scan check
and a four-state reset run (both also on a damaged input, which must fail), and the correlation search's test. All 8
steps passed in 21 min 27 s on commit 5268021, from a fresh clone with an empty `HOME` (`runs/ci_time.rst`). The bench alone is
`signoff run signoff/binner.toml --only lock,design,bench`, and `+test=NAME` selects one run.

## Tools

The project needs `signoff`, the installed sign-off command, which is its sign-off. It also needs Yosys with
`read_slang`, SymbiYosys and EQY, OpenROAD with OpenRCX, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick,
Python 3 with numpy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`,
`$PDK_ROOT`).
