Release 1.1 trials
==================

Before the release 1.1 flow was committed, its clock tree settings and the
second scan stitch were tried on the placement of release run
``signoff_1_0b`` (``3_place.odb``, commit 8e27d5a). Each trial ran the clock
tree stage's script up to its branch balancing and stopped before timing
repair, with 4 threads.

Tree buffers
------------

The tree builder puts its root buffer on every level but the sink clusters,
so the root buffer decides nearly all of the tree. The latencies are the
stage's own report at SS on placement estimates, before repair, so the skew
figures are the estimate's, not the routed block's (52.8 ps in run
``signoff_1_0b``).

============================  ========  ========  =========  =====  ======
tree buffers (root, sinks)    tree      balanced  latency    skew   pads
                              buffers   ps        ps         ps
============================  ========  ========  =========  =====  ======
BUFx24, BUFx24 (release 1.0)  1,700     338.8     260.3 to   78.5   110
                                                  338.8
BUFx24, BUFx16f               1,700     338.8     260.3 to   78.5   110
                                                  338.8
BUFx16f, BUFx12f              1,700     328.3     242.8 to   85.3   95
                                                  328.1
BUFx12f, BUFx12f              1,700     324.9     240.6 to   84.1   86
                                                  324.7
============================  ========  ========  =========  =====  ======

The register clock-pin slews of the BUFx12f tree, read with all corners
loaded, were 14.7 ps at the median and 37.7 ps at the 99th percentile,
against 16.9 and 31.0 ps on the clock tree database of run ``signoff_1_0b``;
the worst pin read 75.6 against 75.9 ps on both. Release 1.1 takes BUFx12f
for the whole tree.

Leaf-order scan chains
----------------------

The chains were stitched again in leaf order on the BUFx12f tree above with
``flow/lib/scan_stitch.tcl`` and timed on placement estimates, all corners
loaded. The parasitics were estimated before the stitch, as the tree builder
leaves them in the clock tree stage::

   before: 16234 SI pins, 8570 driven from the same leaf net; hold slack min -23.4 p1 -4.9 p10 6.5 median 19.1;
           under 0: 550, under 10: 3169, under 20: 9938
   after:  16234 SI pins, 14896 driven from the same leaf net; hold slack min -21.9 p1 8.2 p10 16.1 median 20.2;
           under 0: 41, under 10: 211, under 20: 7492

On the BUFx16f tree the figures were nearly the same (under 10 ps: 3,329
before and 231 after). A shift path on one leaf still has only about 20 ps
of hold slack on these estimates, so the chains' share of delay cells
depends on the hold target as much as on the order.

The first form of the second stitch called ``insert_buffer`` for the scan-in
ports and stopped on the parasitics that the tree builder leaves (EST-0104),
in the first trial run below and in this test. The second stitch now keeps
the input buffers of the first, found by connectivity, since repair may have
resized one (``scan_in[9]`` had become a BUFx3).

Trial run
---------

``make signoff THREADS=8`` ran in a fresh clone of commit afece14 with an
empty build folder. The clock tree stage stopped twice: on the second scan
stitch (EST-0104, above) and on the macro-gate test, which asked the register
drivers for a GCLK pin they do not have (``invalid command name "NULL"``).
Each time the fix was committed (b28192e, 379e03f), pulled into the same
clone and ``make signoff`` started again; the content stamps kept every stage
whose inputs had not changed, and placement ran again after the first fix
because it stitches the chains with the same script. So the run spans three
commits and is a trial, not a release run. Another process routed the
release 1.0 database beside its synthesis and first placement.

===========================  =======  ================================  ================================
stage                        minutes  trial                             run ``signoff_1_0b``
===========================  =======  ================================  ================================
synthesis                    2.2      110,059 cells                     110,194 cells
floorplan and power grid     2.6
placement                    13.5     118,051 cells, +40.6 ps setup     118,638 cells, +41 ps
                                      at SS on estimates
clock tree and shift hold    22.2     121,213 cells, +65.1 ps setup,    124,688 cells, +59 ps, +10 ps
                                      +15.0 ps hold, 1,149 delay cells  hold, 4,058 delay cells
global route and repair      22.6     +70.0 ps setup, 157 endpoints     129 minutes, 7,190 endpoints
                                      under 15 ps, 115 delay cells      under 20 ps
detailed route               56       0 markers, 121,444 cells, 55.6 %  68 minutes, 0 markers,
                                      router peak 41,253 MB             131,689 cells, 42,083 MB
===========================  =======  ================================  ================================

