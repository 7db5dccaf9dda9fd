# Tile binner

The tile binner sorts the screen-space triangles of one GPU geometry pipe into per-tile lists in memory, and
writes them to the L2 over an AXI4 write port. This repository holds its RTL, testbench, constraints and the flow
that takes it to GDS in ASAP7 at 850 MHz, with the views that chip integration takes as a hard macro.

This is release 1.0. Its figures come from one `make signoff` run, `signoff_release`, made in a fresh clone with an
empty build folder on 8 threads. The block is not signed off: the run ended in SIGNOFF FAIL, with hold missed by
3.1 ps and data slew missed on the scan enable of the clock gates. The clock limits that held the block back
before are now met.

![Layout of the binner](doc/images/layout.png)

The picture is the routed block of run `signoff_release` as `flow/lib/image.tcl` draws it, scaled down with
ImageMagick. The congestion map at global route of the same run, drawn by `flow/lib/heatmap_png.py`, is
`doc/images/congestion_global_route.png`.

## Release 1.0

Release 1.0 is tag `v1.0`. The run `signoff_release` was made in a fresh clone of commit 524d173 with an empty
build folder (`make signoff THREADS=8 SIGNOFF_FLAGS=--record`). Its post-route ECO stopped on a router error,
whose fix is commit bd5e51a, and the clone was brought up to that commit for the ECO and every stage after it.
make's content stamps found every input of the stages before the ECO unchanged between the two commits, so
those stages were not redone. The run is described in `runs/signoff_release.rst`, and the hand-off views
(`make handoff`, not kept in the repository) were built from its final database. Commits after bd5e51a
change documents, CI and the flow changes listed under Open items, which have not been run past global
placement.

## Targets

The figures of the routed layout are read by the `signoff` command and by `make layout-checks` in run
`signoff_release` (`runs/signoff_release.rst`, `runs/signoff.csv` and its row in `runs/runs.csv`).

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS (extracted) | 1.176 ns with 35 ps of uncertainty | met, worst slack +43.5 ps (func), +271.9 ps at FF | `signoff_release` (slack check) |
| hold at every corner (extracted) | no violation | missed by 3.1 ps at FF on 2 endpoints and by 0.3 ps at TT on 1, in both modes; +4.7 ps at SS | `signoff_release` (slack check) |
| clock insertion delay, every corner and mode | at most 350 ps | met, 344.7 ps at SS, 285.1 ps at TT, 255.0 ps at FF | `signoff_release` (`make layout-checks`) |
| clock skew, every corner and mode | at most 80 ps | met, 56.2 ps at SS, 50.0 ps at TT, 48.1 ps at FF | `signoff_release` (`make layout-checks`) |
| clock-pin slew at TT | at most 60 ps | met, worst 50.5 ps | `signoff_release` (clocks check) |
| appends per 1,000 cycles (workload run) | at least 3,000 | 3,000 | `signoff_release` (bench check) |
| primitives per 1,000 cycles (workload run) | at least 1,000 | 1,000 | `signoff_release` (bench check) |
| W beats per 1,000 cycles (workload run) | at least 750 | 805 | `signoff_release` (bench check) |
| acceptance to first bin-word write | at most 15 cycles | 11 (15 cycles to the AXI valids, with the 4-cycle flush path) | bench run `test=frames` |
| coverage, lines and branches | at least 90 % | 100 % and 100 % | `signoff_release` (coverage check) |
| standard cells | about 110,000 synthesized and about 128,000 routed (planned size corrected in the specification, section Size) | 110,194 synthesized, 125,346 after the post-route ECO (16,234 scan flops) | `signoff_release` |
| outline | 1.6 : 1 at 53 % utilization, frozen at RTL freeze | die 301.374 x 190.350 um as frozen, core aspect 1.597, 52.99 % at the floorplan (met); 56.9 % after the post-route ECO, reported | `signoff_release` (`make layout-checks`) |
| static IR drop | at most 2.5 % per rail | 1.99 % on VDD and 1.47 % on VSS, fed over the M9 pins | `signoff_release` (ir check) |
| SLVT cells | at most 32 % of instances | 4.9 % | `signoff_release` (`make layout-checks`) |
| DRC and LVS | no class of error beyond a stock block's | DRC passed, LVS passed | `signoff_release` (drc and lvs checks) |
| router markers | none | 0 after the detailed route and 0 after the post-route ECO; sign-off's routing check passed | `signoff_release` |
| data slew and capacitance | Liberty's and the SDC's limits (320 ps slew) | 106 pins over the slew limit at SS, worst 901 ps, 84 of them the clock gates' scan enable, and 4 over capacitance (missed) | `signoff_release` (electrical check) |
| pre-route RC against OpenRCX, nets over 50 um | median within 10 %, 90th percentile within 20 % | R 0.2 % and 0.7 %, C 8.5 % and 22.6 % (C missed) | `signoff_release` (correlation) |
| stage margins cover 95 % of the 1,000 worst endpoints | placement, tree and global route | 100 %, 100 % and 100 % | `signoff_release` (correlation) |
| scan shift through every chain | 16 chains | 16 chains shift, 16,234 flops | `signoff_release` (`make layout-checks`) |
| hand-off views read back | every view | 16 of 16 checks passed, models within 0.1 ps of the block | `signoff_release` (`make handoff-check`) |
| detailed router memory | fits the build machine | 46,534 MB at the post-route ECO's peak on 8 threads | `signoff_release` |

The SRAM macros have a typical timing view only, so timing figures through them are estimates.

## Open items

The block is not signed off. What the release run missed stands in `signoff/pending` with its figure and
cause, the sign-off command's checks under `binner:` keys and the project's own checks under keys without a
colon:

