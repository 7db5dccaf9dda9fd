Release run 1.3 (signoff_1_3)
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran once, from 07:03 to
11:52 UTC on 2026-12-28 (4 h 48.6 min), in a fresh clone of commit 2310ae5
with an empty build folder, from synthesis to the hand-off views, the base
fingerprint, the sign-off command and the project's own checks, in one
invocation of make. No swap was added. The CI rehearsal of the same commit
shared the machine for the run's first 23 minutes.

The sign-off command ended in **SIGNOFF PASS** for ``binner`` (28 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, record). The release
bars, ``signoff run signoff/binner.toml --release -j 4 --out
build/signoff_rel``, ran on this build beside the run's own sign-off command
and passed (``SIGNOFF PASS binner: 29 passed``, record 28 of 28, faults 4 of
4). ``make handoff-check`` passed (16 of 16, HANDOFF PASS). ``make
layout-checks`` failed only on the correlation row that stands in
``signoff/pending``, so make ended with its error status, as in every
release. ``runs/signoff.csv`` comes from this run. This run is release 1.3.
``make power-breakdown``, ``make macro-paths`` and ``make hold-error
RUN_NAME=signoff_1_3 THREADS=3`` ran on the same build folder after make
had ended, at 16:10 to 16:17 UTC, from the same clone of commit 2310ae5.

Two faults and their mends
--------------------------

Release 1.3 is a new base. Its RTL is release 1.2's with the early overflow
interrupt (IRQ_STATUS.DROP, its enable and ID revision 0x02), first written
as a patch for a metal-only ECO and now in ``rtl/`` and ``tb/`` themselves,
and two mends of faults found in that RTL:

- REFUSED was set two to three fabric cycles before COMMAND_BUSY fell. The
  handshake raised its done event when the acknowledge reached the source,
  while its busy output stayed up until the acknowledge's fall had crossed
  back. Alternate STATUS and IRQ_STATUS reads after a FLUSH while IDLE gave
  STATUS 0x11, IRQ 0x00, STATUS 0x11, IRQ 0x02, STATUS 0x11, IRQ 0x02,
  STATUS 0x01. The done event now comes in the cycle in which the fall has
  crossed back (``cdc_handshake``, flop ``done_pending_q``), and busy is held
  through that cycle, so REFUSED is set at the edge at which COMMAND_BUSY
  falls. A new request may still start as soon as the acknowledge has
  fallen, so the status snapshot's crossing keeps its timing.
- AXI_ERRORS wrapped at 2^16. It now adds a response only while below
  0xFFFF. No other counter that the interface says stops was found: PRIMS,
  APPENDS and DROPPED wrap at 2^32 by the interface.

The bench has a test for each (``test_refused_timing`` in run
``test=commands``: a COMMAND write followed by 48 back-to-back reads, for a
FLUSH while IDLE, a START on an illegal grid and a START during a frame,
each in both read orders; ``test_axi_error_limit`` in run ``test=axi``: one
frame of 70,064 writes, every one answered with SLVERR, DECERR or EXOKAY in
turn). On the RTL before the mend (commit a327c87) the bench failed in
both runs: "STATUS read 7 shows COMMAND_BUSY after a read of REFUSED", and
AXI_ERRORS read 0x11B0 (70,064 - 65,536). With the mend both pass, and
bench, coverage (979 of 979 lines, 429 of 429 branches) and mutants (30 of
30, control 20 of 20) passed before this run on ``--only``. One existing
check had to change: ``test_commands`` read STATUS for FLUSHING at once
after COMMAND_BUSY of a FLUSH fell, which the interface does not promise
until a snapshot has arrived (16 fabric cycles). The mend's one-cycle
shift of the bench's timing lost that race (STATUS still showed RUNNING),
and the check now waits the 16 cycles.

The metal-only ECO of release 1.3 on release 1.2's base was not carried on:
the mends change the command handshake and the error counter in the core,
and a new base gives them the whole flow's timing closure and sign-off. Its
files are kept in ``eco/release_1_3/`` and run at commit 25b0fef.

Layout
------

=================================  ==============================================
stage                              result of signoff_1_3
=================================  ==============================================
synthesis                          109,851 cells (109,835 in ``signoff_1_2``)
placement                          60 spare groups, 960 cells, 121.6 um2
global route and repair            no overflow; estimate setup +18.2 ps, hold
                                   +4.3 ps
detailed route                     0 markers
post-route ECO                     0 markers, 74 nets rerouted
final, GDS                         127,330 cells, written 198.8 min after start
sign-off command, release bars     SIGNOFF PASS (28), release bars PASS (29)
=================================  ==============================================

The minutes come from the stage logs' times (``scripts/release_compare.py``);
the full before-and-after tables are in ``runs/signoff_1_3_compare.txt``,
whose ``signoff_1_2`` column is copied from ``runs/signoff_1_2_compare.txt``.

