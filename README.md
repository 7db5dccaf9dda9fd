# Tile binner

The tile binner sorts the triangles of one geometry pipe of our mobile GPU into per-tile lists and writes them to
the L2 over AXI4. It is a hard block in ASAP7 with an 850 MHz core clock, about 127,300 cells (960 of them spare
cells) and nine SRAM macros. `doc/` holds its specification, interface, integration notes and design review, and
`runs/` the run records.

![Routed binner of run signoff_1_3](doc/images/layout_1_3.png)

## Targets

Release 1.3 is commit 2310ae5. The figures are from its release run `signoff_1_3`, one `make signoff THREADS=8`
in a fresh clone of that commit (`runs/signoff_1_3.rst`), which gave SIGNOFF PASS for `binner` (28 checks) and
passed the release bars (29); `make power-breakdown`, `make macro-paths` and `make hold-error` ran on that run's
build folder after it ended. Every release is listed by commit and run in `runs/releases.rst`.

Release 1.3.1 is commit 7780908: release 1.3's RTL with the pins of `core_clk` and `core_rst_n` redrawn at M5's
minimum width (open items). Its run `signoff_1_3_1`, one `make signoff THREADS=8` in a fresh clone, gave SIGNOFF
PASS (28 checks) with setup +50.8 ps, hold +9.0 ps, 64.21 mW, clock insertion 329.3 ps and skew 66.0 ps at SS,
IR 1.49 % and 127,463 cells in 3 h 56.0 min (`runs/signoff_1_3_1.rst`); its release bars were not run. Run
`signoff_1_3_1b` signed the same build off again with our own rule checks, SIGNOFF PASS (29 checks), and ran the
deck on the whole die (`runs/signoff_1_3_1b.rst`). The table keeps release 1.3's figures.

| target | required | measured |
| --- | --- | --- |
| setup, extracted | 1.176 ns, 35 ps uncertainty | +48.6 ps (sign-off); +48.6 ps at SS, +192.2 ps at TT, +255.8 ps at FF (ECO report) |
| hold, extracted | no violation | +7.8 ps (sign-off); +10.4 ps at FF, +16.5 ps at TT, +17.1 ps at SS (ECO report) |
| clock insertion, every mode | at most 350 ps | 315.4 ps at SS, 253.7 ps at TT, 223.6 ps at FF |
| clock skew, every mode | at most 80 ps | 64.8 ps at SS, 55.7 ps at TT, 53.3 ps at FF |
| clock-pin slew at TT | at most 60 ps | passed at the register pins (sign-off clocks check; bank 4's macro pin 64.9 ps, see open items) |
| appends per 1,000 cycles, workload | at least 3,000 | 3,000 |
| primitives per 1,000 cycles, workload | at least 1,000 | 1,000 |
| W beats per 1,000 cycles, workload | at least 750 | 805 |
| acceptance to first bin-word write | at most 15 cycles | 11, and 15 to the AXI valids over the 4-cycle flush path (bench run `test=frames`) |
| coverage, lines and branches | at least 90 % | 100 % and 100 % (979 lines, 429 branches) |
| mutants caught | at least 85 % | 30 of 30, control 20 of 20 |
| standard cells | about 110,000 synthesized | 109,851 synthesized, 127,330 after the post-route ECO (16,237 scan flops, 960 spare cells) |
| spare cells | groups by the plan, a class of their own | 60 groups of 16 cells, 121.6 um2 (`doc/images/spare_map_1_3.png`, `runs/spare_table_1_3.txt`) |
| outline, frozen | 1.6 : 1 at 53 % utilization | die 301.374 x 190.350 um, core aspect 1.597, 52.92 % at the floorplan (56.6 % after the ECO) |
| static IR drop | at most 2.5 % per rail | 1.50 % on VDD, 1.34 % on VSS (sign-off ir check) |
| SLVT cells | at most 32 % of instances | 5.3 % |
| DRC and LVS | no error class beyond a stock block's | both passed; drc reads 124 of the die's 620 windows of 10 um, and release 1.3's GDS breaks M5.W.3 at two pins outside them; release 1.3.1 in run `signoff_1_3_1b`: no M5 or M7 tip-to-tip gap on the whole die, and the deck on every window of the die finds 11 GATE.S.1 and 4 LIG.SDT.S.8 markers, in rules that sign-off accepts as a stock block's but did not meet in its windows (open items) |
| router markers | none | 0 after the detailed route and after the ECO, routing check passed |
| data slew and load | Liberty's and the SDC's (320 ps) | met at every corner (sign-off electrical check) |
| pre-route RC, nets over 50 um | median within 10 %, 90th percentile within 20 % | R 0.2 % and 0.7 %, C 8.4 % and 23.6 % (C missed) |
| stage margins, 1,000 worst endpoints | 95 % covered | 99.0 % (placement), 100 % (tree), 100 % (global route) |
| scan shift | 16 chains | 16 chains shift, 16,237 flops, the 120 free spare flops left out |
| hand-off views read back | every view | 16 of 16 checks |
| detailed router memory | fits the machine | 41,539 MB (route) and 40,149 MB (ECO) on the 47.2 GiB machine, no swap |
| power at TT, workload | at most 64.4 mW (specification, section Power) | 64.02 mW (estimate), 64.23 mW in release 1.2 |
| run time of `make signoff`, 8 threads | at most 5 h | 4 h 48.6 min |

Figures that rest on the kit's abstract, typical-only SRAM model are estimates: timing through the macros and their
power. The 64.02 mW includes the specification's fixed 26 mW for the macros (3 mW a bank, 2 mW the queue).

## Open items

Releases 1.0 (commit 8e27d5a, run `signoff_1_0b`), 1.1 (0bcc547, `signoff_1_1c`), 1.2 (c4c2c01, `signoff_1_2`)
1.3 (2310ae5, `signoff_1_3`) and 1.3.1 (7780908, `signoff_1_3_1`) gave SIGNOFF PASS and stay buildable from their commits. None is signed off
against every target, because of the C miss below, so `make layout-checks` fails and `make signoff` ends with
make's error status; on release 1.3.1 the whole-die deck fails too (below).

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
  1.3.1's die (run `signoff_1_3_1b`, 125,897 markers on 160 windows) it fails on two rules inside the kit's
  cells that sign-off counts as a stock block's class but did not meet in its own windows: GATE.S.1, 11 markers
  at (5.275, 61.815) um, and LIG.SDT.S.8, 4 markers near (180 to 182, 3.2 to 3.7) um. They are not mended,
  and their cause in the placement was not looked for. No other rule outside sign-off's classes was found.
- The flow's deck flags no tip-to-tip gap of M5 or M7 wires on adjacent tracks (M5.S.3, M5.S.4, M7.S.3,
  M7.S.4), because it grows those vertical wires along their own length. Our deck
  `signoff/decks/tip_to_tip.drc` measures the four rules across the track, and sign-off's drc runs it on the
  whole GDS (item `own/tip_to_tip`, tool row in `signoff/pending`). Release 1.3.1's GDS has no such gap.
