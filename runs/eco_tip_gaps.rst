Tip-to-tip gaps measured between line ends (release 1.3.2 and the ECO trial ``eco_tip_gaps``)
=============================================================================================

The own deck ``signoff/decks/tip_to_tip.drc`` grew each M5 and M7 wire across
its track by a pitch and measured between the merged wires, and the flow's
deck measures M4 the same way. Where both outer tracks carry a wire past a
pair, the grown outer wires cover the pair's ends and the gap is not seen: a
pair of M5 wires with tips 20 nm apart and a wire on each side gave no marker.

The check
---------

The deck now takes every edge of a shape that runs across its track as a line
end, widens it by one wire width at each end (24 nm on M4 and M5, 32 nm on
M7), so that it reaches the adjacent track and not the one beyond, and
measures the space between widened line ends by projection
(``Edges#space_check`` with whole edges). A pair whose own line ends overlap
across the track is on one track (the S.2 rules) and is dropped; a pair within
one shape is S.4, between two shapes S.3. Ends level with each other (no gap)
are not taken as a gap. M4.S.3 and M4.S.4 joined M5 and M7, so the deck now
measures M4, which only the flow's deck measured before.

On drawn layouts (``tests/faults/tip_gaps.py``, by hand at commit 79f75a2):
pairs alone and with a wire on each outer track, on M4 and M5, give one marker
each at 20 and 39 nm and none at 40 nm; M7's pair gives one at 20 nm; tips two
tracks apart, tips on one track and level ends give none; a pair within one
shape gives M5.S.4. The deck as it was gives no marker on the flanked M4 and
M5 pairs at 20 nm. CI runs the flanked pairs at 20 nm (``FAIL  M5.S.3`` and
``FAIL  M4.S.3`` expected) and all pairs at 40 nm (pass).

Release 1.3.2 rebuilt and measured
----------------------------------

The machine's build folders were gone, so release 1.3.2's layout was rebuilt
in this run: ``make final THREADS=8`` in a fresh clone of 3d15a84, whose flow
files equal those of 0c4af13, with an empty build folder (14:21 to 16:44 UTC).
Its ECO report equals release 1.3.2's figures (127,463 cells, setup +50.8 ps
at SS, hold +8.2 ps at FF, 0 router markers; the gate-gap repair moved
``input123`` one site, 90 nets and 4 trunk nets rerouted).

``scripts/check_tip_gaps.py`` with the mended deck on its GDS (16 s):
25 M4.S.3 markers, no M4.S.4, M5.S.3, M5.S.4, M7.S.3 or M7.S.4 marker. So the
statement that release 1.3.2 has no M5 or M7 tip-to-tip gap holds under the
mended check. The flow's deck's own M4.S.3 and M4.S.4 rules, run alone on the
same GDS, give 37 and 17 edge markers, and all of them lie at these 25 places:
on release 1.3.2 no gap was hidden by wires on both outer tracks, and the
listed 37 and 17 count edges, one or two per gap, not gaps.

Every one of the 25 lies between an M4 pad of a supply via stack and a signal
net's M4 tip, mostly the enclosure of a VIA34, 42 nm beside the pad (the
pads sit on the standard-cell rails, so off the M4 routing grid) and 1 to 37
nm past the pad's end. The places (midpoint of the pair), the gap along the
track and the signal net (``flow/lib/tip_gap_nets.py`` on the final DEF):

=========  =========  ======  ===============================================
x (um)     y (um)     gap nm  signal net
=========  =========  ======  ===============================================
77.316     31.083     1       ``_017360_``
151.385    45.597     23      ``_001101_``
151.385    58.557     23      ``_093013_``
114.453    60.717     33      ``net22828``
207.867    72.123     19      ``net19111``
40.123     73.677     13      ``net25365``
188.688    97.437     25      ``_092814_``
114.453    99.597     33      ``net20662``
114.267    100.203    19      ``_016008_``
151.568    104.523    24      ``_016435_``
151.571    106.683    29      ``net19785``
77.334     108.237    37      ``_039825_``
225.620    108.237    31      ``_016746_``
40.123     108.843    13      ``net10238``
151.385    110.397    23      ``net19785``
114.453    111.003    33      ``clknet_4_9__leaf_u_flush.gen_pair[1].pair_gclk``
188.688    112.557    25      ``_078195_``
262.832    119.643    7       ``net19863``
77.149     123.357    15      ``_039390_``
114.267    134.157    19      ``_070297_``
188.502    134.157    27      ``clknet_4_8__leaf_u_flush.gen_fifo[5].slot0_gclk``
39.955     142.797    3       ``net20075``
114.453    156.363    33      ``net22739``
188.688    169.323    25      ``net24665``
39.955     175.803    3       ``_069148_``
=========  =========  ======  ===============================================

Cause
-----

