# Tile binner

The tile binner sorts the triangles of one geometry pipe of our mobile GPU into per-tile lists and writes them to
the L2 over AXI4. It is a hard block in ASAP7 with an 850 MHz core clock, about 127,300 cells (960 of them spare
cells) and nine SRAM macros. `doc/` holds its specification, interface, integration notes and design review, and
`runs/` the run records.

![Routed binner of run signoff_1_3_2](doc/images/layout_1_3_2.png)

## Targets

Release 1.3.2 is commit 0c4af13, the delivered layout. It is release 1.3.1's placement and route with the ECO
stage's new gate-gap repair, which moved one cell by a site to clear the kit's rule GATE.S.1 (open items). Its run
`signoff_1_3_2` restarted `make signoff THREADS=8` from the ECO stage on release 1.3.1's build folder, since no
earlier stage's inputs had changed, and gave SIGNOFF PASS for `binner` (28 checks), HANDOFF PASS, and the deck
on the whole die short of one kit-cell rule (`runs/signoff_1_3_2.rst`). That sign-off ran our tip-to-tip deck as
it then was; the deck now measures between line ends and finds 25 M4.S.3 gaps on release 1.3.2, a miss (open
items). Its layout was built again from a fresh clone of 3d15a84, whose flow files equal 0c4af13's, with the same
figures (run `eco_tip_gaps`); its release bars were not run. The table gives its figures, which equal release 1.3.1's (run `signoff_1_3_1`,
one `make signoff THREADS=8` in a fresh clone of 7780908, 3 h 56.0 min, `runs/signoff_1_3_1.rst`).

Release 1.3 is commit 2310ae5, whose run `signoff_1_3` in a fresh clone also passed the release bars (29), with
`make power-breakdown`, `make macro-paths` and `make hold-error` run on its build folder (`runs/signoff_1_3.rst`).
Releases 1.3.1 and 1.3.2 keep its RTL. Every release is listed by commit and run in `runs/releases.rst`.

