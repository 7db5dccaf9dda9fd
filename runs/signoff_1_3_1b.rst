Release 1.3.1 signed off again with our own rule checks (signoff_1_3_1b)
========================================================================

Sign-off's drc runs the flow's KLayout deck on 124 of this die's 620 windows
of 10 um, so release 1.3's corner pins broke M5.W.3 outside its draw and
passed. The same deck codes the tip-to-tip rules of M5 and M7 (M5.S.3,
M5.S.4, M7.S.3, M7.S.4) by growing each wire along its own length,
``sized(0, 48.nm)``, although both layers run vertically, so wires on
adjacent tracks never meet and the four rules flag nothing. Both stand in
``signoff/pending`` as tool rows, and two checks of our own stand in:

- ``signoff/decks/tip_to_tip.drc`` grows M5 and M7 across the track and is
  an own deck of sign-off's drc, which runs it on the whole GDS (item
  ``own/tip_to_tip``). Fault ``tip_gaps`` adds two pairs of wires with tips
  20 nm apart beside the die in a copy of the GDS.
- ``scripts/drc_whole_die.py`` (``make drc-whole-die``, part of ``make
  signoff``) runs the deck on every window of 20 um of the die and fails on
  a marker of any rule that sign-off's drc did not accept in its windows.

What ran
--------

Release 1.3.1's build folder from run ``signoff_1_3_1`` (a clone of 7780908,
GDS and databases untouched) was moved to commit b955802, and ``make signoff
THREADS=8`` ran from 18:11 to 19:30 UTC on 2026-12-29 (1 h 18.8 min). Every
stage was up to date by its content stamps, so make ran the fingerprint, the
sign-off command, ``make layout-checks`` and ``make handoff-check``. At
b955802 the whole-die step started the deck as the flow ships it,
hierarchical on one thread, beside the sign-off command. The same deck run by
hand on that GDS had reached line 186 of the deck's text (the ACTIVE rules)
after over 36 minutes when it ended (status 137), so the make's deck was
stopped by its process id, the windowed script was written, and the clone
was moved on to commit d68aef4. The make's final ``make drc-whole-die`` at
d68aef4 was stopped too, since a run of the same script by hand had shown
two faults in its judgement (below), and ``make drc-whole-die THREADS=12``
was run in the clone at commit 45d008c after make had ended.

- Sign-off command: **SIGNOFF PASS** for ``binner`` (29 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels). drc passed 4 of 4
  items: ``own/tip_to_tip`` (4 rules ran, no marker on the whole GDS), the
  GDS held to the database, and the deck on its 124 windows (0 violations,
  34,100 markers in 18 rules that sign-off counts as a stock block's).
  faults passed 6 of 6, ``tip_gaps`` among them ("the command exited with 1
  and printed 'FAIL  M5.S.3'"). record passed 28 of 28: the main figures lie
  within 2 % of ``signoff_1_3_1``'s, on the same layout.
- ``make handoff-check``: HANDOFF PASS.
- ``make layout-checks``: failed only on the correlation row of
  ``signoff/pending``, as in every release.

Tip-to-tip gaps
---------------

The own deck on release 1.3.1's whole GDS found no M5 or M7 tip closer than
40 nm to a tip on the next track. With its limit raised, as a probe of the
deck and not of the layout, it gives 470 markers on M5 at 60 nm and, at
100 nm, 1,203 on M5 and 54 on M7 (same-track gaps of 40 nm and more are among
them), so it reads the layout's tips. The technology LEF gives M5 and M7 a
convex-corner spacing of 40 nm (``LEF58_CORNERSPACING``) and an end-of-line
keep-out, which the router keeps. M4 has the same corner spacing and still
shows M4.S.3 markers; their cause was not looked for.

On the three pairs of wires of the fault (M5, M7 and the same case on M4,
tips 20 nm apart), the flow's deck gives markers on M4.S.3 only, and the own
deck two on M5.S.3 and two on M7.S.3; at 40 nm neither gives any.

Whole die
---------

First windowed run (d68aef4, by hand on the same GDS with 5 jobs, beside
the sign-off command, 48.9 min):
160 windows, 125,900 markers. It failed on four rules beyond sign-off's, two
of them faults of the script. 17,245 markers came out under a blank name,
because the deck names M1.S.2 with blanks in quotes and the items' category
was not matched to it, and 3 M4.W.5 markers of zero length lay on the edge of
a ``fakeram_256x128`` at x 273.078 um, on its pins' box, which floating point
put just outside it. Commit 45d008c mends both.

Second windowed run (45d008c, ``make drc-whole-die THREADS=12`` alone,
25.8 min): 160 windows, 125,897 markers in 21 rules. 19 rules are ones that
sign-off's drc accepted in its windows, M1.S.2 (17,245) among them. The
check failed on two rules that sign-off counts as a stock block's class but
did not meet in its 124 windows, both inside the kit's cells:

==================  =======  ==============================================
rule                markers  first places (um)
==================  =======  ==============================================
GATE.S.1            11       (5.275, 61.815) to (5.363, 61.850), and ten
                             more in the same place up to y 61.958
LIG.SDT.S.8         4        (179.886, 3.299), (179.940, 3.159),
                             (181.884, 3.699), (182.370, 3.299)
==================  =======  ==============================================

No M5.W.3 marker and no other rule outside sign-off's classes was found.
Both misses are listed in the README and in ``signoff/pending``; they were
not mended, and their cause in the placement was not looked for.

======================  ============  ==============
rule class              124 windows   whole die
======================  ============  ==============
M1.S.2                  5,207         17,245
M4.S.3, M4.S.4          20, 12        37, 17
M4.S.5, M5.S.5          758, 92       2,514, 434
GATE.S.1, LIG.SDT.S.8   0, 0          11, 4
all markers             34,100        125,897
======================  ============  ==============

Not done
--------

- The hierarchical deck, as the flow ships it, has not been run to its end on
  this die. The windowed run draws every shape that reaches into a window and
  its margin whole, and the tap cells within 31 um, so ACTIVE.LUP.1 sees the
  taps that it looks for.
- The deck's other rules on gaps at short edges (M1 to M3 S.3 and S.4-5, M4
  to M7 S.5, M8 and M9 S.3 and S.4) were not probed for a fault like the one
  in M5.S.3.
- The M4 tip-to-tip and the M4 and M5 parallel-run markers (M4.S.3, M4.S.4,
  M4.S.5, M5.S.5), which sign-off counts as a stock block's class, are listed
  in the README and were not mended.
- Not run on this build: the release bars, ``make power-breakdown``,
  ``make macro-paths``, ``make hold-error`` and ``make images``.
