Release run 1.1, third (signoff_1_1c)
=====================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, from 07:38 to
12:00 UTC on 2026-12-27, in a fresh clone of commit 0bcc547 with an empty
build folder, from synthesis to the hand-off views, the sign-off command and
the project's own checks, in one invocation of make. The clone stayed at
that commit. No swap was added. A memory sampler wrote the resident set of
every process of the run (those whose working folder was the clone) every
10 seconds.

The sign-off command ended in **SIGNOFF PASS** for ``binner`` (28 passed).
``make layout-checks`` failed only on the correlation row that stands in
``signoff/pending``, so ``make signoff`` ended with make's error status, as
in release 1.0; ``make handoff-check`` passed (16 of 16). The release bars,
``signoff run signoff/binner.toml --release -j 4 --out build/signoff_rel``,
ran on this run's build from 10:45 to 12:03 UTC, beside the run's own
sign-off command, and passed (29 passed). ``runs/signoff.csv`` comes from
this run (``--record``). This run is release 1.1.

The only change against run ``signoff_1_1b`` is the post-route ECO's
(``flow/lib/eco.tcl``). The stages before it gave the same databases:
``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb`` of the
two runs are byte for byte equal (compared with ``cmp``), so the flow
repeats exactly at eight threads, and the ECO started from the same routed
block as in ``signoff_1_1b`` and as in the trial at the end of this record.

Stages
------

The minutes come from the stage logs' times (``scripts/release_compare.py``);
the full before-and-after tables are in ``runs/signoff_1_1c_compare.txt``.

=================================  ============  ============  ============  ================================
stage                              signoff_1_0b  signoff_1_1b  signoff_1_1c  result of signoff_1_1c
=================================  ============  ============  ============  ================================
synthesis                          2             2.4           2.0           110,059 cells
floorplan and power grid           2.6           3.3           3.1           frozen die 301.374 x 190.350 um,
                                                                             52.97 %
placement                          13.3          16.9          16.8          117,860 cells
clock tree and shift hold          21.2          23.7          22.6          2,252 delay cells
global route and repair            129.7         29.5          29.2          no overflow, 158 delay cells
detailed route                     67.2          56.5          55.1          0 markers
post-route ECO                     50.1          44.9          45.0          0 markers after one router run
final, GDS                         4.7           4.7           4.6           122,340 cells
hand-off views and picture         11.0          8.3           7.7           16 of 16 hand-off checks
signoff command                    72.2          78.4          75.9          SIGNOFF PASS
whole run                          about 390     268.6         262.4
=================================  ============  ============  ============  ================================

The whole ``make signoff`` took 4 h 22.4 min, under the 5 h the release
asks. The release bars shared the machine with the sign-off command for its
last 75 minutes (4 threads beside its 8). ``make images``, ``make
power-breakdown``, ``make macro-paths`` and ``make hold-error`` ran after
make had ended, on the same build folder.

The ECO
-------

Its own report on the extracted wires (``5_3_eco.rpt``)::

    before
      ss  worst setup slack     39.1 ps, worst hold slack     15.7 ps
      ff  worst setup slack    276.6 ps, worst hold slack      7.2 ps
      tt  worst setup slack    207.5 ps, worst hold slack     12.1 ps
      max slew violations 9, max capacitance violations 0
      register clock pins over 60 ps at tt: 0
    after
      ss  worst setup slack     39.8 ps, worst hold slack     15.7 ps
      ff  worst setup slack    275.9 ps, worst hold slack      7.1 ps
      tt  worst setup slack    206.8 ps, worst hold slack     12.1 ps
      max slew violations 0, max capacitance violations 0
      register clock pins over 60 ps at tt: 0

The slew repair put in 17 buffers on 12 nets and sized two instances; the
28 new or changed nets then got a placement wire estimate; one net still
over the slew limit on the extracted block,
``gen_bank[0].u_bank.macro_wdata[124]``, joined the length-limit round,
which found 1 slew violation and 7 long wires and put in 9 buffers; the
clock-pin repair found nothing to do; the hold repair, with the 38 new or
changed nets on their estimates, found 1 endpoint under its 5 ps margin
(``u_flush.gen_pair[1].beat_q[169]``, the endpoint that missed in
``signoff_1_1b``) and gave it one HB4xp67. 47 nets and the 4 trunk nets were
rerouted to 0 markers (289, 12, 1 and 0 violations in four iterations),
with a router peak of 39,754 MB.

Memory
------

The detailed router's own peaks (DRT-0267 in the stage logs) and the
sampler's largest resident sets:

