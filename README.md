# Tile binner

The tile binner sorts the screen-space triangles of one GPU geometry pipe into per-tile lists in memory, and
writes them to the L2 over an AXI4 write port. This repository holds its RTL, testbench, constraints and the flow
that takes it to GDS in ASAP7 at 850 MHz, with the views that chip integration takes as a hard macro.

This is release 1.0, commit 8e27d5a. Its figures come from one `make signoff` run of that commit, `signoff_1_0b`,
made in a fresh clone with an empty build folder on 8 threads. The sign-off command passed: SIGNOFF PASS for
`binner`, 28 checks passed, and its release bars passed too. The block is still not signed off against all of its
targets, because one of the specification's limits, judged by the project's own check, misses: the pre-route
wire C that the stages use is off by more than 20 % at the 90th percentile of routed nets (22.7 %), so
`make layout-checks` fails on its correlation check.
A search over every set of per-layer values shows that none reaches 20 % on this block's routed nets (the best lies
between 21 % and 22 %). That miss stands in `signoff/pending`.

![Layout of the binner](doc/images/layout.png)

The picture is the routed block of run `signoff_1_0b` as `flow/lib/image.tcl` draws it, scaled down with
ImageMagick. The congestion map at global route of the same run, drawn by `flow/lib/heatmap_png.py`, is
`doc/images/congestion_global_route.png`.

## Release 1.0

Release 1.0 is commit 8e27d5a (tag `v1.0`). The run `signoff_1_0b` was made in a fresh clone of that commit with an
empty build folder (`make signoff THREADS=8 SIGNOFF_FLAGS=--record`), in one invocation of make, and the clone
stayed at that commit. A 16 GiB swap file had been added by hand outside the repository before it, as the section
Memory asks of a machine under 52 GiB. The run is described in `runs/signoff_1_0b.rst`, and the hand-off views
(`make handoff`, not kept in the repository) were built from its final database. `make signoff` ended with exit
status 2 because `make layout-checks` failed on correlation; the sign-off command itself passed. The commits after
8e27d5a record the run and change no stage's script, RTL or constraint file; one adds a search to the correlation
script, which `make layout-checks` runs and no stage reads. `signoff run signoff/binner.toml --release`
passed on the same build (SIGNOFF PASS, 29 checks passed, the record among them).

The first run of release 1.0, `signoff_1_0` of commit c0a1784, missed setup by 4.3 ps at SS through delay cells
that the post-route ECO had put in for hold (`runs/signoff_1_0.rst`). Since then the ECO's hold repair keeps
20 ps of setup and global route repairs hold to 20 ps (`runs/hold_global_route.rst`).

## Targets

The figures of the routed layout are read by the `signoff` command and by `make layout-checks` in run
`signoff_1_0b` (`runs/signoff_1_0b.rst`, `runs/signoff.csv` and its row in `runs/runs.csv`).

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS (extracted) | 1.176 ns with 35 ps of uncertainty | met, +49.4 ps at SS, +205.3 ps at TT, +271.9 ps at FF (func) | `signoff_1_0b` (slack check) |
| hold at every corner (extracted) | no violation | met, worst +12.5 ps at FF, +22.4 ps at TT, +26.0 ps at SS, the same in scan shift | `signoff_1_0b` (slack check) |
| clock insertion delay, every corner and mode | at most 350 ps | met, 339.8 ps at SS, 279.9 ps at TT, 249.7 ps at FF | `signoff_1_0b` (`make layout-checks`) |
| clock skew, every corner and mode | at most 80 ps | met, 52.8 ps at SS, 46.6 ps at TT, 44.4 ps at FF | `signoff_1_0b` (`make layout-checks`) |
| clock-pin slew at TT | at most 60 ps | met, worst 57.0 ps | `signoff_1_0b` (clocks check) |
| appends per 1,000 cycles (workload run) | at least 3,000 | 3,000 | `signoff_1_0b` (bench check) |
| primitives per 1,000 cycles (workload run) | at least 1,000 | 1,000 | `signoff_1_0b` (bench check) |
| W beats per 1,000 cycles (workload run) | at least 750 | 805 | `signoff_1_0b` (bench check) |
| acceptance to first bin-word write | at most 15 cycles | 11 (15 cycles to the AXI valids, with the 4-cycle flush path) | bench run `test=frames` |
| coverage, lines and branches | at least 90 % | 100 % and 100 % | `signoff_1_0b` (coverage check) |
| mutants caught | at least 85 % | 30 of 30, control 20 of 20 | `signoff_1_0b` (mutants check) |
| standard cells | about 110,000 synthesized and about 132,000 routed (planned size corrected in the specification, section Size) | 110,194 synthesized, 131,733 after the post-route ECO (16,234 scan flops) | `signoff_1_0b` |
| outline | 1.6 : 1 at 53 % utilization, frozen at RTL freeze | die 301.374 x 190.350 um as frozen, core aspect 1.597, 52.99 % at the floorplan (met); 58.0 % after the post-route ECO, reported | `signoff_1_0b` (`make layout-checks`) |
| static IR drop | at most 2.5 % per rail | 2.08 % on VDD and 1.52 % on VSS, fed over the M9 pins | `signoff_1_0b` (ir check) |
| SLVT cells | at most 32 % of instances | 4.7 % | `signoff_1_0b` (`make layout-checks`) |
| DRC and LVS | no class of error beyond a stock block's | DRC passed, LVS passed | `signoff_1_0b` (drc and lvs checks) |
| router markers | none | 0 after the detailed route and 0 after the post-route ECO; sign-off's routing check passed | `signoff_1_0b` |
| data slew and capacitance | Liberty's and the SDC's limits (320 ps slew) | met at every corner, worst slew 296.4 ps and worst load 19.45 of 23.04 fF | `signoff_1_0b` (electrical check) |
| pre-route RC against OpenRCX, nets over 50 um | median within 10 %, 90th percentile within 20 % | R 0.2 % and 0.7 %, C 8.5 % and 22.7 % (C missed) | `signoff_1_0b` (correlation) |
| stage margins cover 95 % of the 1,000 worst endpoints | placement, tree and global route | 99.9 %, 100 % and 100 % | `signoff_1_0b` (correlation) |
| scan shift through every chain | 16 chains | 16 chains shift, 16,234 flops | `signoff_1_0b` (`make layout-checks`) |
| hand-off views read back | every view | 16 of 16 checks passed, the models' 54 port figures equal to the block's own timing (tolerance 2 ps) | `signoff_1_0b` (`make handoff-check`) |
| detailed router memory | fits the build machine | 47,866 MB of the machine's 48,327 MB in use at the post-route ECO's peak on 8 threads, 120 kB in swap | `signoff_1_0b` |
| power at TT, workload run | reported | 72.62 mW, 37.20 mW of it in the SRAM macros and 16.63 mW in the clock network | `signoff_1_0b` (power check) |

