# Tile binner

The tile binner sorts the screen-space triangles of one GPU geometry pipe into per-tile lists in memory, and
writes them to the L2 over an AXI4 write port. This repository holds its RTL, testbench, constraints and the flow
that takes it to GDS in ASAP7 at 850 MHz, with the views that chip integration takes as a hard macro.

This is release 1.0, commit c0a1784. Its figures come from one `make signoff` run of that commit, `signoff_1_0`,
made in a fresh clone with an empty build folder on 8 threads. The block is not signed off: the run ended in
SIGNOFF FAIL (27 checks passed, slack failed), with setup missed by 4.3 ps at SS on three paths through delay cells that the post-route ECO
put in for hold. Hold, data slew and capacitance, which held the block back in the run before, are now met.

![Layout of the binner](doc/images/layout.png)

The picture is the routed block of run `signoff_1_0` as `flow/lib/image.tcl` draws it, scaled down with
ImageMagick. The congestion map at global route of the same run, drawn by `flow/lib/heatmap_png.py`, is
`doc/images/congestion_global_route.png`.

## Release 1.0

Release 1.0 is commit c0a1784 (tag `v1.0`). The run `signoff_1_0` was made in a fresh clone of that commit with an
empty build folder (`make signoff THREADS=8 SIGNOFF_FLAGS=--record`), and the clone stayed at that commit. The
kernel stopped the post-route ECO's router for lack of memory. A 16 GiB swap file was added by hand outside the
repository, and `make signoff` was started again in the same clone, where make's content stamps kept every stage
before the ECO. The run is described in `runs/signoff_1_0.rst`, and the hand-off views (`make handoff`, not kept
in the repository) were built from its final database. The commits after c0a1784 add a bench check
(`runs/bench_first_beat.rst`), raise the router's memory check to what this run needed, give the ECO's hold repair
a setup margin, and record the run. The ECO's setup margin has not been run, since CI stops at global placement.

## Targets

The figures of the routed layout are read by the `signoff` command and by `make layout-checks` in run
`signoff_1_0` (`runs/signoff_1_0.rst`, `runs/signoff.csv` and its row in `runs/runs.csv`).

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS (extracted) | 1.176 ns with 35 ps of uncertainty | missed by 4.3 ps on 1 path and by under 1 ps on 2 (func), +266.4 ps at FF | `signoff_1_0` (slack check) |
| hold at every corner (extracted) | no violation | met, worst +6.5 ps at FF, +11.5 ps at TT, +21.2 ps at SS | `signoff_1_0` (slack check) |
| clock insertion delay, every corner and mode | at most 350 ps | met, 342.3 ps at SS, 281.4 ps at TT, 250.9 ps at FF | `signoff_1_0` (`make layout-checks`) |
| clock skew, every corner and mode | at most 80 ps | met, 52.6 ps at SS, 45.4 ps at TT, 43.1 ps at FF | `signoff_1_0` (`make layout-checks`) |
| clock-pin slew at TT | at most 60 ps | met, worst 54.3 ps | `signoff_1_0` (clocks check) |
| appends per 1,000 cycles (workload run) | at least 3,000 | 3,000 | `signoff_1_0` (bench check) |
| primitives per 1,000 cycles (workload run) | at least 1,000 | 1,000 | `signoff_1_0` (bench check) |
| W beats per 1,000 cycles (workload run) | at least 750 | 805 | `signoff_1_0` (bench check) |
| acceptance to first bin-word write | at most 15 cycles | 11 (15 cycles to the AXI valids, with the 4-cycle flush path) | bench run `test=frames` |
| coverage, lines and branches | at least 90 % | 100 % and 100 % | `signoff_1_0` (coverage check) |
| mutants caught | at least 85 % | 29 of 30 at the release commit; 30 of 30 with the later bench check | `signoff_1_0` (mutants check), `runs/bench_first_beat.rst` |
| standard cells | about 110,000 synthesized and about 128,000 routed (planned size corrected in the specification, section Size) | 110,194 synthesized, 126,983 after the post-route ECO (16,234 scan flops) | `signoff_1_0` |
| outline | 1.6 : 1 at 53 % utilization, frozen at RTL freeze | die 301.374 x 190.350 um as frozen, core aspect 1.597, 52.99 % at the floorplan (met); 57.2 % after the post-route ECO, reported | `signoff_1_0` (`make layout-checks`) |
| static IR drop | at most 2.5 % per rail | 1.92 % on VDD and 1.48 % on VSS, fed over the M9 pins | `signoff_1_0` (ir check) |
| SLVT cells | at most 32 % of instances | 4.9 % | `signoff_1_0` (`make layout-checks`) |
| DRC and LVS | no class of error beyond a stock block's | DRC passed, LVS passed | `signoff_1_0` (drc and lvs checks) |
| router markers | none | 0 after the detailed route and 0 after the post-route ECO; sign-off's routing check passed | `signoff_1_0` |
| data slew and capacitance | Liberty's and the SDC's limits (320 ps slew) | met at every corner, worst slew 291 ps and worst load 19.3 of 23.0 fF at SS | `signoff_1_0` (electrical check) |
| pre-route RC against OpenRCX, nets over 50 um | median within 10 %, 90th percentile within 20 % | R 0.2 % and 0.7 %, C 8.5 % and 22.8 % (C missed) | `signoff_1_0` (correlation) |
| stage margins cover 95 % of the 1,000 worst endpoints | placement, tree and global route | 99.8 %, 93.8 % and 20.7 % (tree and global route missed) | `signoff_1_0` (correlation) |
| scan shift through every chain | 16 chains | 16 chains shift, 16,234 flops | `signoff_1_0` (`make layout-checks`) |
| hand-off views read back | every view | 16 of 16 checks passed, the models' 54 port figures equal to the block's own timing (tolerance 2 ps) | `signoff_1_0` (`make handoff-check`) |
| detailed router memory | fits the build machine | 48,164 MB of memory and swap together at the post-route ECO's peak on 8 threads | `signoff_1_0` |