=================================  ============  ============
stage                              signoff_1_2   signoff_1_3
=================================  ============  ============
synthesis                          1.3           2.2
floorplan and power grid           1.8           3.1
placement                          10.5          14.7
clock tree and shift hold          16.8          26.6
global route and repair            17.1          31.1
detailed route                     47.1          68.2
post-route ECO                     45.9          48.8
final and GDS                      5.4           4.2
hand-off views and picture         9.6           8.2
sign-off command                   67.4          81.4
whole run                          223.1         288.6
=================================  ============  ============

The run took 65.5 minutes longer than ``signoff_1_2``, on a replaced
machine of the same kind; the stages up to the detailed route took 1.4 to
1.8 times as long, with cell counts within 0.2 %, and the CI rehearsal
shared the machine for the first 23 minutes. The cause of the rest was not
measured.

The post-route ECO's report on extracted wires (``5_3_eco.rpt``)::

    before
      ss  worst setup slack     47.1 ps, worst hold slack     17.2 ps
      ff  worst setup slack    255.8 ps, worst hold slack     10.4 ps
      tt  worst setup slack    192.2 ps, worst hold slack     16.6 ps
      max slew violations 21, max capacitance violations 0
      register clock pins over 60 ps at tt: 6
    after
      ss  worst setup slack     48.6 ps, worst hold slack     17.1 ps
      ff  worst setup slack    255.8 ps, worst hold slack     10.4 ps
      tt  worst setup slack    192.2 ps, worst hold slack     16.5 ps
      max slew violations 0, max capacitance violations 0
      register clock pins over 60 ps at tt: 1
        gen_bank[4].u_bank.u_sram.u_macro/clk                          64.9 ps

The one pin left over 60 ps is bank 4's macro clock pin. Sign-off judges
the clock-pin limit on register clock pins, so it lies under no limit, like
the queue macro's 62.0 ps in release 1.2; it stays an open item.