| target | required | measured |
| --- | --- | --- |
| setup, extracted | 1.176 ns, 35 ps uncertainty | +50.8 ps (sign-off); +50.8 ps at SS, +202.9 ps at TT, +269.6 ps at FF (ECO report) |
| hold, extracted | no violation | +9.0 ps (sign-off); +8.2 ps at FF, +16.4 ps at TT, +20.2 ps at SS (ECO report) |
| clock insertion, every mode | at most 350 ps | 329.3 ps at SS, 264.6 ps at TT, 231.8 ps at FF |
| clock skew, every mode | at most 80 ps | 66.0 ps at SS, 52.6 ps at TT, 47.5 ps at FF |
| clock-pin slew at TT | at most 60 ps | passed at the register pins (sign-off clocks check; bank 4's macro pin 83.0 ps, see open items) |
| appends per 1,000 cycles, workload | at least 3,000 | 3,000 |
| primitives per 1,000 cycles, workload | at least 1,000 | 1,000 |
| W beats per 1,000 cycles, workload | at least 750 | 805 |
| acceptance to first bin-word write | at most 15 cycles | 11, and 15 to the AXI valids over the 4-cycle flush path (bench run `test=frames`) |
| coverage, lines and branches | at least 90 % | 100 % and 100 % (979 lines, 429 branches) |
| mutants caught | at least 85 % | 30 of 30, control 20 of 20 |
| standard cells | about 110,000 synthesized | 109,851 synthesized, 127,463 after the post-route ECO (16,237 scan flops, 960 spare cells) |
| spare cells | groups by the plan, a class of their own | 60 groups of 16 cells, 121.6 um2 (`doc/images/spare_map_1_3.png`, `runs/spare_table_1_3.txt`) |
| outline, frozen | 1.6 : 1 at 53 % utilization | die 301.374 x 190.350 um, core aspect 1.597, 52.92 % at the floorplan (56.7 % after the ECO) |
| static IR drop | at most 2.5 % per rail | 1.40 % on VDD, 1.49 % on VSS (sign-off ir check) |
| SLVT cells | at most 32 % of instances | 5.3 % |
| DRC and LVS | no error class beyond a stock block's | sign-off's drc and lvs passed, drc on 124 of the die's 620 windows of 10 um; on every window of the die the deck finds 4 LIG.SDT.S.8 markers inside the kit's DFFASRHQNx1, a class that sign-off accepts as a stock block's but did not meet in its windows, and no GATE.S.1 marker; our tip-to-tip deck, measuring between line ends, finds 25 M4.S.3 gaps and none on M5 or M7 (run `eco_tip_gaps`, a miss); our short-edge deck finds 918 M3.S.2, 38 M6.S.5 and 18 M7.S.5 markers (open items) |
| router markers | none | 0 after the detailed route and after the ECO, routing check passed |
| data slew and load | Liberty's and the SDC's (320 ps) | met at every corner (sign-off electrical check) |
| pre-route RC, nets over 50 um | median within 10 %, 90th percentile within 20 % | R 0.2 % and 0.7 %, C 8.4 % and 22.6 % (C missed) |
| stage margins, 1,000 worst endpoints | 95 % covered | 100 % (placement), 99.9 % (tree), 100 % (global route) |
| scan shift | 16 chains | 16 chains shift, 16,237 flops, the 120 free spare flops left out |
| hand-off views read back | every view | 16 of 16 checks |
| detailed router memory | fits the machine | 41,401 MB (route, release 1.3.1's run) and 39,877 MB (ECO) on the 47.2 GiB machine, no swap |
| power at TT, workload | at most 64.4 mW (specification, section Power) | 64.21 mW (estimate), 64.02 mW in release 1.3 |
| run time of `make signoff`, 8 threads | at most 5 h | 3 h 56.0 min for release 1.3.1 in a fresh clone; 2 h 07.2 min from the ECO stage for release 1.3.2, whole-die deck included |

Figures that rest on the kit's abstract, typical-only SRAM model are estimates: timing through the macros and their
power. The 64.21 mW includes the specification's fixed 26 mW for the macros (3 mW a bank, 2 mW the queue).

## Open items

Releases 1.0 (commit 8e27d5a, run `signoff_1_0b`), 1.1 (0bcc547, `signoff_1_1c`), 1.2 (c4c2c01, `signoff_1_2`)
1.3 (2310ae5, `signoff_1_3`), 1.3.1 (7780908, `signoff_1_3_1`) and 1.3.2 (0c4af13, `signoff_1_3_2`) gave SIGNOFF
PASS and stay buildable from their commits. None is signed off against every target, because of the C miss
below, so `make layout-checks` fails and `make signoff` ends with make's error status; on releases 1.3.1 and
1.3.2 the whole-die deck fails too, and from commit 42c2a47 so do the gap checks (below).

- The pre-route wire C misses its 90th-percentile limit, 23.6 % against 20 % in run `signoff_1_3` (23.1 % in
  release 1.2, 24.0 % in release 1.1, 22.7 % in release 1.0). A per-layer value cannot see a net's neighbours,
  and a search found no non-negative per-layer values under 21 % on these nets (`runs/correlation.rst`). The
  miss stands in `signoff/pending`.
- Bank 4's macro clock pin has 64.9 ps of slew at TT in run `signoff_1_3` (the queue macro's had 62.0 ps in
  release 1.2). Sign-off's 60 ps limit applies to register clock pins, which pass, so this pin is under no limit,
  and the macro's inputs meet setup and hold (at least +126.4 ps at SS and +15.7 ps at FF into the bank macros,
  `make macro-paths` on that run). A move of the macro gates to their pins was tried at the tree stage (36.9 ps
  there, `runs/trial_1_2.rst`) and was not taken into release 1.3. In release 1.3.1's run `signoff_1_3_1` the
  same pin has 83.0 ps at TT, also under no limit.
- The ECO's repair judges its own nets on placement estimates of their wire, not on extracted wire, so its hold
  margin of 5 ps has to cover the difference; its slew repair sizes buffering on Steiner estimates too, and nets
  still over the limit on extracted wire are split by length; the ECO's report after rerouting is the check.