The SRAM macros have a typical timing view only, so timing figures through them are estimates.

## Open items

The block is not signed off. What the release run missed stands in `signoff/pending` with its figure and
cause, the sign-off command's checks under `binner:` keys and the project's own checks under keys without a
colon:

- Setup misses by 4.3 ps at SS on one path and by under 1 ps on two more. Each runs through an HB4xp67 delay
  cell that the post-route ECO's hold repair put on the startpoint's output, ahead of a fan-out that also
  feeds the setup path. The repair, which now works to 15 ps of hold, had no setup margin and spent these
  paths' slack on its own figures, and the ECO's route then took the rest. The flow after this run keeps
  20 ps of setup in that repair. It has not been run past global placement.
- The same delay cells took setup slack from most of the 1,000 worst endpoints after the tree and global route
  stages, so those stages' margins cover 93.8 % and 20.7 % of them, against 95 % (100 % in the run before).
- The fitted wire C misses its 90th-percentile limit, 22.8 % against 20 % (`runs/correlation.rst`), after three
  fits for its cause, the number of neighbours that a per-layer value cannot see.
- The release commit's memory check let the run start on a machine that could not hold the ECO's router without
  swap. The check now asks for 52 GiB of memory and swap together.
- The ECO's repair still has no wire estimate for the nets it creates (EST-0027). With delay cells barred from
  every repair, it left no slew or capacitance miss in this run.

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

The detailed router held about 41 GB in the route stage of run `signoff_1_0`, on 8 threads. The post-route ECO
rerouted 3,480 nets, and on the run's machine of 47.2 GiB with no swap the kernel stopped its router at 49.0 GB.
With a 16 GiB swap file added by hand outside the repository, the same ECO needed 48,164 MB of memory and swap
together at its worst 20-second sample, 1,261 MB of it in swap. `make signoff`, `make route` and `make eco`
therefore stop at once, with a message, on a machine with less than 52 GiB of memory and swap together. A
machine of 48 GiB needs at least 4 GiB of swap, and one of 64 GiB needs none.

## Test

CI runs `.ci/run` from the repository root. It runs the testbench through the sign-off command beside the flow
through global placement (`make global-place`), then the early sign-off on that database, the floorplan and
scan check, and a four-state reset simulation, each failing check also on a damaged input, and ends with a line
giving the passed and failed counts. It took 19 min 11 s on four threads in its first rehearsal from a fresh
clone with an empty `HOME`, 17 min 24 s on the release commit, 16 min 05 s on commit 692b19d and 18 min 26 s on adab590 (`runs/ci_time.rst`). The bench alone is run with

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
