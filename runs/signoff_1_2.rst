Release run 1.2 (signoff_1_2)
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, from 19:16 to
22:59 UTC on 2026-12-27, in a fresh clone of commit c4c2c01 with an empty
build folder, from synthesis to the hand-off views, the base fingerprint, the
sign-off command and the project's own checks, in one invocation of make. The
clone stayed at that commit. No swap was added. A memory sampler wrote the
resident set of every process of the run (those whose working folder was the
clone) every 10 seconds.

The sign-off command ended in **SIGNOFF PASS** for ``binner`` (28 passed).
``make layout-checks`` failed only on the correlation row that stands in
``signoff/pending``, so ``make signoff`` ended with make's error status, as
in releases 1.0 and 1.1; ``make handoff-check`` passed (16 of 16). The
release bars, ``signoff run signoff/binner.toml --release -j 4 --out
build/signoff_rel``, ran on this run's build from 21:53 to 23:06 UTC, beside
the run's own sign-off command, and passed (29 passed). ``runs/signoff.csv``
comes from this run (``--record``). This run is release 1.2.

The run repeats the trial ``trial_1_2`` (commit 426bf12,
``runs/trial_1_2.rst``), as no stage script changed between the two commits:
``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_route.odb``, ``5_3_eco_repaired.odb``, ``6_final.odb``
and ``6_final.v`` of the two runs are byte for byte equal (``cmp``). The two
GDS files are not byte-equal as files, but the base fingerprints of the two
runs are: the digest of every instance's master, place and orientation and
of each base layer of the GDS are the same. The figures of the layout below
are therefore also the trial's.

Stages
------

The minutes come from the stage logs' times (``scripts/release_compare.py``);
the full before-and-after tables are in ``runs/signoff_1_2_compare.txt``.

=================================  ============  ============  ======================================
stage                              signoff_1_1c  signoff_1_2   result of signoff_1_2
=================================  ============  ============  ======================================
synthesis                          2.0           1.3           109,835 cells, 16 of them ID ties
floorplan and power grid           3.1           1.8           frozen die 301.374 x 190.350 um,
                                                               52.91 %
placement                          16.8          10.5          60 spare groups, 960 cells
clock tree and shift hold          22.6          16.8          5,852 delay cells (hold target 18 ps)
global route and repair            29.2          17.1          no overflow, 241 delay cells
detailed route                     55.1          47.1          0 markers
post-route ECO                     45.0          45.9          0 markers after one router run
final, GDS                         4.6           5.4           127,545 cells
hand-off views and picture         7.7           9.6           16 of 16 hand-off checks
sign-off command                   75.9          67.4          SIGNOFF PASS
whole run                          262.4         223.1
=================================  ============  ============  ======================================

The whole ``make signoff`` took 3 h 43.1 min, under the 5 h the release
asks; the GDS was written 145.9 minutes after the start. The release bars
shared the machine with the sign-off command for its last 66 minutes
(4 threads beside its 8). ``make power-breakdown``, ``make images``,
``make macro-paths`` and ``make hold-error`` ran after make had ended, on
the same build folder.

Spares, ID ties and the base fingerprint
----------------------------------------

The placement stage's report (``3_spares.rpt``)::

    spares: 60 groups, 960 cells, 121.6 um2
      south_band      44 groups
      bank_channels   12 groups
      ahb_registers    4 groups
      cluster at the median place of 439 flops on fabric_clk, 258.5 41.1 um
      AOI22x1_ASAP7_75t_L      60
      BUFx4_ASAP7_75t_L        60
      INVx2_ASAP7_75t_L       120
      NAND2x1_ASAP7_75t_L     240
      NOR2x1_ASAP7_75t_L      120
      OAI22x1_ASAP7_75t_L      60
      SDFHx1_ASAP7_75t_L      120
      TIELOx1_ASAP7_75t_L     120
      XOR2x1_ASAP7_75t_L       60

Spares are a class of their own in
every count: 960 cells and 121.6 um2 in ``make layout-checks``' utilization
(0.22 points of the final 56.6 %), 0.001 mW in the power breakdown, and the
scan shift check leaves the 120 free spare flops out.

.. image:: ../doc/images/spare_map_1_2.png
   :alt: Spare groups of release 1.2, marked in red