- The metal-only ECO stage kept for a later change judges its nets on placement estimates before routing, and its
  final stage reports no slew, so a reroute that lands on thin metal is seen only by the sign-off command (as in
  release 1.3's ECO trial, where a scan-enable leaf reached 0.57 ns; `runs/eco_1_3_trial.rst`).
- Register groups whose gated clock runs while their flops hold are not regated (specification, section Power).
- Release 1.3's GDS (run `signoff_1_3`) breaks the kit's rule M5.W.3 at the pins of `core_clk` and `core_rst_n`,
  which its floorplan drew 0.048 um wide, twice M5's minimum. A run of the flow's rule deck over the whole die
  found them at (3.160, 0.240) and (4.160, 0.240) um, outside the 124 of 620 windows of 10 um that sign-off's
  drc reads on this die. From commit 4bf12ac the tree draws both pins at the minimum width on an M5 track, and
  the floorplan check judges every pin's width (CI).
- Sign-off's drc reads a fifth of the die, and stands in `signoff/pending` as a tool row. `make signoff` also
  runs the same deck on every window of 20 um of the whole die (`make drc-whole-die`) and fails on a marker of
  any rule that sign-off's drc did not accept in its windows. The deck as the flow ships it, hierarchical on
  one thread, was stopped after over 36 minutes at the ACTIVE rules, so it is cut into windows. On release
  1.3.2's die (run `signoff_1_3_2`) it fails on one rule inside the kit's cells that sign-off counts as a stock
  block's class but did not meet in its own windows: LIG.SDT.S.8, 4 markers at (179.886, 3.299), (179.940,
  3.159), (181.884, 3.699) and (182.370, 3.299) um, one in each DFFASRHQNx1 of the two reset synchronizers. The
  cell's own layout draws a LIG 3 nm from an SDT, against 14 nm, in all three flavours, and it is the kit's only
  flop with an asynchronous reset, so the miss stays until the RTL or the library changes.
- Release 1.3.1's die broke GATE.S.1 (11 markers at (5.275, 61.815) um), where a one-site filler lay between
  two BUFx2 whose gates reach 0.5 nm further than the filler's and no cell stood in the row beyond. The ECO
  stage now closes such gaps by moving one cell a site (`flow/lib/gate_gaps.tcl`, `doc/images/gate_gap_1_3_1.png`
  and `doc/images/gate_gap_1_3_2.png`), and release 1.3.2 has no GATE.S.1 marker.
- Release 1.3.2 misses M4.S.3, the tip-to-tip rule on adjacent M4 tracks, at 25 places (run `eco_tip_gaps`,
  `runs/eco_tip_gaps.rst`, which lists them; row `tip_gaps_1_3_2` in `signoff/pending`). Each lies between an M4
  pad of a supply via stack, which sits on a standard-cell rail and so off the M4 routing grid, and a signal
  net's tip 42 nm beside it and 1 to 37 nm past the pad's end; the router's corner rule flags corners only when
  they are under 40 nm apart both ways. The first is at (77.316, 31.083) um (net `_017360_`, 1 nm), the last at
  (39.955, 175.803) um (net `_069148_`, 3 nm). Release 1.3.2 has no M4.S.4, M5 or M7 tip-to-tip gap.
  The ECO stage now reroutes the nets at such gaps with a guard rule on M4 for its router (commit 7477d2a); the
  route stage does not carry the rule, so the ECO stage repairs what the route leaves. Its
  layout, made from the ECO stage on the rebuilt release 1.3.2 build, has no tip-to-tip marker and the same
  timing and cell figures, and sign-off's drc, routing and lvs checks passed on it, but it has not been through
  the whole sign-off command, the hand-off check or the whole-die deck, so it is not a release; release 1.3.2 (0c4af13) stays the last finished layout. At 13 of the
  25 places its router cleared the gap by letting the tip overlap the pad's end by 1 nm, a parallel run of 1 nm
  at a 42 nm side gap, which M4.S.5 (44 nm) would flag under the same reading of adjacent tracks; no deck of ours
  measures S.5, and this is not mended (`doc/images/tip_gap_1_3_2.png`, `doc/images/tip_gap_eco_trial.png`).
