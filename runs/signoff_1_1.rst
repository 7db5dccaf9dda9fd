Release run 1.1, first (signoff_1_1)
====================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, from 18:32 to
22:49 UTC on 2026-12-26, in a fresh clone of commit 09aa539 with an empty
build folder, from synthesis to the hand-off views, the sign-off command and
the project's own checks, in one invocation of make. The clone stayed at
that commit. No swap was added. ``/usr/bin/time -v`` gave 4 h 16 min 52 s of
wall clock and a largest resident set of 41,410,276 kB (the detailed
router).

The run is **not signed off**: the sign-off command ended in SIGNOFF FAIL on
three checks, and ``make layout-checks`` failed on the outline as well as on
the correlation row that stands in ``signoff/pending``. Its power, cells,
delay cells, clock, setup, hold and run time meet the release's aims; the
three misses and their fixes, which have landed since but have not been run
through the flow, are below. The figures of ``runs/signoff.csv`` stay those
of release 1.0's run ``signoff_1_0b``, because this run is not signed off.

Stages
------

The minutes come from the stage logs' times (``scripts/release_compare.py``);
the full before-and-after tables are in ``runs/signoff_1_1_compare.txt``.

=================================  ============  ============  =====================================
stage                              signoff_1_0b  signoff_1_1   result of signoff_1_1
=================================  ============  ============  =====================================
synthesis                          2             1.7           110,059 cells
floorplan and power grid           2.6           2.3           die 301.212 x 190.350 um (a miss,
                                                               see below)
placement                          13.3          14.0          118,051 cells, +41 ps setup on
                                                               estimates
clock tree and shift hold          21.2          23.3          2,061 delay cells (1.0: 4,058),
                                                               +66 ps setup, +15 ps hold
global route and repair            129.7         27.0          no overflow, 78 delay cells
detailed route                     67.2          55.2          0 markers
post-route ECO                     50.1          48.6          0 markers after one router run
final, GDS                         4.7           5.0           122,341 cells
hand-off views and picture         11.0          9.0
signoff command                    72.2          70.5          SIGNOFF FAIL (electrical, ir, goals)
=================================  ============  ============  =====================================

The whole ``make signoff`` took 4 h 17 min against about 6.5 h in release
1.0, under the 5 h the release asks. Global route took 27 minutes instead
of 130, because its hold repair now works to 15 ps with a 40 ps setup
margin and the tree stage leaves it few endpoints (175 found, 78 delay cells).

The ECO
-------

Its own report on the extracted wires (``5_3_eco.rpt``)::

    before
      ss  worst setup slack     38.3 ps, worst hold slack     29.4 ps
      ff  worst setup slack    268.7 ps, worst hold slack      4.8 ps
      tt  worst setup slack    211.0 ps, worst hold slack     14.6 ps
      max slew violations 13, max capacitance violations 0
    after
      ss  worst setup slack     38.5 ps, worst hold slack     29.4 ps
      ff  worst setup slack    268.9 ps, worst hold slack      5.0 ps
      tt  worst setup slack    211.3 ps, worst hold slack     15.6 ps
      max slew violations 5, max capacitance violations 0

The slew repair put in 29 buffers on 22 nets, the clock-pin repair sized
one driver and split one, and the hold repair put in 3 delay cells; 68
nets were rerouted. The hold repair found 3 endpoints under its target,
the worst at -2.0 ps on ``gen_bank[5].u_bank.slot_q[275]`` (SI), so one
endpoint fell under zero between global route and extraction, which the
hold target's 5 ps guard was meant to prevent (specification, review row
R11-3). The ECO's route ended with 0 markers in its first run (767, 19,
6 and 0 violations in four iterations). The five slew misses left after it
are the first miss below.

Memory
------

The memory sampler of this run was not running: it was stopped with the
first start of the run, which was ended after eight minutes to take in
commit 09aa539, and was not started again. The figures are the detailed
router's own peaks (DRT-0267 in the stage logs) and ``time``'s largest
resident set:

=================================  ============  ============
router                             signoff_1_0b  signoff_1_1
=================================  ============  ============
route stage                        42,083 MB     40,440 MB
post-route ECO                     47,145 MB     39,853 MB
largest resident set of the run    not kept      41,410 MB
=================================  ============  ============

The ECO's router now runs in a session that holds only the database and
peaked under the route stage's, as the release asks.

Sign-off command
----------------

::

    SIGNOFF FAIL binner (not signed off): 25 passed; failed: ir, electrical, goals;
    not applicable: lock, frozen, antenna, rebuilt, levels, record

Passed among others: slack (setup +38.5 ps at SS, +210.0 at TT and +268.4
at FF; hold +7.0 ps at FF, +16.4 at TT and +29.4 at SS, the same in scan
shift), clocks (clock-pin slew 49.1 ps at TT), power 64.16 mW, drc,
lvs, routing (0 router markers), equiv, rtl, crossings, gatesim on the
final netlist, bench 16 of 16, coverage, mutants (30 of 30; control 19 of
20, the survivor holds ``macro_ce`` at 1 as in the sign-off runs of the
RTL before), placement, macros, grid, sdc, constrained, exceptions.

