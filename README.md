# Tile binner

The tile binner sorts the triangles of one geometry pipe of our mobile GPU into per-tile lists and writes them to
the L2 over AXI4. It is a hard block in ASAP7 with an 850 MHz core clock, about 132,000 cells and nine SRAM macros.
`doc/` holds its specification, interface, integration notes and design review, and `runs/` the run records.

![Routed binner of run signoff_1_0b](doc/images/layout.png)

## Targets

The figures are from the release run `signoff_1_0b` of commit 8e27d5a (`runs/signoff_1_0b.rst`).

| target | required | measured |
| --- | --- | --- |
| setup, extracted | 1.176 ns, 35 ps uncertainty | +49.4 ps at SS, +205.3 ps at TT, +271.9 ps at FF (func) |
| hold, extracted | no violation | +12.5 ps at FF, +22.4 ps at TT, +26.0 ps at SS, the same in scan shift |
| clock insertion, every mode | at most 350 ps | 339.8 ps at SS, 279.9 ps at TT, 249.7 ps at FF |
| clock skew, every mode | at most 80 ps | 52.8 ps at SS, 46.6 ps at TT, 44.4 ps at FF |
| clock-pin slew at TT | at most 60 ps | 57.0 ps |
| appends per 1,000 cycles, workload | at least 3,000 | 3,000 |
| primitives per 1,000 cycles, workload | at least 1,000 | 1,000 |
| W beats per 1,000 cycles, workload | at least 750 | 805 |
| acceptance to first bin-word write | at most 15 cycles | 11, and 15 to the AXI valids over the 4-cycle flush path (bench run `test=frames`) |
| coverage, lines and branches | at least 90 % | 100 % and 100 % |
| mutants caught | at least 85 % | 30 of 30, control 20 of 20 |
| standard cells | about 110,000 synthesized, 132,000 routed (specification, section Size) | 110,194 synthesized, 131,733 after the post-route ECO (16,234 scan flops) |
| outline, frozen | 1.6 : 1 at 53 % utilization | die 301.374 x 190.350 um, core aspect 1.597, 52.99 % at the floorplan (58.0 % after the ECO) |
| static IR drop | at most 2.5 % per rail | 2.08 % on VDD, 1.52 % on VSS, fed over the M9 pins |
| SLVT cells | at most 32 % of instances | 4.7 % |
| DRC and LVS | no error class beyond a stock block's | both passed |
| router markers | none | 0 after the detailed route and after the ECO, routing check passed |
| data slew and load | Liberty's and the SDC's (320 ps) | met at every corner, worst 296.4 ps and 19.45 of 23.04 fF |
| pre-route RC, nets over 50 um | median within 10 %, 90th percentile within 20 % | R 0.2 % and 0.7 %, C 8.5 % and 22.7 % (C missed) |
| stage margins, 1,000 worst endpoints | 95 % covered | 99.9 % (placement), 100 % (tree), 100 % (global route) |
| scan shift | 16 chains | 16 chains shift, 16,234 flops |
| hand-off views read back | every view | 16 of 16 checks, the models' 54 port figures equal to the block's timing (tolerance 2 ps) |
| detailed router memory | fits the machine | 47,866 of 48,327 MB at the ECO's peak, 120 kB in swap |
| power at TT, workload | reported | 72.62 mW (estimate), 37.20 mW in the SRAM macros, 16.63 mW in the clock network |

Figures that rest on the kit's abstract, typical-only SRAM model are estimates: timing through the macros and their
power. The 72.62 mW includes the specification's fixed 26 mW for the macros (3 mW a bank, 2 mW the queue).

## Open items

Release 1.0 (commit 8e27d5a, tag `v1.0`) gave SIGNOFF PASS for `binner` in run `signoff_1_0b` (28 checks,
`make signoff THREADS=8` in a fresh clone), and its release bars passed (29). It is not signed off against every
target because of the C miss below, so `make layout-checks` failed and `make signoff` ended with status 2.