- The flow's deck flags no tip-to-tip gap of M5 or M7 wires on adjacent tracks (M5.S.3, M5.S.4, M7.S.3,
  M7.S.4), because it grows those vertical wires along their own length, and it grows M4 across the track by a
  pitch, so that a wire on each outer track hides a gap. Our deck `signoff/decks/tip_to_tip.drc` measures the
  six rules of M4, M5 and M7 between line ends, each widened by one wire width so that it reaches the adjacent
  track and not the one beyond; sign-off's drc runs it on the whole GDS (item `own/tip_to_tip`, tool row in
  `signoff/pending`), and so does `make gap-checks`, which fails on any marker. Ends level with each other are
  not taken as a gap.
- The flow's deck codes more gap rules so that they flag nothing: M1 to M3 S.2, S.3 and S.4-5, M6 and M7 S.5 and
  M8 and M9 S.2 (tool row `short_edges`). `signoff/decks/short_edges.drc` reads them afresh for M2, M3 and M6 to
  M9, and `make gap-checks` runs it on the whole GDS. On release 1.3.2 it finds 918 M3.S.2, 38 M6.S.5 and 18
  M7.S.5 markers, all in the block's own wires and vias (the kit's cells draw no M3, M6 or M7). They are not
  mended. The router keeps the technology LEF's rules, which differ from the deck's text (M3's end-of-line rule
  there covers line ends under 25 nm wide, and the first M3 markers lie at ends 34 nm wide); their places are in
  `runs/signoff_1_3_2.rst`. M1 is not measured, because our reading of its
  rules flags the kit's own cells (BUFx2 among them), and the kit's rule manual is not on this machine.
- Sign-off counts the tip-to-tip and parallel-run rules of M4 to M7 among the classes that stock blocks break
  and judges none of them. On release 1.3.2's whole die the flow's deck finds 2,510 M4.S.5 and 434 M5.S.5
  markers (run `signoff_1_3_2`), listed, not mended; its 37 M4.S.3 and 17 M4.S.4 edge markers lie at the 25
  gaps above, which our deck counts (run `eco_tip_gaps`).
- The floorplan fault script's part that should turn the first bank macro back to R0 picks the clock gate
  `gen_bank[0].u_bank.u_macro_gate.u_icg` (its name matches `*u_bank*u_macro*` too), so the floorplan check's
  `banks` item has not been seen to fail; its `pins`, `pin_widths` and `spares` items have.

## Releases 1.2 and 1.3

Release 1.2 is a base with spare cells (specification, section Spare cells). Release 1.3 is a new base built
from this tree. It adds the early overflow interrupt, IRQ_STATUS.DROP with its enable and the ID revision 0x02
(specification, section Release 1.3: early overflow interrupt), and two mends: REFUSED is set at the fabric edge
at which COMMAND_BUSY falls, and AXI_ERRORS stops at 0xFFFF (interface, sections Commands and STATUS).

- Release 1.3.2 (commit 0c4af13, run `signoff_1_3_2`): release 1.3.1's layout with one cell moved by the ECO
  stage's gate-gap repair, built from release 1.3.1's routed database; figures equal to release 1.3.1's.
- Release 1.3.1 (commit 7780908, run `signoff_1_3_1`): release 1.3's RTL, the corner pins at M5's minimum
  width, 64.21 mW, setup +50.8 ps and hold +9.0 ps at sign-off; release bars not run.
- Release 1.3 (commit 2310ae5, run `signoff_1_3`): 64.02 mW, setup +48.6 ps and hold +7.8 ps at sign-off,
  base fingerprint `runs/base_fingerprint_1_3`; the two mends' bench tests fail on the RTL before them.
- Release 1.2 (commit c4c2c01, run `signoff_1_2`): 60 spare groups placed by query after global placement
  (960 cells, 121.6 um2), the ID revision byte from tie pairs behind the `tie_value` wrapper, the hold target
  of 18 ps by the rule of review row R11-3, the base fingerprint `runs/base_fingerprint_1_2`, the bank macros'
  clock-duty test, and STATUS.OVERFLOW's tests and bound.
- Release 1.3's function was first made as a metal-only ECO on release 1.2's base. Its patch, patch logic, ECO
  settings, make fragments and sign-off configurations are kept in `eco/release_1_3/`, outside the build and
  CI. They run at commit 25b0fef, where they sit at their old paths (`eco/`, `flow/eco.mk`,
  `flow/metal_eco.mk`, `flow/binner/eco_1_3.tcl`, `signoff/binner_eco*.toml`) and `make signoff` applies them;
  the ECO stage itself (`flow/lib/metal_eco.tcl`, `flow/lib/eco_synth.tcl`, `flow/lib/eco_design.py`,
  `scripts/eco_patch_cells.py`) stays in place for a later metal-only change. The ECO's trials are in
  `runs/eco_1_3_trial.rst`; its own sign-off was never run to a pass.

