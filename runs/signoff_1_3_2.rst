Release 1.3.2: the whole die held to the kit's deck (signoff_1_3_2)
====================================================================

Run ``signoff_1_3_1b`` ran the flow's KLayout deck on every window of release
1.3.1's die and found two rules that sign-off's 124 windows had not met:
GATE.S.1 (11 markers at (5.275, 61.815) um) and LIG.SDT.S.8 (4 markers near
(180 to 182, 3.2 to 3.7) um). Release 1.3.2 mends the first at its cause in
the flow and lists the second, which lies in the kit's own cell.

GATE.S.1
--------

The deck's GATE.S.1 asks for the exact gate pitch of 54 nm and flags two gates
that face each other 34 to 100 nm apart with no gate between. At the marker a
one-site filler (``FILLER_221_58``, FILLERxp5) lay between ``input99`` and
``input123``, two BUFx2 in a mirrored row by the core's left edge. BUFx2 draws
its gates from -5 to 275.5 nm in its own frame, the filler from -5 to 275 nm,
so along a 0.5 nm sliver at the row's edge the two BUFx2 gates face each other
88 nm apart. Anywhere else the next row's cells cover that sliver with their
own gates, but here the row beyond has no cell over the gap. A model of this
over release 1.3.1's final placement finds 7,245 one-site gaps between cells,
1,285 with longer gates on both sides, and exactly one with the sliver bare:
the one that the deck flagged. Of the kit's 212 cells in each of the two
flavours we use, 89 reach 275.5 nm or -5.5 nm at an outer gate.

``detailed_placement -disallow_one_site_gaps`` would remove the gaps at
their source, but this OpenROAD warns that the option is deprecated and
changed none of the 6,119 one-site gaps of release 1.3.1's placement. The ECO
stage therefore gained a repair (``flow/lib/gate_gaps.tcl``): after its own
legalisation it places the fill, finds every one-site gap whose two facing
gates pass the filler's at an end with no cell beyond, removes the fill,
moves one of the two cells by a site towards the other (unless that opens a
bare gap on its far side), and fails if any gap is left. The gate ends come
from the kit's cell GDS through ``flow/tech/asap7_gate_ends.py`` into the
generated table ``flow/tech/asap7_gate_ends.tcl``. Moved cells' nets join the
ECO's reroute.

In this run the repair moved ``input123`` one site to the left, onto
``input99``, and found no gap after it (``5_3_eco_gate_gaps.rpt``)::

    pass 1: gap at (5.292, 61.830) um between input99 and input123
    pass 1: moved input123 by one site
    gaps left: 0, cells moved: 1

Its nets ``prim_data[42]`` and ``net123`` were rerouted with the ECO's other
92, and the ECO's router ended with 0 markers. ``doc/images/gate_gap_1_3_1.png``
and ``doc/images/gate_gap_1_3_2.png`` show the place before and after (gates,
M1 and cell outlines, drawn by ``scripts/zoom_picture.py``).

LIG.SDT.S.8
-----------

The four markers lie one in each DFFASRHQNx1 of the block, the flops of the
two reset synchronizers (``u_core_reset`` and ``u_fabric_reset``, ``meta_q``
and ``sync_q``), all at the same place in the cell. The cell's own layout
draws a LIG at (1.149, 0.059) to (1.172, 0.081) um 3 nm from an SDT at
(1.122, 0.027) to (1.146, 0.081) um, where the rule asks for 14 nm between LIG
and SDT on different nets; a separation check of the two layers at 14 nm by
projection on the kit's L, R and SL layouts of the cell gives one edge pair in
each. DFFASRHQNx1 is the kit's only flop with an asynchronous reset, and the
synchronizers need one, so the miss stays until the RTL or the library
changes. It is listed in the README and in ``signoff/pending``.

Gaps at short edges
-------------------

Drawn pairs of wires on M1 to M9, run through the flow's deck, showed more
rules besides M5 and M7 S.3 and S.4 that can't flag: M1 to M3 S.2, S.3 and
S.4-5 and M8 and M9 S.2 drop every marker that touches an edge of the
excluded length, which a marker between two wires always does, and M6 and M7
S.5 look within 25 nm, under the 32 nm space between adjacent tracks. M8 and
M9 S.3 also flag a line end 43 to 45 nm from a long side, where S.2's 43 nm
applies. ``signoff/decks/short_edges.drc`` reads the dead rules afresh for M2,
M3 and M6 to M9 (``make gap-checks``, part of ``make signoff`` from commit
42c2a47). M1 is left out, because the same reading flags the kit's own cells
drawn alone (BUFx2 among them).

On this run's GDS (``scripts/check_tip_gaps.py`` with each deck, by hand, since
the run's make predates ``make gap-checks``)::

    PASS  tip_gaps: 4 rules on the whole of 6_final.gds, 0 markers
    FAIL  M3.S.2: 918 markers
    FAIL  M6.S.5: 38 markers
    FAIL  M7.S.5: 18 markers
    FAIL  short_edges: 10 rules on the whole of 6_final.gds, 974 markers

