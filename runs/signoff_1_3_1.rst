Release run 1.3.1 (signoff_1_3_1)
=================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, from 04:18 to
08:14 UTC on 2026-12-29 (3 h 56.0 min), in a fresh clone of commit 7780908
with an empty build folder, from synthesis to the hand-off views, the base
fingerprint, the sign-off command and the project's own checks, in one
invocation of make. No swap was added. The CI rehearsal of the same commit
shared the machine for the run's first 18 minutes. GNU time gave a largest
resident set of 42,394,972 kB for one process of the run.

What changed
------------

Release 1.3's floorplan drew the pins of ``core_clk`` and ``core_rst_n`` on
M5 0.048 um wide, twice M5's minimum width, which the kit's rule deck
forbids (rule M5.W.3). A run of the deck over the whole die of release 1.3
found both, and sign-off's drc had passed on that layout because it reads
124 of the die's 620 windows of 10 um. From commit 4bf12ac both pins are
0.024 um wide and centred on M5 tracks, at x 3.180 and 4.140 um. The RTL is
release 1.3's; the bench reads the counters, OVERFLOW and AXI_ERROR after
each core reset (commit 5507fe2), and the floorplan check judges every pin's
width (commit 7780908).

Verdicts
--------

- Sign-off command: **SIGNOFF PASS** for ``binner`` (28 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, record). drc passed on
  124 of 620 windows, with 0 violations. The release bars
  (``--release``) were not run on this build.
- ``make handoff-check``: 16 of 16, HANDOFF PASS; the models' port figures
  within 0.0 ps of the block's own timing, OCV and port driver adding up to
  44.4 ps.
- ``make layout-checks``: failed only on the correlation row that stands in
  ``signoff/pending`` (C 90th percentile 22.6 % for the values in use, 22.3 %
  refitted and 22.5 % on the other half, against 20 %; the search's lowest
  reachable 90th percentile over 21 % and at most 22 %), so make ended with
  its error status, as in every release.
- Review of the drc windows, after make had ended, on the same build:
  ``signoff run signoff/binner.toml -j 4 --only drc --seed N --out
  build/signoff/drc_N`` for N = 103, 104 and 105, side by side. Each passed
  (3 of 3 items) on its own 124 windows. The draw of seed 103 holds the
  window that contains ``core_clk``'s pin (a read of the window's GDS on M5
  found the pin shape from (3.168, 0.000) to (3.192, 0.240) um). The three
  draws and the run's own cover at most 496 of the 620 windows; the die was
  not checked whole.

Figures
-------

``runs/signoff.csv`` comes from this run.

==================================  ===============================
figure                              signoff_1_3_1
==================================  ===============================
setup slack, worst                  +50.8 ps (func, SS)
setup slack at TT and FF            +201.2 ps, +267.1 ps
hold slack, worst                   +9.0 ps (FF, both modes)
hold slack at TT and SS             +17.6 ps, +21.1 ps
clock insertion SS, TT, FF          329.3, 264.6, 231.8 ps
clock skew SS, TT, FF               66.0, 52.6, 47.5 ps
bank 4 macro clock pin slew         98.3 ps SS, 83.0 ps TT, 75.5 ps FF
power at TT, workload               64.21 mW (35.79 mW macros,
                                    9.70 mW clock)
static IR drop                      1.49 % (10.45 mV)
placed cells                        127,463
cell area                           18,274.0 um2
utilization after the ECO           56.7 %
wire length, signal nets            855,688 um
router markers, drc violations      0, 0
==================================  ===============================

Against release 1.3's run ``signoff_1_3``: setup +50.8 against +48.6 ps,
hold +9.0 against +7.8 ps, power 64.21 against 64.02 mW, 127,463 against
127,330 cells. The pin change moved the placement and everything after it,
so these differences are those of another layout, not of the pins. Bank 4's
macro clock pin, under no sign-off limit, went from 64.9 to 83.0 ps at TT.

Not run on this build: ``make power-breakdown``, ``make macro-paths``,
``make hold-error``, ``make images`` and the release bars.
