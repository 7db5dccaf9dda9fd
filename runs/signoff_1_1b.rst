Release run 1.1, second (signoff_1_1b)
======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, from 01:30 to
05:59 UTC on 2026-12-27, in a fresh clone of commit dedfc84 with an empty
build folder, from synthesis to the hand-off views, the sign-off command and
the project's own checks, in one invocation of make. The clone stayed at
that commit. No swap was added. A memory sampler wrote every OpenROAD
process's resident set every 10 seconds.

The run is **not signed off**: the sign-off command ended in SIGNOFF FAIL on
two checks, slack (hold at FF, -2.2 ps on one endpoint) and electrical (two
pins over the slew limit), and ``make layout-checks`` failed only on the
correlation row that stands in ``signoff/pending``. The three misses of
``signoff_1_1`` are gone: the worst IR drop fell from 2.59 % to 1.44 % (VSS;
VDD 1.31 %), the die is the frozen outline and no ECO net misses its slew.
The two new misses, their causes and a trial on this run's routed database
are below. The figures of ``runs/signoff.csv`` stay those of release 1.0's
run ``signoff_1_0b``, because this run is not signed off, and the release
bars (``--release``) were not run on it.

Stages
------

The minutes come from the stage logs' times (``scripts/release_compare.py``);
the full before-and-after tables are in ``runs/signoff_1_1b_compare.txt``.

=================================  ============  ============  ============  ================================
stage                              signoff_1_0b  signoff_1_1   signoff_1_1b  result of signoff_1_1b
=================================  ============  ============  ============  ================================
synthesis                          2             1.7           2.4           110,059 cells
floorplan and power grid           2.6           2.3           3.3           frozen die 301.374 x 190.350 um,
                                                                             52.97 %
placement                          13.3          14.0          16.9          117,860 cells, +41 ps setup on
                                                                             estimates
clock tree and shift hold          21.2          23.3          23.7          2,252 delay cells, +66 ps setup,
                                                                             +15 ps hold on estimates
global route and repair            129.7         27.0          29.5          no overflow, 158 delay cells
detailed route                     67.2          55.2          56.5          0 markers
post-route ECO                     50.1          48.6          44.9          0 markers after one router run
final, GDS                         4.7           5.0           4.7           122,337 cells
hand-off views and picture         11.0          9.0           8.3           16 of 16 hand-off checks
signoff command                    72.2          70.5          78.4          SIGNOFF FAIL (slack, electrical)
whole run                          about 390     257           268.6
=================================  ============  ============  ============  ================================

The whole ``make signoff`` took 4 h 28.6 min, under the 5 h the release
asks. The sign-off command took 8 minutes longer than in ``signoff_1_1``;
for its first 15 minutes it shared the machine with the repair session of
the ECO trial below (one OpenROAD session on 8 threads). ``make images`` is not part of
``make signoff``; whether it was run on this run is said below.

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
      ss  worst setup slack     39.3 ps, worst hold slack     15.7 ps
      ff  worst setup slack    275.9 ps, worst hold slack     -2.2 ps
      tt  worst setup slack    206.8 ps, worst hold slack      4.6 ps
      max slew violations 2, max capacitance violations 0
      register clock pins over 60 ps at tt: 0

The slew repair put in 17 buffers on 12 nets and sized two instances, the
length limit added 7 buffers on 6 of the 28 new or changed nets, the
clock-pin repair found nothing to do and the hold repair found no endpoint
under its 5 ps margin. 43 nets and the 4 trunk nets were rerouted; the
ECO's route ended with 0 markers (234, 8, 1 and 0 violations in four
iterations) and peaked at 40,346 MB.

Memory
------

The memory sampler ran for the whole run. The detailed router's own peaks
(DRT-0267 in the stage logs) and the sampler's largest resident sets:

=================================  ============  ============  ============
router                             signoff_1_0b  signoff_1_1   signoff_1_1b
=================================  ============  ============  ============
route stage, router's own peak     42,083 MB     40,440 MB     40,994 MB
post-route ECO, router's own peak  47,145 MB     39,853 MB     40,346 MB
route stage, sampler               not kept      not kept      40,748 MB
post-route ECO, sampler            not kept      not kept      40,181 MB
=================================  ============  ============  ============