- Sign-off counts the tip-to-tip and parallel-run rules of M4 to M7 among the classes that stock blocks break
  and judges none of them. The deck finds them on M4 and M5 in release 1.3.1 (in run `signoff_1_3_1`'s 124
  windows: 20 M4.S.3, 12 M4.S.4, 758 M4.S.5 and 92 M5.S.5 markers; on the whole die in run `signoff_1_3_1b`: 37,
  17, 2,514 and 434). They are listed, not mended. The deck's
  other rules on gaps at short edges (M1 to M3 S.3 and S.4-5, M4 to M7 S.5, M8 and M9 S.3 and S.4) were not
  probed for a fault like the one in M5.S.3.
- The floorplan fault script's part that should turn the first bank macro back to R0 picks the clock gate
  `gen_bank[0].u_bank.u_macro_gate.u_icg` (its name matches `*u_bank*u_macro*` too), so the floorplan check's
  `banks` item has not been seen to fail; its `pins`, `pin_widths` and `spares` items have.

## Releases 1.2 and 1.3

Release 1.2 is a base with spare cells (specification, section Spare cells). Release 1.3 is a new base built
from this tree. It adds the early overflow interrupt, IRQ_STATUS.DROP with its enable and the ID revision 0x02
(specification, section Release 1.3: early overflow interrupt), and two mends: REFUSED is set at the fabric edge
at which COMMAND_BUSY falls, and AXI_ERRORS stops at 0xFFFF (interface, sections Commands and STATUS).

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
that the last sign-off run's drc accepted in its windows. `make signoff` does all of this from a clean checkout
and runs the `signoff` command on `signoff/binner.toml` beside `make layout-checks`, `make handoff-check` and the
whole-die deck. Tools use 4 threads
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
for a misplaced pin and for a pin drawn at twice its layer's minimum width), the two rule checks of our own on
small layouts drawn for them (the tip-to-tip deck on tips 40 nm and 20 nm apart, and the whole-die deck on a
240 nm M5 pin at M5's minimum width and at twice it, where the second of each must fail), and the correlation
search's test. All 14 steps passed in 17 min 16 s on commit d68aef4, from a fresh clone with an empty `HOME`
(`runs/ci_time.rst`). The bench alone is `signoff run signoff/binner.toml --only lock,design,bench`, and
`+test=NAME` selects one run.

## Tools

The project needs `signoff`, the installed sign-off command, which is its sign-off. It also needs Yosys with
`read_slang`, SymbiYosys and EQY, OpenROAD with OpenRCX, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick,
Python 3 with numpy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`,
`$PDK_ROOT`).