=================================  ============  ============  ============
router                             signoff_1_0b  signoff_1_1b  signoff_1_1c
=================================  ============  ============  ============
route stage, router's own peak     42,083 MB     40,994 MB     40,695 MB
post-route ECO, router's own peak  47,145 MB     40,346 MB     39,754 MB
route stage, sampler               not kept      40,748 MB     40,597 MB
post-route ECO, sampler            not kept      40,181 MB     39,623 MB
=================================  ============  ============  ============

The ECO's router, in a session that holds only the database, again peaked
under the route stage's router. Every other OpenROAD session stayed under
7.1 GB (the ECO's repair session, 7,072 MB). The sign-off command's own
process held up to 12.4 GB, with the release bars' beside it; the machine
had at least 4.0 GB available at every sample of the run.

Sign-off command
----------------

::

    SIGNOFF PASS binner: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, record

Among the checks: slack (39 items: setup +39.8 ps at SS, hold +7.1 ps at
FF, the same hold in scan shift), electrical (0 pins over; worst slew
287.1 ps against 320, worst load 20.36 fF against 23.04), ir (1.31 % on VDD,
9.14 mV; 1.44 % on VSS, 10.1 mV; limit 2.5 %), goals (the die is the frozen
301.374 x 190.350 um; appends 3,000, primitives 1,000 and W beats 805 per
1,000 cycles, equal to release 1.0; power 64.185 mW against the target of
at most 64.4), power 64.19 mW at TT on the workload run (estimate on the
SRAM model), clocks (clock-pin slew 53.45 ps at TT against 60), drc, lvs,
routing (0 opens, 0 shorts, 0 router markers), equiv, rtl, crossings,
gatesim, bench (every run BENCH PASS), coverage (969 of 969 lines, 419 of
419 branches), mutants (30 of 30; control 19 of 20, the survivor listed in
``signoff_1_1b``), placement, macros, grid, sdc, constrained, exceptions,
parasitics, corners. The release bars (``--release``) ended in
``SIGNOFF PASS binner: 29 passed; not applicable: lock, frozen, antenna,
rebuilt, levels``.

Own checks
----------

``make layout-checks``::

    clock_insertion | PASS | 316.1 ps (func ss core_clk, 15953 sinks, 9 macro pins among them)
    clock_skew      | PASS | 59.8 ps (func ss core_clk)
    clock_slew      | PASS | 84.0 ps at u_queue.u_macro_gate.u_icg/GCLK (func ss), 20163 pins read
    utilization     | PASS | 52.97 % at the floorplan with the hold allowance, die 301.374 x 190.350 um, core aspect 1.597; final 55.7 % (report only), ...
    slvt_share      | PASS | 5.1 % (6284 of 122340 instances, 30375 physical cells and 9 macros left out)
    scan_shift      | PASS | 16 chains, 16234 flops, 292 to 1063 long, every chain shifts
    reset_xcheck    | PASS | XCHECK PASS: no control output unknown in 600 core cycles after reset (prim_ready 1)
    correlation     | FAIL | CORRELATE FAIL 3 misses, see build/checks/correlation.log

``make handoff-check``: 16 passed, 0 failed (HANDOFF PASS). The correlation
check on this run's nets: C 90th percentile 24.0 % for the values in use,
23.6 % refitted and 23.8 % on the held-back half, against 20 % (median
8.5 %); the search's lowest reachable 90th percentile is over 22 % and at
most 23 %. R meets its limits (0.2 % median, 0.7 % 90th percentile). The
stage margins cover 99.4, 100 and 100 % of the 1,000 worst endpoints. The
miss stands in ``signoff/pending``.

Before and after
----------------

.. image:: ../doc/images/layout_1_1c.png
   :alt: Routed binner of run signoff_1_1c

The picture is ``make images`` on this run's final database, scaled to 800
pixels (``doc/images/layout_1_1c.png``; the global-route congestion map is
``doc/images/congestion_global_route_1_1c.png``).

Against release 1.0's run ``signoff_1_0b``, from
``runs/signoff_1_1c_compare.txt`` (generated by
``scripts/release_compare.py`` from the build folders of ``signoff_1_1b``
and this run after ``make power-breakdown``; the ``signoff_1_0b`` column is
copied from ``runs/signoff_1_1_compare.txt``, which the script made from
that run's build folder):

=======================================  ==============  ==============
figure                                   signoff_1_0b    signoff_1_1c
=======================================  ==============  ==============
power at TT, workload (mW, estimate)     72.62           64.19
  macro clock pins, banks                9.83            8.53
  clock tree and leaf buffers            13.88           8.14
  clock branch pads                      1.68            0.60
  register clock pins                    9.06            9.00
  combinational logic                    5.64            5.62
  data buffers and inverters             2.69            2.60
  delay cells                            0.146           0.048
cells after the ECO                      131,733         122,340
  clock tree                             1,924           1,903
  hold (all HB4xp67)                     10,981          2,411
  repair                                 8,567           7,899
delay cells by cause: shift Q to SI      9,827           1,867
  other logic inputs                     1,000           538
  queue macro inputs                     73              0
  functional flop to flop                69              6
  bank macro inputs                      12              0
utilization at the floorplan, final      52.99, 58.04 %  52.97, 55.70 %
setup func SS / TT / FF (ps)             +49.4 / +205.3  +39.8 / +208.6
                                         / +271.9        / +277.4
hold func SS / TT / FF (ps)              +26.0 / +22.4   +14.0 / +11.1
                                         / +12.5         / +7.1
insertion SS / TT / FF (ps)              339.8 / 279.9   316.1 / 254.2
                                         / 249.7         / 222.4
skew SS / TT / FF (ps)                   52.8 / 46.6     59.8 / 48.8
                                         / 44.4          / 46.0
IR drop, VDD / VSS (%)                   2.08 / 1.52     1.31 / 1.44
whole run (min)                          about 390       262.4
detailed router peak, route / ECO (MB)   42,083 /        40,695 /
                                         47,145          39,754
=======================================  ==============  ==============

Scan shift gives the same hold figures as the functional mode, and setup
over 5.3 ns at every corner. The TT insertion and skew of ``signoff_1_0b``
come from its run record (``runs/signoff_1_0b.rst``), since its compare
table has no TT rows. Each bank's macro offset against the mean arrival at
its unit's registers (positive: the macro is clocked early):

=================  ==============  ==============  ==============  ==============
macro              1.0b, SS, ps    1.0b, FF, ps    1.1c, SS, ps    1.1c, FF, ps
=================  ==============  ==============  ==============  ==============
bank 0             -2.0            -1.0            +15.6           +15.0
bank 1             -3.6            -1.4            +20.3           +19.7
bank 2             -3.5            -1.5            +18.7           +18.7
bank 3             -16.3           -11.2           +20.1           +18.8
bank 4             -5.9            -4.3            +28.6           +25.3
bank 5             -3.6            -1.2            +23.6           +21.4
bank 6             -12.1           -12.7           +25.5           +19.9
bank 7             +2.4            +1.0            +32.2           +25.7
queue              +5.0            +11.0           +30.2           +26.1
=================  ==============  ==============  ==============  ==============

``make macro-paths`` (after the run, one corner a session on the final
database and SPEF) gave the worst setup and hold at each macro's pins. The
worst setup into a bank macro at SS is +57.2 ps (bank 1, ``wd_in[54]``); the
other banks have +82.0 to +185.3 ps, and the queue macro +334.0 ps
(``ce_in``). The worst hold into a macro at FF is +12.8 ps (bank 7,
``wd_in[106]``); the banks have +12.8 to +35.9 ps and the queue +22.0 ps.
The enables of the macros' own clock gates have at least +185.3 ps of setup
at SS and +254.9 ps of hold at FF. The early macro clock thus costs the
writes into the banks setup that they have to spare, and no macro input
needed a delay cell.

Hold error of the global-route estimates (review row R11-3)
-----------------------------------------------------------

``make hold-error RUN_NAME=signoff_1_1c`` (after the run, 13 sessions, two
at once, 4 threads each, about 8 minutes) timed hold at every endpoint on
the global-route database with its estimates and on the route stage's
database with OpenRCX wires, one corner and mode a session, and joined them
by endpoint name, as for release 1.0 (``runs/hold_error_1_0.rst``). The
global-route repair, with its target of 15 ps, added 158 delay cells, which
feed 162 endpoints. From its report (``hold_error.rpt``)::

    mode func
      joined at ff 34187, constrained in one database only: 0 global route, 0 routed
      worst hold at ff: estimate +15.0, extracted +5.4
      ff all             34187   0.1 %   -10.9     1 %    -7.3     5 %    -4.3    50 %    -0.7  worst   -28.4
      ff repaired        12708   0.1 %    -7.6     1 %    -3.0     5 %    -1.4    50 %    -0.5  worst   -10.8
      target from the worst error -10.8 ps and a guard of 5 ps: 16 ps (from the 0.1 % point -7.6 ps it would be 13 ps)
    mode scan_shift
      joined at ff 5683, constrained in one database only: 0 global route, 0 routed
      worst hold at ff: estimate +12.6, extracted +5.6
      ff repaired         2129   0.1 %    -8.8     1 %    -3.3     5 %    -1.7    50 %    -0.5  worst   -12.7
      target from the worst error -12.7 ps and a guard of 5 ps: 18 ps (from the 0.1 % point -8.8 ps it would be 14 ps)
    proposed global-route hold target 18 ps (worst error -12.7 ps at ff in mode scan_shift, guard 5 ps)

No endpoint was under zero on the extracted
wires before the ECO (worst +5.4 ps in mode func, +5.6 ps in scan shift, at
FF), and none of the endpoints that the estimate put at or above 15 ps fell
under 5 ps, so the ECO's repair on extracted wires had one endpoint to mend,
and that one came from its own slew repair (above). The worst errors among
the hold-repaired endpoints sit on the queue's input registers fed from
``prim_data`` (-12.7 ps, scan shift) and on bank 6 and 7 slot and macro
write-data inputs (-7.3 to -10.8 ps, func). The worst error, -12.7 ps, is
2.3 ps short of the 15 ps target's budget for a 5 ps guard under the ECO's
margin; the target from this run would be 18 ps. The release keeps 15 ps:
this run met hold without it, and a new target changes the global-route
repair, which would need another release run. It is an open item.

What the release asks, in this run
----------------------------------

- SIGNOFF PASS for ``binner`` from one ``make signoff`` in a fresh clone of
  one commit, with an empty build folder and eight threads; ``make
  layout-checks`` passed apart from the correlation row in
  ``signoff/pending``, whose figures are updated to this run's nets.
- Power 64.19 mW at TT on the workload run (estimate), under the release's
  target of 64.4 mW and the cap of 68.9 mW; 2,411 HB4 delay cells against
  10,981; 122,340 cells against 131,733; every throughput figure equal to
  release 1.0's; setup and hold met in both modes at every corner;
  insertion 316.1 ps and skew 59.8 ps at SS; every figure of
  ``runs/signoff.csv`` within its limit (the sign-off command's checks).
- The run took 4 h 22.4 min; both routers' peaks are recorded above.
- ``runs/signoff.csv`` from this run (``--record``), its row in
  ``runs/runs.csv``, and the release bars passed on its build.

Fix of the two misses of ``signoff_1_1b``, tried before this run
-----------------------------------------------------------------

Commit 0bcc547 changed only ``flow/lib/eco.tcl``, after two readings of
the repair session of the post-route ECO on run ``signoff_1_1b``'s routed
database (a copy of its build, the ECO's three sessions run as
``flow/late.mk`` runs them, 8 threads), with the slew violators and the
missed hold path reported between the steps:

- After the slew repair the missed endpoint read +31.5 ps at FF: the
  launching flop still drove its net's old extracted wire (CLK to QN
  66.2 ps, 1.8 ps of wire), because a repair that moves loads off a net
  keeps that net's extracted parasitics. The change gives every new or
  changed net a placement estimate of its wire (``est::estimate_parasitic_net``,
  with the block's fitted layer values) after each repair round and before
  the hold repair. On the estimate the endpoint read +0.6 ps (CLK to QN
  37.3 ps, against 34.7 ps on the rerouted block of ``signoff_1_1b``), and
  the hold repair gave it one HB4xp67 (+25.4 ps on the estimate).
- After the slew repair the two pins of ``gen_bank[0].u_bank.macro_wdata[124]``
  still read 352.4 and 352.3 ps: the repair had not touched the net, whose
  placement estimate lies under its routed wire. The change lets every net
  with a pin still over the limit on the extracted block join the
  length-limit round (80 um); that round found 1 slew violation and 7
  long wires and put in 9 buffers, and no pin was left over the limit.

The ECO then rerouted 47 nets and the 4 trunk nets to 0 markers (289, 12,
1 and 0 violations; router peak 39,697 MB), and its report on the
extracted wires gave::

    after
      ss  worst setup slack     39.8 ps, worst hold slack     15.7 ps
      ff  worst setup slack    275.9 ps, worst hold slack      7.1 ps
      tt  worst setup slack    206.8 ps, worst hold slack     12.1 ps
      max slew violations 0, max capacitance violations 0
      register clock pins over 60 ps at tt: 0

against -2.2 ps of hold at FF and 2 slew violations in ``signoff_1_1b``'s
own ECO. The sign-off command was not run on that trial's database; this
run, from synthesis, is the test of the change.