Release 1.1 (power and area recovery) is in progress and not signed off. Its changes have landed: a clock gate for
each bank macro, a BUFx12f clock tree, chains stitched in leaf order, hold targets from the estimate error, and an
ECO that routes in a session of its own. Its second release run, `signoff_1_1b` (commit dedfc84, one `make signoff`
from a fresh clone, `runs/signoff_1_1b.rst`), drew 64.19 mW (estimate; target 64.4 mW, from the breakdown in
`runs/power_1_0.rst`), had 122,337 cells and 2,410 delay cells (release 1.0: 131,733 and 10,981), equal throughput,
setup at every corner (+39.3 ps at SS), 316.2 ps of insertion and 59.7 ps of skew at SS, an IR drop of 1.31 % on VDD
and 1.44 % on VSS, the frozen outline, and took 4 h 28.6 min. It ended in SIGNOFF FAIL on two checks:

- slack: hold -2.2 ps at FF on one scan input. The ECO's repair buffered the launching flop's output net and left the
  scan input alone on a 0.2 ps stub, so the flop's delay fell by 32 ps; the hold repair after it judged the new net
  on wire-load models (EST-0027). Not fixed; a first fix, which kept the ECO from sizing registers, was tried on
  that run's routed database, did not remove the miss and was reverted.
- electrical: two pins at up to 352.4 ps of slew (limit 320) on a bank write-data net that came out of the route
  stage and that the ECO's slew repair left; its cause is not yet found and it is not fixed.

Release 1.1 needs these two fixed and one more release run.

- The pre-route wire C misses its 90th-percentile limit, 22.7 % against 20 %. A per-layer value cannot see a net's
  neighbours, and after three fits a search found no non-negative per-layer values under 21 %
  (`runs/correlation.rst`). The miss stands in `signoff/pending`.
- Global route took 129 minutes in run `signoff_1_0b`, nearly all in hold repair (`runs/hold_global_route.rst`). In
  the release 1.1 trial it took 23 minutes with hold repaired to 15 ps under a 40 ps setup margin, and 29.5 minutes
  in run `signoff_1_1b`.
- The global-route estimate misses hold on the queue's input registers fed from `prim_data` by up to 14.8 ps at FF
  (release 1.1 trial), which uses up the guard of the 15 ps target; the ECO repairs what falls under 5 ps.
- The ECO's repair has no wire estimate for its new nets (EST-0027). Its own nets had no slew or load miss in
  run `signoff_1_1b`, but it left the two slew misses above on a net that it did not change.

## Build

`make tech`, `synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final` build a stage and those before it into
`build/`. `make handoff` writes GDS, LEF, Liberty, netlists, SPEF and SDC, and `make handoff-check` reads them back.
`make layout-checks` runs our own checks, `make layout-faults` each on a damaged copy, and `make images` the
pictures. `make signoff` does all of this from a clean checkout, with the `signoff` command. Tools use 4 threads
unless `THREADS` is given (`make place THREADS=8`), and the detailed router always uses 8.

## Memory

The detailed router held 42,083 MB in the route stage of run `signoff_1_0b` on 8 threads. In that run the
post-route ECO routed in the same session as its timing data, and its router grew to 47,145 MB, with 120 kB in a
16 GiB swap file added by hand. The ECO now routes in a session that holds only the database: on the same routed
block its router peaked at 41,173 MB, with 0 markers and the same database as the release. In run `signoff_1_1`
the routers reported peaks of 40,440 MB (route) and 39,853 MB (ECO), and the run's largest resident set was
41,410 MB, on the 47.2 GiB machine without swap. In run `signoff_1_1b` they reported 40,994 MB and 40,346 MB, and the memory
sampler's largest resident sets were 40,748 MB and 40,181 MB. `make signoff`, `route` and `eco` stop on a machine with less than
46 GiB of memory and swap together, about 10 % above the larger peak.

## Test

CI runs `.ci/run`: the bench sign-off beside `make global-place`, the early sign-off, the floorplan and scan check
and a four-state reset run (both also on a damaged input, which must fail), and the correlation search's test. All 8
steps passed in 18 min 39 s on commit d9e9832 (`runs/ci_time.rst`). The bench alone is
`signoff run signoff/binner.toml --only lock,design,bench`, and `+test=NAME` selects one run.

## Tools

The project needs `signoff`, the installed sign-off command, which is its sign-off. It also needs Yosys with
`read_slang`, SymbiYosys and EQY, OpenROAD with OpenRCX, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick,
Python 3 with numpy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`,
`$PDK_ROOT`).