The misses:

1. electrical: 5 pins over the 320 ps slew limit at FF in both modes, the
   worst ``gain10463/A`` at 331.2 ps (312.4 ps at SS, 317.1 ps at TT). All
   five are loads of one net, ``net27505``, that the ECO's slew repair made
   by putting a BUFx12 (``wire27506``) beside the driver of a 160 um net.
   The new net kept 148 um of routed wire (100 um on M4), 5.44 kOhm and
   26.7 fF of wire, to seven BUFx24 inputs. The repair judged it on
   wire-load models, because the nets that it makes have no wire estimate
   (EST-0027). Fix (landed, see below): the ECO repairs its own new and
   changed nets a second time with an 80 um length limit, every other net
   held untouched.
2. ir: 2.59 % (18.2 mV) on VDD at ``clkbuf_2_0_0_clock_tap0_registers_out``
   at (48.06, 31.59) um, against 2.5 %; VSS 1.78 % at the same place. The
   rails east of the queue's pin keep-out begin at x = 47.47 um and were fed
   only from the VDD strap at 58.6 um, 11 um away, because the channel
   strap above the queue stands over the keep-out, where the rows are cut.
   Release 1.0's worst drop (2.08 %) lay at the same rail ends. Three tree
   buffers on one of those rails, within 6 um, draw 0.055 mW there in this
   run. Fix (landed): a VDD M9 strap at 48.6 to 50.2 um feeds those rails
   1.1 um from their west end.
3. goals: die area 57,336 um2 against at least 57,366 um2. The floorplan
   sized the outline from the new netlist (15,815.4 um2 of cells after the
   scan swap, 13.1 um2 less than at RTL freeze) and so made the die
   0.162 um narrower than the frozen 301.374 um. The project's utilization
   check failed for the same cause. Fix (landed): the floorplan keeps the
   frozen core, and the netlist fills it to 52.97 %.

Own checks
----------

``make layout-checks``::

    clock_insertion | PASS | 317.9 ps (func ss core_clk, 15953 sinks, 9 macro pins among them)
    clock_skew      | PASS | 52.8 ps (func ss core_clk)
    clock_slew      | PASS | 86.2 ps at u_queue.u_macro_gate.u_icg/GCLK (func ss), 20147 pins read
    utilization     | FAIL | die 301.212 x 190.350 um at the floorplan, not the frozen 301.374 x 190.350; ...
    slvt_share      | PASS | 5.1 % (6187 of 122341 instances, ...)
    scan_shift      | PASS | 16 chains, 16234 flops, 292 to 1063 long, every chain shifts
    reset_xcheck    | PASS | XCHECK PASS: no control output unknown in 600 core cycles after reset (prim_ready 1)
    correlation     | FAIL | CORRELATE FAIL 3 misses, see build/checks/correlation.log

``make handoff-check``: 16 passed, 0 failed. The correlation check on this
run's nets: C 90th percentile 23.9 % for the values in use, 23.5 %
refitted and 23.9 % on the held-back half, against 20 % (median 8.5 to
8.8 %); the search found no per-layer values under 22 %. R meets its limits
(0.2 % median, 0.7 % 90th percentile). The stage margins cover 99.9, 100
and 100 % of the 1,000 worst endpoints.

Before and after
----------------

.. image:: ../doc/images/layout_1_1.png
   :alt: Routed binner of run signoff_1_1

The picture is ``make images`` on this run's final database, scaled to
800 pixels (``doc/images/layout_1_1.png``; the global-route congestion map is
``doc/images/congestion_global_route_1_1.png``).

Against release 1.0's run ``signoff_1_0b``, from
``runs/signoff_1_1_compare.txt`` (generated by
``scripts/release_compare.py`` from both runs' build folders after
``make power-breakdown``):

=======================================  ==============  ==============
figure                                   signoff_1_0b    signoff_1_1
=======================================  ==============  ==============
power at TT, workload (mW, estimate)     72.62           64.16
  macro clock pins, banks                9.83            8.53
  clock tree and leaf buffers            13.88           8.13
  clock branch pads                      1.68            0.62
  register clock pins                    9.06            9.00
  combinational logic                    5.64            5.56
  delay cells                            0.146           0.041
cells after the ECO                      131,733         122,341
  clock tree                             1,924           1,895
  hold (all HB4xp67)                     10,981          2,238
  repair                                 8,567           8,082
delay cells by cause: shift Q to SI      9,827           1,746
  other logic inputs                     1,000           480
  queue macro inputs                     73              0
  functional flop to flop                69              12
  bank macro inputs                      12              0