- Hold misses by 3.1 ps at FF on two endpoints and by 0.3 ps at TT on one, the same scan hop from a bank 0
  register into bank 4 in both modes. The ECO repaired hold to +8.0 ps on extracted wires and then rerouted the
  trunk and the repaired nets, which took 11.1 ps off. The flow after this run repairs with a 15 ps margin.
- Data slew is over the limit on the scan enable pins of 84 clock gates and clones, up to 901 ps at SS, and a
  few buffers are over their capacitance limit. One BUFx24 drives the scan enable of every gate across the
  block (88 loads on 204 fF of wire). The functional constraints hold `scan_en` at 0 and a repair skips a
  constant net, so only the placement stage, which frees it, ever repaired that net, and the gate clones of the
  clock tree stage came after it. The flow after this run frees `scan_en` in every repair. The other 15 pins
  and the 4 capacitance misses are on nets that the ECO's own repair buffered while it had no wire estimate
  (EST-0027), which is not fixed yet.
- The fitted wire C misses its 90th-percentile limit, 22.6 % against 20 % (`runs/correlation.rst`), after three
  fits for its cause, the number of neighbours that a per-layer value cannot see.
- The post-route ECO's incremental route cut `core_clk` next to its port (DRT-0206), and the fix routes the
  trunk's nets afresh in the ECO. The utilization report leaves 964 cells of the pre-placement fanout buffers
  (`gain*`) under "other".
- The closure asks for one `make signoff` from a single commit. The release run used two, as described above,
  and its clone was brought up between them.

The flow changes named above (`scan_en` freed in every repair, a 15 ps ECO hold margin) are in the flow after
commit bd5e51a and have run only as far as CI's global placement.

## Documents

The documents in `doc/` are the Tile binner specification, which is the plan of record, the Tile binner interface
(ports, registers and memory image), the Tile binner integration notes, and the Tile binner design review record,
which lists each review finding with the test that covers it. Runs that decided something are recorded in `runs/`,
with one table of all of them in `runs/runs.csv`.

## Build

Every stage is rebuilt from the committed files into `build/`, and a stage is redone only when the content of its
inputs changes. Tools use 4 threads unless `THREADS` is given, except the detailed router, which always uses 8
(`flow/binner/routing.tcl`).

| target | result |
| --- | --- |
| `make tech` | technology set-up generated from the installed ASAP7 kit |
| `make synth` | synthesized netlist, `build/binner/1_synth.v` |
| `make floorplan` | floorplan with macros, pins and power grid, `build/binner/2_floorplan.odb` |
| `make place` | placed design, `build/binner/3_place.odb` |
| `make global-place` | global placement alone with its checks and stitched chains, as CI runs it, `build/binner/global/3_1_global_place.odb` |
| `make cts` | clock tree |
| `make route` | routed design |
| `make eco` | post-route ECO on extracted parasitics (slew, clock-pin slew, hold) |
| `make final` | final database and GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff/` |
| `make handoff-check` | every hand-off view read back, and the Liberty models compared with the routed block |
| `make images` | congestion map at global route and picture of the routed block |
| `make layout-checks` | the project's own checks on the final views (clock, outline and utilization, SLVT, scan, reset, correlation) |
| `make layout-faults` | each own check on a damaged copy of the block's final views, which it must fail |
| `make signoff` | the block from a clean checkout to GDS and the hand-off views, then the `signoff` command beside the project's own checks and the hand-off read-back |

For example, `make place THREADS=8` runs everything up to placement on eight threads.

## Memory

The detailed router held 41,206 MB in the route stage and 46,534 MB in the post-route ECO's route of run
`signoff_release`, on 8 threads. `make signoff`, `make route` and `make eco` therefore stop at once, with a
message, on a machine with less than 46 GiB of memory and swap together. The release run's machine has 47.2 GiB
of memory and no swap of its own. When 1.7 GB were left during the ECO's route, a 16 GiB swap file was added
by hand outside the repository as a safeguard. It was never used (0 MB in every 20-second sample), so the run
would have finished without it, with about 2 GiB to spare.

## Test

CI runs `.ci/run` from the repository root. It runs the testbench through the sign-off command beside the flow
through global placement (`make global-place`), then the early sign-off on that database, the floorplan and
scan check, and a four-state reset simulation, each failing check also on a damaged input, and ends with a line
giving the passed and failed counts. It took 19 min 11 s on four threads in its first rehearsal from a fresh
clone with an empty `HOME`, and 17 min 38 s on the last flow commit of main (`runs/ci_time.rst`). The bench alone is run with

    signoff run signoff/binner.toml --only lock,design,bench

and a single bench run is selected with `+test=NAME` (for example `+test=workload`).

## Tools

- `signoff`, the installed sign-off command (`signoff help` lists its checks)
- Yosys with the built-in `read_slang` front end
- OpenROAD, with OpenRCX for extraction, and OpenSTA
- Verilator
- Icarus Verilog
- KLayout
- Python 3 with numpy (the RC fit), and GNU make
- ImageMagick, to scale the committed pictures
- the ASAP7 kit under `$FLOW_HOME/platforms/asap7` and `$PDK_ROOT`

## RTL freeze

The RTL is frozen at this revision. The outline that the requirements' 1.6 : 1 at 53 % utilization gives from
the frozen netlist is a core of 297.054 x 186.030 um (55,261.0 um2) inside a die of 301.374 x 190.350 um
(57,366.5 um2). The derivation is in the Tile binner specification, section Floorplan. Later RTL changes need
a reason from a report, a review or a failing test.