The base fingerprint (849,233 instances, 18 base layers) is committed as
``runs/base_fingerprint_1_3``; the sign-off command's fault
``base_cell_moved`` was caught. The spare picture and table are
``doc/images/spare_map_1_3.png`` and ``runs/spare_table_1_3.txt``
(``scripts/spare_map.py`` on this run's final database).

.. image:: ../doc/images/layout_1_3.png
   :alt: Routed binner of run signoff_1_3

The picture is the run's own final image. The global-route congestion map,
``doc/images/congestion_global_route_1_3.png``, was drawn after the run from
this run's ``5_1_grt.odb`` by the two commands of the images rule
(``flow/lib/congestion_map.tcl``, ``flow/lib/heatmap_png.py``), run by hand
with 4 threads, and scaled to 800 pixels: 215 tiles of 0.6 um at 100 %
usage, all 90 to 170 um up, in the rows of the bank macros, and no overflow
at global route.

Figures against release 1.2
---------------------------

From ``runs/signoff_1_3_compare.txt`` and the sign-off command's report:

=======================================  ==============  ==============
figure                                   signoff_1_2     signoff_1_3
=======================================  ==============  ==============
power at TT, workload (mW, estimate)     64.23           64.02
  clock tree and leaf buffers            8.14            7.99
  clock branch pads                      0.45            0.36
  register clock pins                    9.00            9.00
  combinational logic                    5.63            5.62
  data buffers and inverters             2.78            2.75
  delay cells                            0.089           0.085
cells after the ECO                      127,545         127,330
  clock tree                             1,844           1,822
  hold (all HB4xp67)                     6,093           6,119
  repair                                 8,745           8,511
delay cells by cause: shift Q to SI      5,646           5,732
  other logic inputs                     433             376
  functional flop to flop                9               11
SLVT share of instances                  5.0 %           5.3 %
utilization at the floorplan, final      52.91, 56.65 %  52.92, 56.62 %
setup func SS / TT / FF (ps)             +31.6 / +210.7  +48.6 / +194.8
                                         / +277.6        / +258.6
hold func SS / TT / FF (ps)              +30.7 / +17.7   +17.0 / +14.9
                                         / +8.1          / +7.8
insertion SS / TT / FF (ps)              324.2 / 262.0   315.4 / 253.7
                                         / 230.8         / 223.6
skew SS / TT / FF (ps)                   66.9 / 58.3     64.8 / 55.7
                                         / 55.5          / 53.3
IR drop, VDD / VSS (%)                   1.18 / 1.37     1.50 / 1.34
detailed router peak, route / ECO (MB)   41,765 /        41,539 /
                                         40,477          40,149
whole run (min)                          223.1           288.6
=======================================  ==============  ==============

Scan shift gives the same hold figures as the functional mode, and setup
over 5.29 ns at every corner. The power figures are the sign-off command's
estimate at TT on the workload run, broken down by ``make power-breakdown``
(its groups add up to the sign-off table within 0.1 %).

The memory sampler's largest resident set of any process of the run was
41,470 MB (the route stage's router). Every throughput figure of the bench
equals release 1.0's (appends 3,000, primitives 1,000, W beats 805 per
1,000 cycles, and the stream figures of ``signoff/binner.toml``'s goals).

Own checks
----------

``make layout-checks``::

    clock_insertion | PASS | 315.4 ps (func ss core_clk, 15953 sinks, 9 macro pins among them)
    clock_skew      | PASS | 64.8 ps (func ss core_clk)
    clock_slew      | PASS | 93.8 ps at gen_bank[4].u_bank.u_macro_gate.u_icg/GCLK (func ss), 20004 pins read
    utilization     | PASS | 52.92 % at the floorplan with the hold allowance, die 301.374 x 190.350 um, core aspect 1.597; final 56.6 % (report only)
    slvt_share      | PASS | 5.3 % (6685 of 127330 instances, 31856 physical cells and 9 macros left out)
    scan_shift      | PASS | 16 chains, 16237 flops, 295 to 1063 long, 120 free spare flops left out, every chain shifts
    reset_xcheck    | PASS | XCHECK PASS: no control output unknown in 600 core cycles after reset (prim_ready 1)
    correlation     | FAIL | CORRELATE FAIL 3 misses, see build/checks/correlation.log

On this run's nets the values in use give C a median error of 8.4 % and a
90th percentile of 23.6 % against 20 % (R 0.2 % and 0.7 %), and the lowest
90th percentile that per-layer values reach is over 22 % and at most 23 %.
The miss stays in ``signoff/pending``.

Macro paths
-----------

``make macro-paths`` (one corner a session on the final database and SPEF)
gave the worst setup and hold at each macro's pins. The worst setup into a
bank macro at SS is +126.4 ps (bank 5, ``wd_in[62]``; +49.5 ps in
``signoff_1_2``); the other banks have +135.5 to +194.8 ps, and the queue
macro +285.7 ps (``ce_in``). The worst hold into a macro at FF is +15.7 ps
(bank 4, ``wd_in[112]``); the banks have +15.7 to +33.0 ps and the queue
+21.4 ps. The enables of the macros' own clock gates have at least +197.8 ps
of setup at SS and +136.9 ps of hold at FF. Each bank macro is clocked 17.5
to 37.0 ps before its unit's registers at SS and 16.0 to 31.3 ps at FF, the
queue macro 26.5 and 22.4 ps (``make layout-checks``' clock report).

Hold error of the global-route estimates (review row R11-3)
-----------------------------------------------------------

``make hold-error RUN_NAME=signoff_1_3 THREADS=3`` (two sessions at once,
6 minutes) timed hold at every endpoint on the global-route database with
its estimates and on the route stage's database with OpenRCX wires, one
corner and mode a session, and joined them by endpoint name. With the
target of 18 ps, the tree stage put in 5,874 delay cells and the
global-route repair 245, which feed 339 endpoints. From its report
(``hold_error.rpt``)::

    mode func
      joined at ff 34193, constrained in one database only: 0 global route, 0 routed
      worst hold at ff: estimate +18.0, extracted +12.3
      ff all             34193   0.1 %   -10.2     1 %    -5.8     5 %    -3.5    50 %    -0.8  worst   -25.6
      ff repaired         9753   0.1 %    -6.1     1 %    -3.3     5 %    -1.6    50 %    -0.5  worst    -8.8
      target from the worst error -8.8 ps and a guard of 5 ps: 14 ps (from the 0.1 % point -6.1 ps it would be 12 ps)
    mode scan_shift
      joined at ff 5698, constrained in one database only: 0 global route, 0 routed
      worst hold at ff: estimate +18.0, extracted +12.2
      ff repaired         2135   0.1 %   -11.0     1 %    -4.4     5 %    -1.8    50 %    -0.6  worst   -11.8
      target from the worst error -11.8 ps and a guard of 5 ps: 17 ps (from the 0.1 % point -11.0 ps it would be 17 ps)
    proposed global-route hold target 17 ps (worst error -11.8 ps at ff in mode scan_shift, guard 5 ps)

No endpoint was under the post-route ECO's 5 ps margin on the extracted
wires before the ECO (worst +12.3 ps in mode func, +12.2 ps in scan shift,
at FF). The worst errors again sit on the queue's input registers fed from
``prim_data`` (-11.8, -11.7 and -11.0 ps in scan shift, against -14.7 ps in
``signoff_1_2``); in mode func the worst is a shift input of bank 4
(-8.8 ps). The rule of review row R11-3 gives 17 ps on this run, so the
18 ps target in use keeps a guard of 6.2 ps over zero for the worst
endpoint, and the shortfall that release 1.2's run showed (20 ps by the
rule) does not recur here.

Not run or not read
-------------------

``make images`` itself was not run after the run, since its stamps would
have rechecked every stage; the congestion map was drawn by its commands
directly, as above. The hold error's figures at SS and TT are in the report
but are not judged, as the rule reads FF only.