The SRAM macros have a typical timing view only, so timing figures through them are estimates, and their power
rests on the kit's Liberty values.

## Open items

The sign-off command passed, and what remains open stands in `signoff/pending` under a key of the project's own:

- The fitted wire C misses its 90th-percentile limit, 22.7 % against 20 % (`runs/correlation.rst`), after three
  fits for its cause, the number of neighbours that a per-layer value cannot see. A fourth attempt searched every
  set of non-negative per-layer values on the run's 4,041 nets over 50 um: none puts 90 % of them within 20 %,
  and the lowest 90th percentile that any reach is over 21 % and at most 22 %. The limit is out of reach of
  the per-layer values that the requirement asks for. `make layout-checks` therefore fails, and `make signoff`
  ends with a non-zero status although the sign-off command passes.
- Global route now spends about 100 minutes on its hold repair, because every delay cell it tries reroutes the
  changed nets and is checked against a setup margin that the block only just meets at that stage
  (`runs/hold_global_route.rst`). A lower setup margin for that repair has not been run.
- The ECO's repair still has no wire estimate for the nets it creates (EST-0027). It left no slew or capacitance
  miss in this run.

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

The detailed router held 42.0 GB in the route stage of run `signoff_1_0b`, on 8 threads. The post-route ECO's
router, which rerouted 98 nets there, grew to 47.1 GB resident, and the worst 20-second sample held 47,866 MB of
the machine's 48,327 MB in use, with 120 kB in a 16 GiB swap file added by hand before the run. In run
`signoff_1_0`, without swap, the kernel stopped the same router at 49.0 GB. `make signoff`, `make route` and
`make eco` therefore stop at once, with a message, on a machine with less than 52 GiB of memory and swap together.
A machine of 48 GiB needs at least 4 GiB of swap, and one of 64 GiB needs none.

## Test

CI runs `.ci/run` from the repository root. It runs the testbench through the sign-off command beside the flow
through global placement (`make global-place`), then the early sign-off on that database, the floorplan and
scan check, and a four-state reset simulation, each failing check also on a damaged input, and ends with a line
giving the passed and failed counts. It took 19 min 11 s on four threads in its first rehearsal from a fresh
clone with an empty `HOME`, 17 min 24 s on commit c0a1784, 16 min 05 s on 692b19d, 18 min 26 s on adab590 and
17 min 32 s on the release commit 8e27d5a and 17 min 21 s on 5d6ae2b, which records its run (`runs/ci_time.rst`).
Its last step, added after that, runs the test of the correlation script's per-layer search on made-up nets
(`tests/correlation_search.py`); all 8 steps passed in 14 min 53 s on commit a1e532e and 16 min 35 s on af45c97. The bench alone is run with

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
