CI: global placement in place of the placement stage
====================================================

``.ci/run`` ran the whole placement stage (``make place``), with its
repairs, detailed placement, setup repair and timing report, after the bench
groups of the sign-off command. The requirements ask CI for the flow only
through global placement, so CI now runs ``make global-place`` instead. It
takes the placement stage's own steps up to global placement (port buffers,
the fanout trees before placement and timing-driven global placement), then
stitches the scan chains, from the floorplan database to a database of its
own in ``build/binner/global/``. It fails on a constraint that matches
nothing when the SDC is read, on a supply pin without a net, on an illegal
macro and on an unconstrained endpoint, with the procedures that the other
stages use. The early sign-off, the floorplan and scan check and its fault
run read that database. The chains are stitched because the floorplan check
holds them to their targets, and the placement stage stitches them at the
same point.

The buffers that placement adds get their supply nets only when the
connection rules are applied again, which the routing stage does. The first
run of the new script therefore stopped on them:

.. code-block:: text

   supply: place19210/VSS has no supply net
   FLOW FAIL: 16670 supply pins are unconnected

The script now applies the rules before it checks every supply pin. On a
copy of the floorplan database without the VDD rule it fails as it should::

    supply: place24562/VDD has no supply net
    FLOW FAIL: 8335 supply pins are unconnected

The bench groups now run in the background beside the flow, on two threads
each, and the early sign-off gets all four once the bench is done. The flow
is mostly single-threaded. Of the 10 min 33 s that the new script took on
two threads of an idle machine, the fanout trees before placement took
3 min 20 s and the two timing-driven repairs inside global placement
5 min 13 s. Four threads saved only about a minute.

The reset run's fault case had printed assertion messages until its 300 s
time-out, some 17 million lines, and the fault step copied all of them into
the CI log. The step now keeps the first megabyte, and closing the pipe
ends the simulation at once, after the X reports that the step looks for.

Rehearsal
---------

Commit f86b346 was cloned afresh, with no ``build`` folder, and
``.ci/run`` ran under ``env -i`` with an empty ``HOME`` (run
``ci_global_place``). Every step passed::

    7 passed, 0 failed in 19 min 11 s

==============================================  ============
step                                            time
==============================================  ============
packages                                        4 s
synthesis                                       1 min 44 s
floorplan                                       39 s
power grid                                      2 min 17 s
global placement, stitching and checks          11 min 17 s
bench sign-off, beside the flow                 9 min 38 s
early sign-off on the global placement          2 min 39 s
floorplan and scan check                        8 s
the same on a misplaced copy (must fail)        10 s
four-state reset run                            4 s
the same with a stuck synchronizer (must fail)  4 s
total                                           19 min 11 s
==============================================  ============

The bench sign-off gave design, bench, coverage and mutants PASS (mutants
575 s) and lock N/A, since a fresh clone has no copies to compare. The early
sign-off passed placement (taps), constrained, exceptions and sdc. The
floorplan check passed all ten items on the global placement, with 54.4 %
utilization against 53 % within 2 points, and 16 chains of 292 to 1,063
flops. A second rehearsal, of the commit that adds only this record
and the README lines, passed every step in 18 min 38 s with the same
figures.

The earlier ``.ci/run`` of commit 524d173 ran the same way on the same
machine, with ``FLOW_HOME`` given, since that script did not set it (run
``ci_before``). It also passed every step, in 29 min 55 s, and its
placement reached +41 ps of setup slack at SS.

==================================  ======================  ======================
figure                              before                  after
==================================  ======================  ======================
total                               29 min 55 s             19 min 11 s
bench sign-off                      4 min 41 s, 4 threads,  9 min 38 s, 2 threads,
                                    before the flow         beside the flow
synthesis, floorplan, power grid    3 min 36 s, 4 threads   4 min 40 s, 2 threads
placement                           12 min 54 s, whole      11 min 17 s, global
                                    stage, then 43 s of     placement, stitching
                                    congestion report       and checks
early sign-off                      2 min 13 s              2 min 39 s
reset fault run                     5 min (time-out)        4 s
CI log                              813 MB                  26 kB
==================================  ======================  ======================

Both runs gave the same global placement (403 iterations, the same
wirelength at each timing-driven repair), so CI places the block as the
placement stage does. Global placement itself took 8 min 19 s of the earlier
run's placement stage, on four threads with nothing beside it.

Not run in CI
-------------

CI no longer runs the placement stage's tie and electrical repair, detailed
placement and check_placement, setup repair, the SLVT share limit at
placement, the placement timing report, the congestion report and the
picture. ``make place`` and ``make signoff`` still run them. At global
placement the block has -77 ps of setup slack at SS on the wire estimates
(TNS -2.7 ns, 118,520 cells), which CI does not judge, because slack is
judged only by the whole sign-off run after the clock tree. The early
sign-off judges taps only, since 861 cells are not yet on a row.

Rehearsal with every repair freeing scan_en
-------------------------------------------