## Build

`make tech`, `synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final` build a stage and those before it into
`build/`. `make handoff` writes GDS, LEF, Liberty, netlists, SPEF and SDC, and `make handoff-check` reads them back.
`make layout-checks` runs our own checks, `make layout-faults` each on a damaged copy, and `make images` the
pictures. `make drc-whole-die` runs the flow's rule deck on the whole final GDS and judges it against the rules
that the last sign-off run's drc accepted in its windows, and `make gap-checks` our own two gap decks on the whole
final GDS. `make signoff` does all of this from a clean checkout and runs the `signoff` command on
`signoff/binner.toml` beside `make layout-checks` and `make handoff-check`, then the whole-die deck and the gap
decks. Tools use 4 threads
unless `THREADS` is given (`make place THREADS=8`), and the detailed router always uses 8. `make fingerprint`
(part of `make signoff`) records the routed base (every instance's place and the GDS layers below M1) in
`build/binner/base_fingerprint`, and `make fingerprint-check BASE_FINGERPRINT=<folder>` compares the build with a
released base's fingerprint (`runs/fingerprint_check.rst`).

## Memory

The detailed router held 42,083 MB in the route stage of release 1.0's run `signoff_1_0b` on 8 threads, and its
post-route ECO, which then routed in the same session as its timing data, 47,145 MB with a swap file added by hand.
The ECO now routes in a session that holds only the database. In release 1.3's run `signoff_1_3` the routers
reported peaks of 41,539 MB (route) and 40,149 MB (ECO), the memory sampler's largest resident sets were
41,470 MB and 39,997 MB, and every other OpenROAD session stayed under 7.1 GB, on the 47.2 GiB machine without swap
(`runs/signoff_1_3_compare.txt`; release 1.2's run `signoff_1_2` peaked at 41,765 and 40,477 MB, release 1.1's
`signoff_1_1c` at 40,695 and 39,754 MB; earlier runs in `runs/route_memory.rst` and the run records). `make signoff`, `route` and `eco` stop on a machine with
less than 46 GiB (49,392 MB) of memory and swap together, 18 % above the largest router peak so far (41,765 MB).

## Test

The delivered configuration is release 1.3, the tree's own `rtl/` and `tb/` as `design.json` lists them, judged by
`signoff/binner.toml`; no patch is applied to it. A later metal-only ECO whose RTL is a patch on a copy must
add to CI the patch's strict application and the bench sign-off and reset run on the patched copy, since CI
judges what is delivered. CI runs `.ci/run` on it: the bench sign-off (lock, design, bench,
coverage and mutants) beside `make global-place`, the early sign-off, the floorplan and scan check and a
four-state reset run on `design.json` (both also on a damaged input, which must fail, the floorplan check twice:
for a misplaced pin and for a pin drawn at twice its layer's minimum width), the ECO's gate-gap repair on a one-row
block (it must close a one-site gap between two BUFx2, and fail when both cells are fixed), the three rule checks
of our own on small layouts drawn for them (the tip-to-tip deck on tips 40 nm and 20 nm apart, alone and, on M4 and M5, with a wire on each outer
track, the short-edge
deck with every gap at its rule's value and at 20 to 30 nm, and the whole-die deck on a 240 nm M5 pin at M5's
minimum width and at twice it, where the second of each must fail), and the correlation search's test. All 20
steps passed in 17 min 15 s on commit 7477d2a, from a fresh clone with an empty `HOME` (`runs/ci_time.rst`). The bench alone is `signoff run signoff/binner.toml --only lock,design,bench`, and
`+test=NAME` selects one run.

## Tools

The project needs `signoff`, the installed sign-off command, which is its sign-off. It also needs Yosys with
`read_slang`, SymbiYosys and EQY, OpenROAD with OpenRCX, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick,
Python 3 with numpy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`,
`$PDK_ROOT`).