The minutes are read from the times of the stage outputs. The clock tree
stage found 1,222 endpoints under its 15 ps hold target and put in 1,149
delay cells, where release 1.0 found 4,077 under 10 ps, because the leaf
order leaves few shift paths short. The shift-mode pass found no hold
violation. The macro gates landed as planned: on the stage's estimates the
bank macro gates' branches ended at 252.4 to 264.5 ps at SS and each got one
pad toward its 280.9 ps aim (the registers' 325.9 ps less 45 ps), and the
queue macro's ended at 271.8 ps and got none::

   clock: macro gate gen_bank\[0\].u_bank.u_macro_gate.u_icg 264.5 ps with 1 pads
   clock: macro gate gen_bank\[4\].u_bank.u_macro_gate.u_icg 255.0 ps with 1 pads
   clock: macro gate u_queue.u_macro_gate.u_icg 271.8 ps with 0 pads
   clock: 133 branches balanced to 325.9 ps with 109 delay buffers

Global route repaired setup first, from +21.7 ps (a write into the bank 4
macro, which the early clock now shortens) to +70.0 ps, and then hold with
its 40 ps setup margin. It took 22.6 minutes against 129.

Leaf order, second form
-----------------------

Most of the ECO's slew buffers sat on shift paths that the leaf order had
stretched across the die, for example from ``gen_tester[6].u_tester.tile_y[2]``
to the SI pin of ``gen_bank[4].u_bank.tail_valid_q[3]``, the pin of the
route stop below. Ordering whole leaves by their mean place on the curve
jumps wherever a leaf's flops spread widely. On the trial's clock tree
database the chains held 67.2 mm of wire and 234 hops over 50 um (driver to
SI, Manhattan), against 30.2 mm and 18 in run ``signoff_1_0b``, whose 18
include the hops from the scan-in ports.

Two other orders were tried on the BUFx12f trial tree of release 1.0's
placement, with the same test as above:

=========================  ============  ==========  ===========  ==========
order                      same leaf     wire, mm    hops over    under 10
                                                     50 um        ps
=========================  ============  ==========  ===========  ==========
curve (release 1.0)        8,570         30.1        18           3,169
whole leaves, mean place   14,896        67.2 (a)    234 (a)      211
whole leaves, nearest      14,896        43.6        31           424
windows of 64 flops        13,312        42.5        18           930
=========================  ============  ==========  ===========  ==========

(a) on the trial's own tree. The release takes the windows: no hop leaves
its window, so the chains gain no long net, at the cost of more shift paths
for hold repair than the whole-leaf orders.

Post-route ECO
--------------

The repair session found, on extracted wires::

   before
     ss  worst setup slack     38.7 ps, worst hold slack     26.4 ps
     ff  worst setup slack    282.9 ps, worst hold slack      2.8 ps
     tt  worst setup slack    212.9 ps, worst hold slack     12.6 ps
     max slew violations 61, max capacitance violations 1
     register clock pins over 60 ps at tt: 0

It put in 50 buffers on 40 nets for slew, sized no clock driver (no register
clock pin at or over 55 ps at TT on the BUFx12f tree), and found 2 endpoints
under its 5 ps hold target, which got 2 delay cells. 118 nets and the 4
trunk nets lost their wires. The route session then stopped on a pin that the
ECO had not touched::

   [ERROR DRT-1231] Pin gen_bank\[4\].u_bank.tail_valid_q\[3\]$_SDFF_PP0_/SI does not have access point
   FLOW FAIL: detailed route: DRT-1231

Its retry looked for a net name in the error value, which holds only the
message number, so it found none and stopped. The fix (8b2885a) reads the
router's messages from a file and takes the net of a named pin as well. The
route session was then run again by hand on the same repaired database with
the fixed script, and the steps after it (ECO report, final stage, a partial
sign-off and the project's clock, macro-path and power reports) were run by
hand too, because ``make`` would have redone the whole ECO for the changed
script.

The second run of the route session freed the named pin's net and routed
again, but stopped at its iteration limit with 22 markers::

   eco: _006410_ loses its wire after DRT-1231
   violations by iteration, first run:  1390, 34, then the stop at 22
   violations by iteration, second run: 1412, 56, 41, 22, 22, 22, 22
   eco: 22 router markers

They are 9 shorts, 8 cut spacing, 3 end-of-line keep-out, 1 end-of-line
spacing and 1 metal spacing marker on M2 and M3, most between the ECO's new
nets (``net26642``, ``net26671`` and others) and their neighbours. On the
same routed database of release 1.0 the ECO's 102 nets converged to 0
markers in three iterations. Before the stop the router held 40,764 MB. A
fresh ``pin_access`` on the repaired database gave the pin of the stop one
access point, as the database already held, so the stop did not come from a
pin left without access points by the repair.

The report session then gave, on the extracted wires::

   after
     ss  worst setup slack     41.1 ps, worst hold slack     26.1 ps
     ff  worst setup slack    280.5 ps, worst hold slack      5.1 ps
     tt  worst setup slack    210.4 ps, worst hold slack     15.0 ps
     max slew violations 9, max capacitance violations 0
     register clock pins over 60 ps at tt: 0

Setup and hold are met at every corner, and no register clock pin is over
60 ps at TT. Nine pins stay over the slew limit, on nets that the ECO itself
made and sized without a wire estimate (EST-0027), and the 22 router markers
stand. With these two misses the trial would fail the sign-off's
electrical, routing and DRC checks, so the ECO must converge before the
release run: its slew repair put in 50 buffers against 25 in release 1.0
(61 pins over the limit before it, against 29).

The final stage, a partial sign-off (power, slack, clocks, electrical,
parasitics and goals) and the project's clock, macro-path and power reports
were started on this database by hand. The clock report
(``scripts/clock_tree_report.py`` on ``6_final.odb`` and its SPEF, both
modes, every corner) gave the same figures in both modes::

   mode and corner  clock        sinks  insertion ps  earliest ps  skew ps    macro pins ps
   func ss          core_clk     15953         327.1        268.5     58.5   268.5 to 288.1
   func ff          core_clk     15953         233.5        182.7     50.8   182.7 to 201.1
   func tt          core_clk     15953         265.0        212.4     52.6   212.4 to 231.3

Insertion fell from 339.8 to 327.1 ps at SS with the BUFx12f tree, and skew
rose from 52.8 to 58.5 ps, set by the bank 5 macro, now the earliest sink.
Each macro's offset against the mean arrival at the registers of its own
unit:

=================  ==============  ==============  ==============
macro              SS, ps          FF, ps          TT, ps
=================  ==============  ==============  ==============
bank 0             15.9            14.9            14.7
bank 1             18.1            17.9            17.5
bank 2             22.7            22.5            22.2
bank 3             18.2            16.8            16.8
bank 4             27.3            23.9            24.7
bank 5             34.2            29.7            30.7
bank 6             24.5            19.3            20.7
bank 7             36.3            28.9            31.1
queue              27.4            21.9            23.8
=================  ==============  ==============  ==============

Against the registers' mean the macros are 15 to 36 ps early at SS and 15
to 30 ps at FF, less than the 45 ps aimed at against the latest branch at
SS, because the mean register arrives about 20 ps before the latest. In
release 1.0 the same offsets were -16.3 to +5.0 ps at SS. The partial
sign-off had not finished when this record was written, so the trial gives
no power figure.

Hold error on the trial
-----------------------

``make hold-error`` measured the global-route estimate's error again on the
trial's own databases (``4_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb``
extracted), as the specification asks of the first routed run of release
1.1::

   delay cells at global route 1302, at the clock tree 1149 (0 of them removed at global route), added by the global-route repair 153
   mode func
     worst hold at ff: estimate +13.5, extracted +2.8
     ff all             34187   0.1 %   -12.6     1 %    -7.2     5 %    -4.1    50 %    -0.7  worst   -22.9
     ff repaired        13527   0.1 %   -10.1     1 %    -4.2     5 %    -1.4    50 %    -0.4  worst   -14.8
   mode scan_shift
     worst hold at ff: estimate +15.0, extracted +9.2
     ff repaired         2245   0.1 %   -10.5     1 %    -4.7     5 %    -1.7    50 %    -0.5  worst   -12.4

No endpoint fell under zero before the ECO (worst +2.8 ps at FF). The
largest errors near the 15 ps target are all on the queue's input registers
(``u_queue.input_data_q``), fed from the ``prim_data`` ports: -14.8 ps on
``input_data_q[48]`` (estimate +20.0, extracted +5.2) and -12.7 ps on
``input_data_q[11]`` (estimate +15.5, extracted +2.8). That is 4.6 ps more
than the -10.2 ps measured on release 1.0, so the 5 ps guard is used up on
this class of path, and the target holds only because the ECO repairs what
falls under 5 ps (2 endpoints in this trial). The worst error plus the
5 ps guard would now give 20 ps. The target stays at 15 ps for the release
run, because no endpoint fell under zero and a 20 ps target would put delay
cells back on the shift paths, about 7,500 of which have under 20 ps of hold
slack on the clock tree stage's estimates. The port input nets remain a
listed weakness of the estimate.

Power of the trial
------------------

The partial sign-off above did not finish in its session. The power check
alone was run again later on the trial's final database
(``signoff run signoff/binner.toml --only power -j 4`` with its own
``--out``, in the trial's clone at commit 8b2885a) and passed its items::

   PASS  power        4 of 4 items passed, 437 s
   figures: power_mw=64.264

``scripts/power_breakdown.py`` read that power table, activity and final
netlist (the breakdown of ``make power-breakdown``, run by hand on a folder
that links the trial's files where the script looks for them)::

   table total 38.264 mW (internal 27.748, switching 9.008, leakage 1.508)
   sign-off power 64.264 mW, table plus fixed 64.264 mW

   group                             release 1.0  trial   change
   macro clock pins (bank)                 9.828   8.528   -1.300
   clock: branch pads                      1.678   0.620   -1.058
   clock: tree and leaf buffers           13.880   8.127   -5.753
   clock: clock gates (ICG)                0.227   0.275   +0.048
   delay cells (HB)                        0.146   0.035   -0.111
   register clock pins                     9.059   9.001   -0.058

The three clock measures saved 8.11 mW against the 8.06 mW estimated for
them (``runs/power_1_0.rst``), and the trial's 64.26 mW is 0.14 mW under the
release's 64.4 mW target. The trial's scan chains are the whole-leaf order,
with 67.2 mm of chain wire; the release run's window order has 42.5 mm on
estimates, so its shift nets, which switch with the flops' outputs in the
workload too, should charge less. The trial had 1,304 delay cells (769 on
shift paths, 526 before other logic inputs, 9 between functional flops).