The picture is ``scripts/spare_map.py`` on this run's final database
(``doc/images/spare_map_1_2.png``: macros dark grey, standard cells light
blue, the queue macro's blockage orange, each spare group a red box). The
same script wrote ``runs/spare_table_1_2.txt``, the spare cells by kind
within 50 um of a cell of each unit; every unit has at least 24 NAND2, 12
NOR2, 12 INV, 6 AOI22, 6 OAI22, 6 XOR2, 6 BUFx4 and 12 spare flops within
that reach (the reset synchronizers, the fewest), and the register block
``u_regs`` has 82, 42, 42, 21, 21, 22, 22 and 41.

The ID register's revision byte comes from 16 tie cells behind
``tie_value`` (0x01), kept side by side and dont_touch. ``make signoff``
wrote the base fingerprint (``scripts/base_fingerprint.py``) of this run's
``6_final.odb`` and ``6_final.gds`` before the sign-off command; it is
committed as ``runs/base_fingerprint_1_2`` (``summary.txt`` and
``instances.txt.gz``, 848,880 instances with filler and taps), and release
1.3's ``make signoff`` holds its rebuilt base to it. The sign-off command's
fault ``base_cell_moved`` (one cell moved in a copy of this base) was caught
by ``make fingerprint-check`` in this run (``faults`` 4 of 4).

The ECO
-------

Its own report on the extracted wires (``5_3_eco.rpt``)::

    before
      ss  worst setup slack     32.9 ps, worst hold slack     30.8 ps
      ff  worst setup slack    269.6 ps, worst hold slack      9.8 ps
      tt  worst setup slack    202.6 ps, worst hold slack     18.7 ps
      max slew violations 35, max capacitance violations 0
      register clock pins over 60 ps at tt: 36
    after
      ss  worst setup slack     31.6 ps, worst hold slack     30.7 ps
      ff  worst setup slack    274.4 ps, worst hold slack      8.1 ps
      tt  worst setup slack    207.5 ps, worst hold slack     17.7 ps
      max slew violations 0, max capacitance violations 0
      register clock pins over 60 ps at tt: 1
        u_queue.u_sram.u_macro/clk                                     62.0 ps

The slew repair put in 27 buffers on 22 nets, the length-limit round 21 on
18 nets, the clock-pin repair sized up 5 drivers and split 4 (42 pins at or
over 55 ps at TT); the hold repair found no endpoint to mend. 83 nets and the
4 trunk nets were rerouted to 0 markers (819, 16, 5 and 0 violations in four
iterations). The one pin left over 60 ps is the queue macro's clock pin,
driven by its own gate, the largest ICG, 29 um away; sign-off judges the
clock-pin limit on the 16,238 register clock pins (worst 54.8 ps at TT), so
this pin lies under no limit, and it stays an open item (README).

Memory
------

=================================  ============  ============
router                             signoff_1_1c  signoff_1_2
=================================  ============  ============
route stage, router's own peak     40,695 MB     41,765 MB
post-route ECO, router's own peak  39,754 MB     40,477 MB
route stage, sampler               40,597 MB     41,750 MB
post-route ECO, sampler            39,623 MB     40,322 MB
=================================  ============  ============

Every other OpenROAD session stayed under 7.2 GB (the ECO's repair session,
7,126 MB). The route stage's router peak is 1,070 MB above release 1.1's,
on 5,200 more cells; it is 15 % under the 46 GiB that ``make signoff``
asks of the machine.

Sign-off command
----------------

::

    SIGNOFF PASS binner: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, record

Among the checks: slack (39 items: setup +31.6 ps at SS, hold +8.1 ps at
FF, the same hold in scan shift), electrical (0 pins over; worst slew
286.1 ps against 320, worst load 17.29 fF against 23.04), ir (1.18 % on VDD,
8.28 mV; 1.37 % on VSS, 9.61 mV; limit 2.5 %), goals (the die is the frozen
301.374 x 190.350 um; appends 3,000, primitives 1,000 and W beats 805 per
1,000 cycles, equal to release 1.0; power 64.232 mW against the target of
at most 64.4), power 64.23 mW at TT on the workload run (estimate on the
SRAM model), clocks (clock-pin slew 54.78 ps at TT against 60; port skew
18.1 ps at SS), drc, lvs, routing (0 opens, 0 shorts, 0 router markers),
equiv, rtl, crossings, gatesim, bench (every run BENCH PASS, among them the
bank macros' clock duty and the OVERFLOW tests), coverage (970 of 970 lines,
421 of 421 branches), mutants (30 of 30; control 20 of 20, so release 1.1's
survivor is caught), placement, macros, grid, sdc, constrained, exceptions,
parasitics, corners, faults (4 of 4, among them ``spare_in_halo`` and
``base_cell_moved``). The release bars (``--release``) ended in
``SIGNOFF PASS binner: 29 passed; not applicable: lock, frozen, antenna,
rebuilt, levels``.

Own checks
----------

``make layout-checks``::

    clock_insertion | PASS | 324.2 ps (func ss core_clk, 15953 sinks, 9 macro pins among them)
    clock_skew      | PASS | 66.9 ps (func ss core_clk)
    clock_slew      | PASS | 90.2 ps at u_queue.u_macro_gate.u_icg/GCLK (func ss), 20045 pins read
    utilization     | PASS | 52.91 % at the floorplan with the hold allowance, die 301.374 x 190.350 um, core aspect 1.597; final 56.6 % (report only), ...
    slvt_share      | PASS | 5.0 % (6419 of 127545 instances, 28342 physical cells and 9 macros left out)
    scan_shift      | PASS | 16 chains, 16234 flops, 292 to 1063 long, 120 free spare flops left out, every chain shifts
    reset_xcheck    | PASS | XCHECK PASS: no control output unknown in 600 core cycles after reset (prim_ready 1)
    correlation     | FAIL | CORRELATE FAIL 3 misses, see build/checks/correlation.log

``make handoff-check``: 16 passed, 0 failed (HANDOFF PASS). The correlation
check on this run's nets: C 90th percentile 23.1 % for the values in use,
22.8 % refitted and 23.0 % on the held-back half, against 20 % (median
8.9 %); the search's lowest reachable 90th percentile is over 21 % and at
most 22 %. R meets its limits (0.2 % median, 0.7 % 90th percentile). The
stage margins cover 99.0, 100 and 100 % of the 1,000 worst endpoints. The
miss stands in ``signoff/pending``, with these figures added.

Before and after
----------------

.. image:: ../doc/images/layout_1_2.png
   :alt: Routed binner of run signoff_1_2

The picture is ``make images`` on this run's final database, scaled to 800
pixels (``doc/images/layout_1_2.png``; the global-route congestion map is
``doc/images/congestion_global_route_1_2.png``).

Against release 1.1's run ``signoff_1_1c``, from
``runs/signoff_1_2_compare.txt`` (generated by ``scripts/release_compare.py``
from the build folders of both runs after ``make power-breakdown``):

=======================================  ==============  ==============
figure                                   signoff_1_1c    signoff_1_2
=======================================  ==============  ==============
power at TT, workload (mW, estimate)     64.19           64.23
  clock tree and leaf buffers            8.14            8.14
  clock branch pads                      0.60            0.45
  register clock pins                    9.00            9.00
  combinational logic                    5.62            5.63
  data buffers and inverters             2.60            2.78
  delay cells                            0.048           0.089
  spare cells                            none            0.001
cells after the ECO                      122,340         127,545
  clock tree                             1,903           1,844
  hold (all HB4xp67)                     2,411           6,093
  repair                                 7,899           8,745
  spares                                 none            960
  tie cells                              51              51
delay cells by cause: shift Q to SI      1,867           5,646
  other logic inputs                     538             433
  functional flop to flop                6               9
  queue macro inputs                     not counted     5
utilization at the floorplan, final      52.97, 55.70 %  52.91, 56.65 %
setup func SS / TT / FF (ps)             +39.8 / +208.6  +31.6 / +210.7
                                         / +277.4        / +277.6
hold func SS / TT / FF (ps)              +14.0 / +11.1   +30.7 / +17.7
                                         / +7.1          / +8.1
insertion SS / TT / FF (ps)              316.1 / 254.2   324.2 / 262.0
                                         / 222.4         / 230.8
skew SS / TT / FF (ps)                   59.8 / 48.8     66.9 / 58.3
                                         / 46.0          / 55.5
IR drop, VDD / VSS (%)                   1.31 / 1.44     1.18 / 1.37
whole run (min)                          262.4           223.1
detailed router peak, route / ECO (MB)   40,695 /        41,765 /
                                         39,754          40,477
=======================================  ==============  ==============

Scan shift gives the same hold figures as the functional mode, and setup
over 5.29 ns at every corner. The hold target of 18 ps (15 ps in release
1.1) put 3,779 more delay cells on shift paths (Q to SI), most of them at the tree stage; they cost
0.04 mW and about 0.7 points of utilization, and the block's worst hold went from
+7.1 to +8.1 ps at FF and from +14.0 to +30.7 ps at SS. The skew at SS rose
from 59.8 to 66.9 ps, under the 80 ps limit.

``make macro-paths`` (after the run, one corner a session on the final
database and SPEF) gave the worst setup and hold at each macro's pins. The
worst setup into a bank macro at SS is +49.5 ps (bank 1, ``wd_in[12]``;
+57.2 ps in ``signoff_1_1c``); the other banks have +52.5 to +252.0 ps, and
the queue macro +356.8 ps (``ce_in``). The worst hold into a macro at FF is
+14.4 ps (bank 6, ``wd_in[116]``); the banks have +14.4 to +25.9 ps and the
queue +19.2 ps. The enables of the macros' own clock gates have at least
+166.9 ps of setup at SS and +134.3 ps of hold at FF.

Hold error of the global-route estimates (review row R11-3)
-----------------------------------------------------------

``make hold-error RUN_NAME=signoff_1_2 THREADS=3`` (after the run, two
sessions at once, 7.7 minutes) timed hold at every endpoint on the
global-route database with its estimates and on the route stage's database
with OpenRCX wires, one corner and mode a session, and joined them by
endpoint name. With the target of 18 ps, the tree stage put in 5,852 delay
cells and the global-route repair 241, which feed 412 endpoints. From its
report (``hold_error.rpt``)::

    mode func
      joined at ff 34187, constrained in one database only: 0 global route, 0 routed
      worst hold at ff: estimate +18.0, extracted +9.8
      ff all             34187   0.1 %   -10.5     1 %    -6.1     5 %    -3.5    50 %    -0.8  worst   -24.3
      ff repaired        10430   0.1 %    -6.9     1 %    -4.5     5 %    -2.1    50 %    -0.5  worst   -10.5
      target from the worst error -10.5 ps and a guard of 5 ps: 16 ps (from the 0.1 % point -6.9 ps it would be 12 ps)
    mode scan_shift
      joined at ff 5678, constrained in one database only: 0 global route, 0 routed
      worst hold at ff: estimate +17.7, extracted +11.5
      ff repaired         2123   0.1 %   -12.3     1 %    -4.0     5 %    -1.9    50 %    -0.6  worst   -14.7
      target from the worst error -14.7 ps and a guard of 5 ps: 20 ps (from the 0.1 % point -12.3 ps it would be 18 ps)
    proposed global-route hold target 20 ps (worst error -14.7 ps at ff in mode scan_shift, guard 5 ps)

No endpoint was under the post-route ECO's 5 ps margin on the extracted
wires before the ECO (worst +9.8 ps in mode func, +11.5 ps in scan shift, at
FF), against +5.4 and +5.6 ps in ``signoff_1_1c``, and the ECO's hold repair
had nothing to do. No endpoint that the estimate put at or above 15 ps fell
under 5 ps. The worst errors again sit on the queue's input registers fed
from ``prim_data`` (-14.7, -13.9 and -12.3 ps in scan shift, against
-12.7 ps in ``signoff_1_1c``), and in mode func on the top's
``setup_a_mag`` and ``setup_b_mag`` registers (-10.5 ps). The rule of review row R11-3 applied to this
run gives 20 ps, 2 ps over the 18 ps in use: the 18 ps target keeps a guard
of 3.3 ps over zero for the worst endpoint, and release 1.3 keeps release
1.2's base, so the next target is left for a later base. It is an open item.

What the release asks, in this run
----------------------------------

- SIGNOFF PASS for ``binner`` from one ``make signoff`` in a fresh clone of
  one commit, with an empty build folder and eight threads; ``make
  layout-checks`` passed apart from the correlation row in
  ``signoff/pending``, whose figures are updated to this run's nets.
- Power 64.23 mW at TT on the workload run (estimate), under the target of
  64.4 mW; every throughput figure equal to release 1.0's; setup and hold
  met in both modes at every corner; every mutant and control mutant caught
  (30 of 30, 20 of 20); every figure of ``runs/signoff.csv`` within its limit
  (the sign-off command's checks).
- The run took 3 h 43.1 min, under 5 h; both routers' peaks are recorded
  above.
- ``runs/signoff.csv`` from this run (``--record``), its row in
  ``runs/runs.csv``, the base fingerprint committed as
  ``runs/base_fingerprint_1_2``, the spare picture and table, and the release
  bars passed on its build.