The ECO's router, in a session that holds only the database, again peaked
under the route stage's router, as the release asks. Every other OpenROAD
session stayed under 7.1 GB (the ECO's repair session). The sign-off
command's own process held up to 8.6 GB.

Sign-off command
----------------

::

    SIGNOFF FAIL binner (not signed off): 26 passed; failed: slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, record

Passed among others: ir (worst 1.44 %, 10.05 mV, on VSS; VDD 1.31 %, 9.14
mV; limit 2.5 %), goals (the die is the frozen 301.374 x 190.350 um,
57,366.5 um2), power 64.19 mW, clocks (clock-pin slew 53.4 ps at TT), drc,
lvs, routing (0 router markers), equiv, rtl, crossings, gatesim on the final
netlist, bench 16 of 16, coverage, mutants (control 19 of 20, the same
survivor as before, which holds ``walk_read || walk_clear || read_issue`` at
1 in the bank macro's enable term), placement, macros, grid, sdc,
constrained, exceptions, parasitics, corners.

The misses:

1. slack: hold -2.2 ps at FF in both modes on one endpoint,
   ``u_flush.gen_pair[1].beat_q[169]`` (scan input, from
   ``u_alloc.low_beat_q[123]``); TT +4.5 ps and SS +13.6 ps. The same path
   timed on the route stage's database (``5_route.odb``, extracted afresh)
   and on the ECO's (``5_3_eco.odb`` with its SPEF), at FF in one session
   each::

       step                                   before ECO   after ECO
       launch clock at the flop (ps)          172.9        173.4
       launch flop CLK to QN (ps)             66.9         34.7
       wire QN to SI (ps)                     1.8          0.2
       capture clock at the flop (ps)         208.0        208.9
       library hold time (ps)                 3.7          6.8
       slack (ps)                             +35.1        -2.2

   The clocks moved by under 1 ps; the data path lost 33.8 ps. The
   launching flop's output net ``_017047_`` had a long wire to many loads
   before the ECO. The ECO's repair put a BUFx2 (``wire27387``) on it for
   the other loads and left the scan input alone on the flop's output, so
   the flop now drives a 0.2 ps stub, and the sharper input slew raised the
   library hold time. The hold repair ran after that repair in the same
   session and found no endpoint under its 5 ps margin: the nets that the
   repair makes have no wire estimate (EST-0027) and are judged on
   wire-load models. The ECO also sized this flop and
   ``gen_bank[1].u_bank.head_entry[17]`` from SDFHx1 to SDFHx2, so their
   leaf clock nets were rerouted; the trial below shows that this was not
   the cause. Not fixed: the next step is a hold repair that sees the new
   nets with a wire estimate, or a second hold repair on the extracted
   wires of the rerouted block.
2. electrical: two pins over the 320 ps slew limit at every corner and in
   both modes, ``place21817/A`` (352.4 ps at FF, 350.1 ps at SS, 346.7 ps at
   TT) and ``place21824/A`` (352.3 ps at FF), two fanout buffers on the
   bank 0 write-data net ``gen_bank[0].u_bank.macro_wdata[124]``, driven by
   an INVx13 with 31 loads. That net was not changed or rerouted by the
   ECO (it is not in ``5_3_eco_nets.txt``), so the slew came out of the
   route stage and the ECO's slew repair left it, although the ECO's own
   count (9 before, 2 after) shows it. Why the repair passed over this net
   has not been found; the next step is to list the slew pins that the
   repair sees before and after it runs, in the repair session. Not fixed.

Own checks
----------

``make layout-checks``::

    clock_insertion | PASS | 316.2 ps (func ss core_clk, 15953 sinks, 9 macro pins among them)
    clock_skew      | PASS | 59.7 ps (func ss core_clk)
    clock_slew      | PASS | 84.0 ps at u_queue.u_macro_gate.u_icg/GCLK (func ss), 20163 pins read
    utilization     | PASS | 52.97 % at the floorplan with the hold allowance, die 301.374 x 190.350 um, core aspect 1.597; final 55.7 % (report only), ...
    slvt_share      | PASS | 5.1 % (6283 of 122337 instances, 30369 physical cells and 9 macros left out)
    scan_shift      | PASS | 16 chains, 16234 flops, 292 to 1063 long, every chain shifts
    reset_xcheck    | PASS | XCHECK PASS: no control output unknown in 600 core cycles after reset (prim_ready 1)
    correlation     | FAIL | CORRELATE FAIL 3 misses, see build/checks/correlation.log

``make handoff-check``: 16 passed, 0 failed (HANDOFF PASS). The correlation
check on this run's nets: C 90th percentile 24.0 % for the values in use,
23.6 % refitted and 24.5 % on the held-back half, against 20 % (median
8.5 to 8.6 %); the search's lowest reachable 90th percentile is over 22 %
and at most 23 %. R meets its limits (0.2 % median, 0.7 % 90th
percentile). The stage margins cover 99.6, 100 and 100 % of the 1,000
worst endpoints.

Before and after
----------------

Against release 1.0's run ``signoff_1_0b``, from
``runs/signoff_1_1b_compare.txt`` (generated by
``scripts/release_compare.py`` from this run's build folder after
``make power-breakdown``; the ``signoff_1_0b`` column is copied from
``runs/signoff_1_1_compare.txt``, which the script made from that run's
build folder, because that folder is no longer on the machine):

=======================================  ==============  ==============
figure                                   signoff_1_0b    signoff_1_1b
=======================================  ==============  ==============
power at TT, workload (mW, estimate)     72.62           64.19
  macro clock pins, banks                9.83            8.53
  clock tree and leaf buffers            13.88           8.14
  clock branch pads                      1.68            0.60
  register clock pins                    9.06            9.00
  combinational logic                    5.64            5.62
  delay cells                            0.146           0.048
cells after the ECO                      131,733         122,337
  clock tree                             1,924           1,903
  hold (all HB4xp67)                     10,981          2,410
  repair                                 8,567           7,897
delay cells by cause: shift Q to SI      9,827           1,866
  other logic inputs                     1,000           538
  queue macro inputs                     73              0
  functional flop to flop                69              6
  bank macro inputs                      12              0
utilization at the floorplan, final      52.99, 58.04 %  52.97, 55.70 %
setup func SS / TT / FF (ps)             +49.4 / +205.3  +39.3 / +208.8
                                         / +271.9        / +277.0
hold func SS / TT / FF (ps)              +26.0 / +22.4   +13.6 / +4.5
                                         / +12.5         / -2.2
insertion SS / FF (ps)                   339.8 / 249.7   316.2 / 222.4
skew SS / FF (ps)                        52.8 / 44.4     59.7 / 46.0
IR drop, VDD / VSS (%)                   2.08 / 1.52     1.31 / 1.44
whole run (min)                          about 390       268.6
=======================================  ==============  ==============

Scan shift gives the same hold figures as the functional mode, and setup
over 5.3 ns at every corner. Each bank's macro offset against the mean
arrival at its unit's registers (positive: the macro is clocked early):

=================  ==============  ==============  ==============  ==============
macro              1.0b, SS, ps    1.0b, FF, ps    1.1b, SS, ps    1.1b, FF, ps
=================  ==============  ==============  ==============  ==============
bank 0             -2.0            -1.0            +15.6           +15.0
bank 1             -3.6            -1.4            +20.3           +19.7
bank 2             -3.5            -1.5            +18.7           +18.8
bank 3             -16.3           -11.2           +20.1           +18.8
bank 4             -5.9            -4.3            +28.6           +25.3
bank 5             -3.6            -1.2            +23.6           +21.4
bank 6             -12.1           -12.7           +25.5           +19.9
bank 7             +2.4            +1.0            +32.2           +25.7
queue              +5.0            +11.0           +30.2           +26.1
=================  ==============  ==============  ==============  ==============

The bank macro gates ran 46.4 to 46.8 % of the cycles on the workload run.
The worst setup into a bank macro and the endpoint-by-endpoint hold error
of the global-route estimates (``make macro-paths``, ``make hold-error``)
were not run on this run.

What the release asks, in this run
----------------------------------

- Met: power 64.19 mW against the 64.4 mW target (at most 68.9 mW);
  2,410 HB4 delay cells against 10,981; 122,337 cells against 131,733;
  every throughput figure equal to release 1.0's (goals); setup in both
  modes at every corner; insertion 316.2 ps and skew 59.7 ps at SS; the run
  took 4 h 28.6 min; both routers' peaks recorded; the IR, outline and ECO
  slew misses of ``signoff_1_1`` are gone.
- Not met: SIGNOFF PASS (slack: hold -2.2 ps at FF; electrical: two pins at
  up to 352.4 ps), and so the release bars, ``runs/signoff.csv`` from this
  run and the release itself. ``make layout-checks`` failed only on the
  correlation row in ``signoff/pending``.

Trial after the run
-------------------

The first reading of miss 1 took the ECO's sizing of the two flops, and
the reroute of their leaf clock nets, as its cause. A change that barred
every flop, latch and clock-gate master while the ECO's slew, length and
setup repairs ran was committed (d93b1af) and tried: the ECO's three
sessions, as ``flow/late.mk`` runs them, on a copy of this run's build
with ``5_route.odb`` as input, at 8 threads. A dont-touch on the registers
was tried before it and stopped the slew repair at once (ODB-1211, no
buffer may go before a dont-touch load pin). With the masters barred the
repair sized nothing, put in 19 buffers on 13 nets, the length limit added
6 on 7 of 31 new or changed nets, 37 nets and the 4 trunk nets were
rerouted to 0 markers (253, 2 and 0 violations) with a peak of 40,348 MB,
and the ECO's report on the extracted wires gave::

    after
      ss  worst setup slack     39.3 ps, worst hold slack     15.7 ps
      ff  worst setup slack    275.9 ps, worst hold slack     -2.7 ps
      tt  worst setup slack    206.9 ps, worst hold slack      4.6 ps
      max slew violations 2, max capacitance violations 0

The same endpoint missed, by 2.7 ps, with the same clock arrivals (173.2
and 208.9 ps) and the flop left at SDFHx1. The change did not remove the
miss and was reverted; the path comparison in miss 1 above was made after
it and found the cause. The two slew pins of miss 2 were left by the trial
as well.

``make images``, ``make macro-paths`` and ``make hold-error`` were not run
on this run, and ``signoff run signoff/binner.toml --release`` was not run,
because the run is not signed off.