The router keeps tips on adjacent M4 tracks apart by the technology LEF's
corner rule (``CORNERSPACING CONVEXCORNER CORNERONLY 0.048 ... SPACING
0.04``), which flags two convex corners only while they are less than 40 nm
apart both ways; the pads' 42 nm side gap passes it. Its end-of-line rule
with ``ENDTOEND 0.04`` flags no tips on adjacent tracks at all. Drawn cases
checked with ``drt::check_drc``: on-grid tips 20 and 39 nm apart give Corner
Spacing, 40 and 47 nm none; a pad with a signal tip 42 nm beside it and 1, 10
or 39 nm past its end gives none, also with the end-of-line window widened to
48 nm. With the corner rule at 43 nm both ways the pad cases at 1, 10, 39 and
40 nm and on-grid tips at 20, 39 and 40 nm are flagged, on-grid tips at 47 nm
not; rules with unequal spacings (40/48, 48/40) flag nothing at all, so the
router takes only equal ones.

The mend
--------

In the ECO stage (commits cd44532 and 7477d2a):

- ``flow/lib/tip_gap_nets.py`` streams the routed DEF with net names, runs the
  own deck and traces each marker's line ends to their nets; ``flow/lib/eco.tcl``
  takes the nets' wires off and adds them to the ECO's reroute (supply nets
  keep theirs), report ``5_3_eco_tip_gaps.rpt``.
- ``flow/lib/eco_tip_rule.py`` adds the 43 nm corner rule on M4 for the ECO's
  router and removes it after, so that the database keeps the kit's rules.
  The rule also forbids on-grid tips 40 to 42 nm apart; the mended deck at 43
  nm finds 4 such places on M4 in release 1.3.2.
- The route stage does not carry the rule, so a fresh route makes such gaps
  and the ECO stage repairs them.

The first ECO run at cd44532 stopped in its repair session: the database
keeps ``gen_fifo\[5\]`` escaped, the layout as written. Mended in 7477d2a.

The ECO trial
-------------

``make final THREADS=8`` at 7477d2a in the same clone, from the ECO stage on
the rebuilt release 1.3.2 build, since only the ECO stage's inputs had
changed (18:48 to 19:31 UTC, 43 min):

- The repair session found the 25 markers and their 24 signal nets, which
  joined the ECO's 90 changed nets (114 nets and 4 trunk nets rerouted).
- The router, with the guard rule, ended its first run with 0 markers (23.1
  min, peak 40,290 MB); the rule was removed after it.
- The ECO report equals release 1.3.2's: 127,463 cells, setup +50.8 ps at SS,
  hold +8.2 ps at FF, no slew violation, 0 router markers.
- ``scripts/check_tip_gaps.py`` on its GDS: PASS, 0 markers on the six rules.
  At 43 nm the same deck finds nothing on M4 either (the 4 on-grid places of
  release 1.3.2 were moved as well) and 27 M5 tips 40 to 42 nm apart, which the
  rule allows.
- At 13 of the 25 places the router cleared the gap by moving the signal tip
  2 nm, so that it now overlaps the pad's end by 1 nm: no gap, but a parallel
  run of 1 nm at a 42 nm side gap, as at (77.315, 31.116) um. The kit's S.5
  rule asks for a parallel run of at least 44 nm on adjacent tracks; the
  flow's deck measures it only within 25 nm and our decks not at all, so under
  the reading of "adjacent" that our tip-to-tip deck uses (sides under 48 nm
  apart) these 13 places would miss M4.S.5. Found by a probe of the trial's
  M4 shapes at the 25 places; not mended, and the guard rule does not prevent
  it (the router's corner rule looks only at corners that face away from each
  other). The other 12 places were routed away from the pads.
- ``doc/images/tip_gap_1_3_2.png`` and ``doc/images/tip_gap_eco_trial.png``
  show M4, V4 and M5 at the first place, on release 1.3.2 and on the trial
  (``scripts/zoom_picture.py GDS PNG 76.9 30.85 77.75 31.35 40/0,50/0,39/0``).
- The short-edge deck on its GDS: 916 M3.S.2, 38 M6.S.5 and 18 M7.S.5 markers
  (918, 38 and 18 on release 1.3.2), not mended.

- ``signoff run signoff/binner.toml --only drc,routing,lvs -j 8`` on it
  (19:33 to 19:53 UTC): SIGNOFF PARTIAL with drc (4 of 4 items: the flow's
  deck on 124 of 620 windows and our tip-to-tip deck on the whole GDS), routing
  and lvs (7 of 7) passed.

Not run on the trial layout: the sign-off command as a whole, the hand-off
views and their check, ``make layout-checks``, the flow's deck on every
window (``make drc-whole-die``), and a build from a fresh clone. It is not a
release, and release 1.3.2 stays the delivered layout.
