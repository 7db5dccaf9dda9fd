Tile binner integration notes
=============================

We deliver the binner as one flat hard block with nine SRAM macros inside,
a 1.6 : 1 rectangle of 301.374 x 190.350 um whose size we fixed at RTL
freeze. The GPU places two of them, one per geometry pipe. Each takes
primitives from its pipe on the west edge, writes lists to the L2 on the
east edge, and is programmed over AHB-Lite on the south edge. The ports and
registers are specified in the Tile binner interface document, and here we
cover what the chip needs around the block.

The layout figures come from release 1.3's run, ``signoff_1_3`` in the run
table (commit 2310ae5), and its final database also gave the hand-off views
described at the end. The sign-off command passed on that run, and the README
lists what our own checks still miss.

Clocks
------

==============  ==========  =========  ==================================================
clock           frequency   period     notes
==============  ==========  =========  ==================================================
core_clk        850 MHz     1.176 ns   from the GPU spine at the south-west corner
fabric_clk      425 MHz     2.352 ns   asynchronous to core_clk, south edge
scan shift      100 MHz     10 ns      both clock ports, ``scan_en`` = 1, ``test_mode`` = 1
==============  ==========  =========  ==================================================

The two clocks may have any phase and frequency relation, because we end
every path between them in a synchronizer or in data that a handshake holds
inside the block. The chip can treat them as asynchronous. We bound our own
crossings to one core period, and that bound is in the hand-off SDC.

We want the chip's tree to balance the block by its mean register latency,
like any other group of flops. So we refer every port budget in the hand-off
SDC to one register whose latency lies within 1 ps of the mean latency of
all the block's registers (macros left out, early and late arrival averaged)
at every corner (``-reference_pin`` in the SDC). The chip must therefore
deliver each clock to the block's pin earlier than to the flops that
exchange data with the block, by that mean latency. For example, at SS a
flop of the geometry pipe that drives ``prim_data`` gets ``core_clk``
270.7 ps after the block's pin does. The means, from the routed database of
run ``signoff_1_3``, and the reference registers' own latency:

=====================  ===========  ===========  ===========
clock                  SS           TT           FF
=====================  ===========  ===========  ===========
core_clk, mean         270.7 ps     218.0 ps     190.9 ps
core_clk, reference    270.7 ps     217.9 ps     191.0 ps
fabric_clk, mean       99.2 ps      78.2 ps      67.8 ps
fabric_clk, reference  99.7 ps      78.0 ps      67.0 ps
=====================  ===========  ===========  ===========

The chip sees the spread around that mean as part of each port's budget. It
is the block's insertion delay and skew, which we measure from the clock pin
to every register and macro clock pin, with the extracted parasitics and the
5 % late derate:

==============  ======  ==============  ==============  =========  ==================
clock           corner  latest arrival  earliest        skew       macro clock pins
==============  ======  ==============  ==============  =========  ==================
core_clk        SS      315.4 ps        250.6 ps        64.8 ps    250.6 to 273.4 ps
core_clk        TT      253.7 ps        198.0 ps        55.7 ps    198.0 to 217.9 ps
core_clk        FF      223.6 ps        170.2 ps        53.3 ps    170.2 to 188.7 ps
fabric_clk      SS      115.9 ps        97.9 ps         18.0 ps    none
fabric_clk      TT      91.7 ps         76.3 ps         15.4 ps    none
fabric_clk      FF      80.0 ps         65.4 ps         14.7 ps    none
==============  ======  ==============  ==============  =========  ==================

Scan shift gives the same figures. Both clocks meet the specification's
limits of 350 ps and 80 ps at every corner. The tightest is the core clock's
skew at SS, with 15.2 ps to spare. The macros are clocked ahead of the
registers on purpose, so that their inputs need less hold delay, and the
earliest core_clk arrival is a macro clock pin at every corner.

The Liberty models give the clock pins' latency without derate as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (core_clk 226.6 to
295.4 ps at SS, 179.4 to 238.3 ps at TT, 154.3 to 210.4 ps at FF;
fabric_clk 74.2 to 95.7 ps at SS, 60.9 to 78.6 ps at TT, 53.9 to 70.2 ps at
FF; rising edge). Inside the block we assume 35 ps of setup and 8 ps of hold
uncertainty on both clocks, and our constraints drive both clock pins like a
BUFx8 of the kit, as we expect of the GPU clock spine.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asserted low and may be asserted at
any time without a clock. We release them inside the block through two-flop
synchronizers. The two resets are independent, so either may be asserted
alone and no order between them is needed.

===================  ==================================  =====================================================
reset                minimum low time                    what must go with it
===================  ==================================  =====================================================
``core_rst_n``       10 ns or four cycles of the slower  the L2 side of the AXI port, asserted with it and
                     clock, whichever is longer          released no later than it
