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

The run took 48 minutes longer than ``signoff_1_2`` (3 h 43.1 min): global
route took about 31 minutes against 17 and the detailed route about 67
against 47, on a replaced machine of the same kind. Per-stage minutes from
``scripts/release_compare.py`` were not made, because that script needs
``make power-breakdown`` after the run, which did not run in this session;
nor did ``make macro-paths`` or ``make hold-error``.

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

Figures against release 1.2
---------------------------

=======================================  ==============  ==============
figure                                   signoff_1_2     signoff_1_3
=======================================  ==============  ==============
power at TT, workload (mW, estimate)     64.23           64.02
worst setup, sign-off (ps)               +31.6           +48.6
worst hold, sign-off (ps)                +8.1            +7.8
cells after the ECO                      127,545         127,330
SLVT share of instances                  5.0 %           5.3 %
utilization at the floorplan, final      52.91, 56.65 %  52.92, 56.6 %
insertion, SS (ps)                       324.2           315.4
skew, SS (ps)                            66.9            64.8
detailed router peak, route / ECO (MB)   41,765 /        41,539 /
                                         40,477          40,149
whole run (min)                          223.1           288.6
=======================================  ==============  ==============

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

Not run or not read
-------------------

``make power-breakdown``, ``make macro-paths``, ``make hold-error`` and
``scripts/release_compare.py`` were not run on this build, so power by
group, the macro paths, the hold error of the global-route estimates and
the per-stage minutes of this run are not recorded. The sign-off command's
per-corner slack items were judged by the command (slack passed) but their
values were not copied here; the per-corner figures above are the flow's own
ECO report.