utilization at the floorplan, final      52.99, 58.04 %  53.00, 55.72 %
setup func SS / TT / FF (ps)             +49.4 / +205.3  +38.5 / +210.0
                                         / +271.9        / +268.4
hold func SS / TT / FF (ps)              +26.0 / +22.4   +29.4 / +16.4
                                         / +12.5         / +7.0
insertion SS / FF (ps)                   339.8 / 249.7   317.9 / 226.5
skew SS / FF (ps)                        52.8 / 44.4     52.8 / 47.0
=======================================  ==============  ==============

Scan shift gives the same hold figures as the functional mode, and setup
over 5.3 ns at every corner. The delay cells by cause count each cell once,
under the first cause it reaches. Each bank's macro offset against the mean
arrival at its unit's registers (positive: the macro is clocked early):

=================  ==============  ==============  ==============  ==============
macro              1.0b, SS, ps    1.0b, FF, ps    1.1, SS, ps     1.1, FF, ps
=================  ==============  ==============  ==============  ==============
bank 0             -2.0            -1.0            +15.8           +14.8
bank 1             -3.6            -1.4            +17.6           +17.7
bank 2             -3.5            -1.5            +21.8           +21.8
bank 3             -16.3           -11.2           +18.2           +16.8
bank 4             -5.9            -4.3            +28.6           +25.3
bank 5             -3.6            -1.2            +30.6           +26.4
bank 6             -12.1           -12.7           +25.2           +20.0
bank 7             +2.4            +1.0            +34.4           +27.3
queue              +5.0            +11.0           +26.6           +21.4
=================  ==============  ==============  ==============  ==============

Release 1.0's offsets come from the current clock report script run on
``signoff_1_0b``'s final database and SPEF in the functional mode at SS and
FF. The bank macro gates run 46.4 to 46.8 %
of the cycles on the workload run, where the slice gates ran 53.3 to
54.1 % in release 1.0.

What the release asks, in this run
----------------------------------

- Met: power 64.16 mW against the 64.4 mW target (at most 68.9 mW);
  2,238 HB4 delay cells against 10,981; 122,341 cells against 131,733;
  every throughput figure equal to release 1.0's (goals); setup and hold in
  both modes at every corner; insertion 317.9 ps and skew 52.8 ps at SS;
  the run took 4 h 17 min; both routers' peaks recorded.
- Not met: SIGNOFF PASS (electrical, ir, goals), and ``make layout-checks``
  apart from the correlation row (utilization). ``runs/signoff.csv`` was
  written by the run's ``--record`` in its clone and is not taken, and the
  release bars (``--release``) were not run, because the run is not signed
  off.

Fixes after the run
-------------------

Each fix names its cause above. None has been run through the whole flow;
what was tried is said with each.

- Outline (commit 532fb6b): the floorplan takes the frozen core, and fails
  if the netlist would fill it outside 52.5 to 53.0 %; the utilization
  check takes the same window. ``make floorplan`` on this run's netlist gave
  die 301.374 x 190.350 um at 52.97 %, and the check caught its crowded
  fault case. With the allowance set to 0.01 points in a scratch copy, the
  floorplan stage stopped (``FLOW FAIL: utilization 52.97 % of the frozen
  core is outside 52.99 to 53.00 %``).
- Power grid (commit 532fb6b): the VDD M9 strap at 48.6 to 50.2 um.
  ``make floorplan`` built it with 1,267 via cuts on the rails of the south
  band and none on the bank channel's rows, whose east end stops 0.4 um
  short of it. The IR drop with it has not been measured, because that needs
  a routed run; the pair's VSS strap that the grid was asked for was not
  built, and VSS stays fed as before (1.78 % in this run).
- ECO (commit 6b2aa2f): the second,
  length-limited repair of the ECO's own nets. The whole ECO stage was run
  again on this run's routed database (``5_route.odb``) in a separate
  folder, in its three sessions as make runs them, at 8 threads: the
  length limit added 18 buffers on 15 of the 51 new or changed nets (the
  longest half-perimeter fell from 210 to 97 um); the route rerouted 82
  nets in one router run to 0 markers (831, 21, 7, 0 violations) in 36
  minutes, peaking at 39,886 MB; the ECO's own report on the extracted
  wires::

      after
        ss  worst setup slack     38.5 ps, worst hold slack     29.4 ps
        ff  worst setup slack    269.0 ps, worst hold slack      5.0 ps
        tt  worst setup slack    211.4 ps, worst hold slack     15.6 ps
        max slew violations 0, max capacitance violations 0

  A session of one corner each on ``5_3_eco.odb`` and its SPEF, with the
  functional SDC, counted 0 slew and 0 capacitance misses at SS, FF and TT;
  the same session on the run's own final database had counted the 5 pins
  at FF that sign-off found, at the same 331.2 ps. The sign-off command was
  not run on this ECO's result, because it needs the final stage, the
  hand-off views and an hour and more of checks.