``fabric_rst_n``     10 ns or four cycles of the slower  nothing outside the block
                     clock, whichever is longer
===================  ==================================  =====================================================

The four cycles are two for the other domain's synchronizer to see the reset,
one for the command handshake to return to idle, and one of margin. With a
slow fabric clock a 10 ns core reset alone could end before the fabric side
has seen it.

The L2 side of the AXI port must be reset with ``core_rst_n``, because a core
reset drops every write that the block has outstanding, including one cut
between its AW and its W. If the L2 port kept its state for this master, the
next frame's first address would be paired with a stale W beat, and the
stale B responses would corrupt the new frame's count. The simplest
connection drives the L2 port's reset for this master from the same net as
``core_rst_n``. The geometry pipe need not share the reset, because
``prim_ready`` stays low until software starts a frame.

We drop ``prim_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` as
soon as ``core_rst_n`` falls, through the synchronizer's asynchronous clear,
so that no port accepts a transfer while the logic behind it is in reset.
Note that these outputs then have a path from ``core_rst_n`` that is not
timed to a clock, and the logic that receives them must be in reset too or
tolerate the change.

After a core reset we clear the bank memories for 256 core cycles (about
0.3 us) and refuse a START until that is done, so software waits for
STATUS.IDLE. After a fabric reset an AHB transfer at the first two fabric
edges gets ERROR, and from the fourth edge transfers are served. During scan
shift both reset pins are held at 1 by the tester, and ``test_mode`` = 1 lets
them drive the flops directly.

Ports and pins
--------------

Each budget is the part of the clock period used outside the block, as input
and output delay against the reference register. The block keeps the rest of
the period less the 35 ps of setup uncertainty (for ``prim_*``,
1,176 - 470 - 35 = 671 ps). With that much of the period spent outside, we
register every primitive and AXI port at its edge.

=====================  ==========  ================  ==========
ports                  clock       outside           inside
=====================  ==========  ================  ==========
``prim_*``             core_clk    470 ps            671 ps
``axi_*``              core_clk    590 ps            551 ps
``ahb_*``, ``irq``     fabric_clk  1,060 ps          1,257 ps
other ports            the port's  40 % of period    60 % less
                       clock                         35 ps
=====================  ==========  ================  ==========

Our constraints drive inputs like a BUFx2 of the kit and load outputs with
4 fF. We set the minimum delay outside to 0 ps for every port, so the block
meets hold for an input that changes right at the reference register's clock
edge, and for the outputs the chip must meet its receiving flop's hold. In
scan shift every port falls in the last row, which gives 4 ns of the 10 ns
period outside.

Every signal pin is a shape 24 nm wide and 84 nm deep on the outline (240 nm
deep for ``core_clk`` and ``core_rst_n``), at a pitch of 0.096 um or more.
Spans are given between pin centres, from the final layout of run
``signoff_1_3_1`` (release 1.3.1; until release 1.3 the two corner pins were
48 nm wide, at x 3.160 and 4.160 um, and the other pins stood as now):

=======  =====  =====  ======================  ===================================================
edge     layer  pins   span                    ports
=======  =====  =====  ======================  ===================================================
west     M4     130    y 92.268 to 104.652 um  ``prim_valid``, ``prim_ready``, ``prim_data``
east     M4     226    y 2.028 to 100.044 um   ``axi_*``
south    M5     125    x 3.180 to 150.636 um   ``core_clk`` and ``core_rst_n`` at x 3.180 and
                                               4.140 um, the other 123 from x 47.436 um:
                                               ``ahb_*``, ``irq``, the test ports,
                                               ``fabric_clk`` and ``fabric_rst_n``
=======  =====  =====  ======================  ===================================================

We put no pin on the north edge. Signals use M1 to M7 and the supply M8 and
M9, and the abstract blocks M1 to M8 over the whole outline, so the chip can
route over the block on M9 only, between the supply straps.

Halo
----

The block needs no placement halo for its own sake. We already keep 2.16 um
between the outline and the nearest cell, rail or strap on every side, and
only the pins reach the outline. Because the abstract blocks M1 to M8 right
up to the outline, a pin's wire can change layer only outside the block. We
therefore ask the chip to keep its standard cells 2.16 um away from the
outline in front of the three pin spans above, the same margin as our own,
so that the wires of densely packed pins (130 on the west edge in 12.4 um)
can leave the edge and change layer there. Elsewhere the chip's cells may
abut the outline.

Scan
----

Scan is full, with 16 chains that we stitch by placement. We keep the two
clocks apart: chains 0 to 14 are clocked by ``core_clk`` and chain 15 by
``fabric_clk``. During shift ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 100 MHz. The clock gates are transparent while ``scan_en`` is 1, and with
``test_mode`` at 1 the reset pins drive the flops directly, bypassing the
synchronizers, whose flops are not on a chain. In functional mode the chip
ties ``scan_en`` and ``test_mode`` to 0. Note that ``scan_out`` is 0 in the
RTL. We stitch the chains in the flow, so they exist only in the hand-off
netlists.

The kit's scan flop has only an inverted output, so a chain inverts when it
passes through an odd number of them. For example, chain 0 has 1,062 flops
and does not invert, and chain 1 has 1,063 and does. The chains of run
``signoff_1_3``:

=========  ==========  ======  ==========
chains     clock       flops   inverting
=========  ==========  ======  ==========
0          core_clk    1,062   no
1 to 4     core_clk    1,063   yes
5          core_clk    1,062   no
6 to 9     core_clk    1,063   yes
10         core_clk    1,062   no
11 to 14   core_clk    1,063   yes
15         fabric_clk  295     yes
=========  ==========  ======  ==========

The 16,237 scan flops shift through their longest chain in 1,063 cycles, or
10.6 us at 100 MHz. We stitch the chains again in every run, so take their lengths and
polarity from the views of the run that is integrated (``scan_chains.txt``
in the build folder).

Power
-----

The block has one supply pair, VDD and VSS. Our grid is M1 and M2 rails
under M8 straps over the macros and a mesh of M9 straps. The M9 straps are
the block's supply pins, and the chip connects to them. There are 18
VDD and 17 VSS straps, 1.6 um wide, running from y 2.1 to 188.2 um, in pairs
placed over each macro, each channel and the rows between them, and one
0.4 um VSS strap near the east edge, from y 104.2 to 188.0 um.

Static IR drops add up through a hierarchy, so we share the limit between
the levels. The block's share is 2.5 % of the supply per rail, measured from
its M9 pins down to the cells. Sign-off's IR check of run
``signoff_1_3``, fed over the M9 pins, gave:

======  ============  =========================================
rail    drop          worst place
======  ============  =========================================
VDD     1.50 %        10.5 mV, a clock gate driver near (105.5, 158.0) um
VSS     1.34 %        9.35 mV, a clock gate driver near (195.8, 159.3) um
======  ============  =========================================

The check ran at TT (0.7 V). Sign-off's power check of the same run gives
64.0 mW at TT on the workload run, of which 35.8 mW is in the SRAM macros
and 9.5 mW in the clock network. This power is an estimate, because it
rests on the kit's abstract SRAM model (section SRAM timing), and it
includes 26 mW that the check adds from the specification's fixed macro
figures, 3 mW for each bank macro and 2 mW for the queue macro. The drop of
the chip's grid down to the M9 straps adds to the block's, so the chip's
budget per rail must hold both.
For example, a chip that allows 2.5 % per rail from its bumps to the cells
leaves its own grid 1.00 % on VDD above this block.

SRAM timing
-----------

The kit gives the SRAM macros (fakeram_256x128 and fakeram7_64x256) a
typical timing view only. It has no slow or fast view, so our constraints
derate the typical one by 10 % at every corner. Every figure that rests on
those views is an estimate: the timing of every path into or out of a macro,
the hold at the 1,368 macro inputs, and the 35.8 mW of macro power. Because
we register every primitive and AXI port at the edge, no port's path passes
through a macro, so the port budgets and the Liberty models' port arcs do
not rest on those views.

Throughput and latency
----------------------

The bench measures these figures on the RTL in the sign-off run
(``signoff_1_3``, bench check), over a window after the pipeline fills and
before the flush, with the AXI slave ready every cycle:

=====================================================  ============  ==========
figure                                                 required      measured
=====================================================  ============  ==========
appends per 1,000 core cycles, workload: 420 corner    at least      3,000
triangles of 4 to 10 px, four at each inner tile       3,000
corner of a 16 x 8 tile region in strip order,
sent 5 times
primitives per 1,000 core cycles, workload             at least      1,000
                                                       1,000
W beats per 1,000 core cycles, workload                at least 750  805
appends per 1,000 cycles, 64 px sprite stack: a        at least      3,284
64 x 64 px quad (two triangles) at (330, 330) px on    3,000
3 x 3 tiles, sent 500 times
appends per 1,000 cycles, 5 x 3 tile sprite stack: a   at least      3,550
152 x 88 px quad at (4, 4) px on 5 x 3 tiles, sent     3,000
500 times
appends per 1,000 cycles, quad mesh: 14 x 8 quads of   at least      3,464
64 px from (16, 16) px, row by row, two triangles      3,000
each, the mesh sent 4 times
appends per 1,000 cycles, full-screen triangle: one    reported      2,356
triangle over the whole coordinate range and a
1920 x 1080 px quad at the origin, sent twice
appends per 1,000 cycles, long slivers: a 3 px wide    reported      1,933
triangle from (100, 100) to (612, 612) px, sent 64
times
cycles from acceptance to ``axi_awvalid`` and          reported      15
``axi_wvalid`` of the first beat
=====================================================  ============  ==========

From acceptance of a primitive to the first write of its bin word takes 11
core cycles against the limit of 15 (bench run ``test=frames``). The flush
path to the AXI valids adds 4. The write channel then carries 0.80 beats a
cycle, and 128 outstanding writes cover a B response up to 157 core cycles
after its AW handshake at that rate, because a write holds its slot from the
edge that loads the AW output register, one before its AW handshake, until two
edges after its B handshake. A longer response time lowers the rate.

Hand-off views
--------------

``make handoff`` builds every view from the final database into
``build/handoff/``, and ``make handoff-check`` reads them back. None of them
is kept in the repository.

===========================  ==========================================  ==========================================
view                         how it is produced                          how it is read back
===========================  ==========================================  ==========================================
``binner.gds``               the final DEF streamed by KLayout with the  KLayout: one top cell, nothing beyond the
                             kit's layer map and cell layouts; the       outline, M1 to M9 and V1 to V8 of the map
                             fakeram cells stay empty                    present, a label for every pin on its
                                                                         layer at its place
``binner.lef``               OpenROAD's abstract, with the obstructions  every pin of the layout on its layer and
                             replaced by M1 to M8 over the whole         at its place, M1 to M7 blocked over the
                             outline                                     outline, every M9 strap a supply pin, no
                                                                         M9 obstruction
``binner.v``                 the netlist without fill and tap cells      ports, and the instance count against
                                                                         the layout
``binner_physical.v``        the netlist with fill and tap cells and     the instance count against the layout
                             the supply connections
``binner_ss.lib``,           ``write_timing_model``, one corner a        every port has its arcs against its
``binner_tt.lib``,           session, from the stand-alone functional    clock, both clock pins their latency,
``binner_ff.lib``            SDC without ``set_driving_cell``; supply    supplies are pg_pins; OpenSTA reads all
                             pins, voltage map and the outline's area    three; port figures against the block
                             added                                       (below)
``binner_ss.spef``, ``_tt``  the extraction that sign-off makes too      ports and net count against the layout;
``_ff``                      (one set of rules, so one file content)     read with the netlist in OpenSTA
``binner_func.sdc``,         ``write_sdc`` with all three corners and    nothing sourced and no variable; clocks,
``binner_scan_shift.sdc``    the extracted parasitics loaded, so that    case analysis and every port's delay;
                             the reference registers are those of the    read with the netlist in OpenSTA
                             routed tree; times in ps
===========================  ==========================================  ==========================================

``make handoff-check`` passed on the views of release 1.3's run
(``signoff_1_3``), with all 16 of its checks. Read with the hand-off
netlist and SPEF in OpenSTA, the functional SDC links and gives the block's
own timing. In release 1.0 the check was also seen to fail on the views as
an earlier run first built them (LEF obstructions, netlist with SLVT fill cells, a Liberty
syntax error in every model, no scan shift SDC), and on a damaged copy of
the views (a pin and the M7 obstruction taken out of the LEF, the TT model
deleted, a ``source`` line added to the functional SDC), where it failed on
exactly those three views. For the chip's own sign-off we
recommend flat timing with the netlist, SPEF and SDC, and the Liberty models
for planning and for the chip's tree. In sign-off of run ``signoff_1_3`` the
block's own worst slacks are +48.6 ps of setup at SS and +7.8 ps of hold at
FF, so a flat chip run whose conditions inside the block (clock driver, OCV,
parasitics) differ from ours by more than that misses inside the block.

A Liberty model's port figures are written with the port delays, loads,
derates and clock uncertainty of its SDC set aside. ``make handoff-check`` compares them with the
routed block's own timing under the same conditions (input delay 0, no
driver, no derate, no uncertainty), on nine ports at every corner: the setup
and hold arcs of ``prim_valid``, ``prim_data[0]``, ``prim_data[127]``,
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``ahb_sel``,
``ahb_addr[0]`` and ``ahb_wdata[31]``. The tolerance is 2 ps, and all 54
figures of run ``signoff_1_3``'s views agreed exactly at the 0.1 ps that the
comparison prints.

The models do not carry the block's 5 % OCV. Under sign-off's conditions
(5 % OCV and a BUFx2 driving each input) the same paths need up to 43.9 ps
more setup (``prim_valid`` at SS) and up to 18.8 ps more hold
(``axi_bvalid`` at SS), so a chip that times the block by its models keeps
that much margin on these ports. The reset pins' setup arcs come from the
block's ``set_max_delay`` bounds, less the clock latency, and are no timing
requirement, because both resets are asynchronous.

We use the SS corner (0.63 V, 100 C) for setup, FF for setup and hold, and
TT (0.7 V) for power and IR drop.