The first M3.S.2 markers are line ends 34 nm wide, 19 nm from the side of a
wire, at x 222.426 to 222.445 um and y 91.78, 171.74, 173.32, 174.40 and
176.02 um; the first M6.S.5 markers are runs of 1 nm between wires on adjacent
tracks at (226.357, 140.896), (156.949, 144.480) and (166.597, 138.816) um,
and the first M7.S.5 ones at (256.800, 113.066), (217.440, 103.658) and
(109.088, 138.026) um. The kit's cells draw no M3, M6 or M7, so every marker
is in the block's own wires and vias. The router keeps the technology LEF's
rules, which differ from the deck's text (M3's end-of-line rule there covers
line ends under 25 nm wide). None is mended; the same trial lines on release
1.3.1's GDS gave the same three counts.

What ran
--------

Release 1.3.1's build folder (run ``signoff_1_3_1``, a clone of 7780908 at
``/var/cache/rel21/repo``) was copied, the clone moved to commit 0c4af13, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from 23:33 on
2026-12-29 to 01:40 UTC on 2026-12-30 (2 h 07.2 min by GNU time, whose
largest resident set for one process was 40,833,740 kB). The stages up to the
detailed route were up to date by their content stamps; the ECO stage's
inputs had changed, so make ran the ECO (repair 23:33 to 23:40, reroute of 94
nets to 00:13, report to 00:17), the final stage, the hand-off views, the base
fingerprint, the sign-off command, ``make layout-checks``, ``make
handoff-check`` and ``make drc-whole-die``. The run is therefore not a fresh
clone from an empty build folder. A first start of the same make in another
clone rebuilt the tree stage, because three of its stamp's inputs are given
by absolute path, so it was stopped by its process id and the run was made
in the clone whose path the stamps hold.

Verdicts
--------

- Sign-off command: **SIGNOFF PASS** for ``binner`` (28 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, record, the last
  because ``--record`` writes the figures instead of comparing them). drc
  passed 4 of 4 items: ``own/tip_to_tip`` (4 rules ran on the whole GDS), the
  GDS held to the database, and the deck on its 124 windows (0 violations,
  34,100 markers in 18 rules that sign-off counts as a stock block's). faults
  passed 6 of 6.
- ``make handoff-check``: 16 of 16, HANDOFF PASS.
- ``make layout-checks``: failed only on the correlation row of
  ``signoff/pending``, as in every release; every other row's figure equals
  run ``signoff_1_3_1``'s.
- ``make drc-whole-die``: 160 windows of 20 um, 125,882 markers, failing on
  one rule beyond those that sign-off accepted in its windows::

      FAIL  LIG.SDT.S.8: 4 markers
            (179.886, 3.299) to (179.889, 3.321) um
            (179.940, 3.159) to (179.943, 3.181) um
            (181.884, 3.699) to (181.887, 3.721) um
            (182.370, 3.299) to (182.373, 3.321) um

  No GATE.S.1 marker is left. The markers were computed beside the sign-off
  command, by the same script at the same commit with 4 jobs (about 70 min),
  and make's own step found them by the digest of GDS, deck and script and
  judged them against this run's sign-off. make ended with status 2, from the
  correlation row and this miss.

Figures
-------

``runs/signoff.csv`` comes from this run; it equals run ``signoff_1_3_1``'s.

==================================  ===============  ===============
figure                              signoff_1_3_1    signoff_1_3_2
==================================  ===============  ===============
setup slack, worst (func, SS)       +50.8 ps         +50.8 ps
hold slack, worst (FF)              +9.0 ps          +9.0 ps
clock insertion and skew, SS        329.3, 66.0 ps   329.3, 66.0 ps
power at TT, workload               64.21 mW         64.21 mW
static IR drop                      1.49 %           1.49 %
placed cells                        127,463          127,463
wire length, signal nets            855,688 um       855,688 um
vias                                1,277,099        1,277,096
ECO nets rerouted                   92               94
router markers, drc violations      0, 0             0, 0
whole die: GATE.S.1, LIG.SDT.S.8    11, 4            0, 4
whole die: M4.S.5, M5.S.5           2,514, 434       2,510, 434
whole die: all markers              125,897          125,882
==================================  ===============  ===============

The one moved cell and its two rerouted nets changed no timing, power or
size figure at the printed precision.

Not done
--------

- No fresh clone of 0c4af13 has been built to sign-off; this run started
  from release 1.3.1's routed database.
- The release bars, ``make power-breakdown``, ``make macro-paths`` and
  ``make hold-error`` were not run on this build.
- M1's short-edge rules are not measured, and the M3.S.2, M6.S.5, M7.S.5,
  M4.S.3, M4.S.4, M4.S.5 and M5.S.5 markers are listed, not mended.
- The hierarchical deck, as the flow ships it, has not been run to its end on
  this die.
- The content stamps of the tree stage and later hash three inputs by their
  absolute path, so a clone at another path redoes the tree stage.