The flow change that frees ``scan_en`` in every repair also moves the
procedure into the common library, which the global placement script now
calls. ``.ci/run`` ran again on a fresh clone of that commit with an empty
``HOME``, beside the release run's sign-off, and passed all 7 steps in
17 min 46 s. The same flow on main, where only documents were added to
it, passed all 7 again in 17 min 38 s on an idle machine. Global placement
took 14 min 49 s and 14 min 59 s in these two runs, against 11 min 17 s in
the first rehearsal. The cause of those 3.5 minutes was not looked into.

Later rehearsals
----------------

``.ci/run`` ran again on the commits below and passed every step. Commit a1e532e adds the eighth step, the test
of the correlation script's per-layer search on made-up nets
(``tests/correlation_search.py``), which takes under a second.

=======  =====  ===========  ==================================================
commit   steps  total        conditions
=======  =====  ===========  ==================================================
c0a1784  7      17 min 24 s  release commit of run ``signoff_1_0``, fresh
                             clone, empty ``HOME``, beside that run's
                             placement and clock tree stages
692b19d  7      16 min 05 s  adds the bench check of the first flush beat and
                             the router's memory limit, beside the sign-off
                             command of run ``signoff_1_0``
adab590  7      18 min 26 s  records run ``signoff_1_0``, every mutant caught
8e27d5a  7      17 min 32 s  repairs hold to 20 ps at global route, beside the
                             synthesis and placement of run ``signoff_1_0b``,
                             global placement 15 min 00 s
5d6ae2b  7      17 min 21 s  records run ``signoff_1_0b``, idle machine
a1e532e  8      14 min 53 s  adds the per-layer search test, fresh clone, empty
                             ``HOME``, idle machine
af45c97  8      16 min 35 s  the search also covers values above its range,
                             idle machine, global placement 14 min 06 s
09aa539  8      18 min 17 s  release 1.1 run's commit, beside that run's
                             placement on 8 threads
6b2aa2f  8      20 min 37 s  frozen core, VDD strap by the queue and ECO
                             length limit; beside an ECO report session,
                             global placement 17 min 19 s
d9e9832  8      18 min 39 s  records run ``signoff_1_1b`` (run as 6c3afa1, the
                             same tree before its message was reworded);
                             beside that run's ECO trial (report session)
                             and a timing probe, global placement 15 min 52 s
0bcc547  8      22 min 02 s  release 1.1's commit (run ``signoff_1_1c``);
                             beside that run's post-run checks and the next
                             row's CI
5268021  8      21 min 27 s  records run ``signoff_1_1c``; beside the previous
                             row's CI for its first 13 minutes
31766a1  4      17 min 39 s  release 1.2's first candidate: global placement
                             stopped on 1,560 unconnected supply pins of the
                             spare gates, and the three steps that read its
                             database failed with it
8e0976e  8      17 min 27 s  spare gates connect their own supply pins;
                             beside the trial run of release 1.2
4ea73d0  8      12 min 42 s  beside that trial's sign-off command
e70a726  8      17 min 14 s  release 1.2's record (run ``signoff_1_2``); beside
                             the ECO trial's sign-off command (8 threads)
cfb4571  8      15 min 23 s  release 1.3's ECO takes its scan enable from the
                             near leaf; nothing else ran beside it
2310ae5  8      18 min 45 s  release 1.3 as a new base, the delivered RTL and
                             bench in the tree; beside the first 23 minutes of
                             its release run (8 threads)
93d2a82  8      18 min 02 s  release 1.3's record completed, the throughput
                             range of the specification; nothing else ran
                             beside it
65f3f1f  8      16 min 18 s  integration notes and README at release 1.3's
                             figures; nothing else ran beside it
7780908  9      18 min 10 s  corner pins at M5's minimum width, the floorplan
                             check's pin widths and their fault step, the
                             bench's reads after a core reset; beside the first
                             25 minutes of a make signoff (8 threads)
ba87b18  9      13 min 28 s  release 1.3.1's record, documents only
11c38ec  14     18 min 02 s  tip-to-tip deck and whole-die deck (hierarchical
                             version) with their five steps on drawn layouts;
                             beside a make signoff's sign-off command (8
                             threads) and the hierarchical deck
d68aef4  14     17 min 16 s  whole-die deck by windows of 20 um; beside a make
                             signoff's sign-off command (8 threads) and the
                             windowed deck on release 1.3.1's die (5 jobs)
721cab7  14     16 min 56 s  pending rows and run record signoff_1_3_1b
42c2a47  18     18 min 18 s  the ECO's gate-gap repair and the short-edge deck,
                             each with a step that passes and one that must
                             fail; beside a make signoff's hand-off views and
                             sign-off command (8 threads), the two gap decks
                             (2 threads) and the windowed deck (4 jobs)
3948d7c  18     17 min 16 s  run record signoff_1_3_2, README, pending rows;
                             alone on the machine
7477d2a  20     17 min 15 s  the tip-to-tip deck between line ends, with two
                             steps on flanked M4 and M5 pairs that must fail;
                             beside a partial sign-off (drc, routing, lvs, 8
                             threads) of the ECO trial
=======  =====  ===========  ==================================================
