Tile binner specification
=========================

The tile binner takes screen-space triangles from one geometry pipe and sorts
them into per-tile lists in GPU memory. A tile is 32 x 32 pixels. Every
primitive that overlaps a tile has its 32-bit list entry appended to that
tile's list, and the lists are chains of 64-byte blocks written to the L2 over
a 128-bit AXI4 write port. Software sets up a frame, starts it, and asks for
the final flush over AHB-Lite. The block runs at 850 MHz (1.176 ns) in ASAP7.

This document is the plan of record. It fixes the function, the memory
format, the pipeline and its timing budget, resets, clocking, scan and the
floorplan. Ports and registers are tabled in the binner interface document,
and the design review record is kept beside it.

Geometry
--------

Coordinates are signed 16-bit fixed point with 4 fraction bits, so a vertex
lies in [-2048, 2048) pixels and one unit is 1/16 pixel. A primitive word
(``prim_data``) holds v0.x, v0.y, v1.x, v1.y, v2.x and v2.y in bits 95:0,
each 16 bits with v0.x lowest, and the list entry in bits 127:96.

The grid is ``W`` tiles wide and ``H`` tiles high, each from 1 to 64. A grid
is legal when ceil(H / 2) x ceil(W / 4) is at most 256. A 1920 x 1080 target
(60 x 34 tiles) and 2048 x 1024 (64 x 32) are both legal.

Edge functions
~~~~~~~~~~~~~~

For the edge from vertex i to vertex j (edges 0-1, 1-2, 2-0) the block uses

    A = yi - yj,  B = xj - xi,  C = xi yj - xj yi,  E(x, y) = A x + B y + C

in 1/16-pixel units. A is 17 bits signed, C is 33 bits signed, and E at any
tile corner fits in 36 bits signed. The doubled area is
D = (x1 - x0)(y2 - y0) - (x2 - x0)(y1 - y0). A primitive with D = 0 is culled.
When D < 0 all three edges are negated (A, B and C). We do that so the
inside of the triangle is where every E is zero or positive, whichever way
its vertices wind.

Tile coverage
~~~~~~~~~~~~~

The tile range is the bounding box of the three vertices, in tiles
(floor(x / 512) for x in 1/16-pixel units, likewise y), clamped to the grid.
A primitive whose bounding box misses the grid entirely is culled.

A tile (tx, ty) in the tile range is *touched* when no edge rejects it. An
edge rejects a tile when E is negative at the tile's reject corner, which is
the corner of the closed square [512 tx, 512 (tx + 1)] x [512 ty, 512 (ty + 1)]
where E is largest: x = 512 (tx + 1) when A > 0 and 512 tx otherwise, and
y = 512 (ty + 1) when B > 0 and 512 ty otherwise.

For tiles inside the tile range this test is exact, and we rely on that.
A closed triangle and a closed tile that share no point are separated by one
of the triangle's edges, because the bounding box already rules out a
separating axis along x or y. The same argument holds for any rectangle of
tiles inside the tile range, and we use it in the setup stage to find the
clipped range below.

Example: the triangle (0, 0), (100, 0), (0, 100) in pixels touches tiles
(0, 0) to (3, 0), (0, 1) to (2, 1), (0, 2), (1, 2) and (0, 3), ten in all;
tile (3, 3) is rejected by the long edge.

Clipped tile range
~~~~~~~~~~~~~~~~~~

A large triangle that is mostly off screen can touch a single tile inside a
large clamped box, and we don't want the walker to step over the whole box
for it. The setup stage therefore shrinks the clamped box to the tile range
of the triangle clipped to it: the lowest and highest touched row and the
lowest and highest touched column. A rectangle of whole rows or
columns inside the clamped box is empty exactly when one edge is negative at
its reject corner. Along one axis that edge value changes linearly, so each
edge gives its own bound by a six-step division (how many rows or columns it
rejects from each side), and the clipped bound is the tightest over the three
edges. A primitive whose clamped box holds no touched tile is culled. The
walker only visits groups inside the clipped range.

Example: on the 60 x 34 grid the triangle (-2048, -978), (977, 2047),
(-2048, 2047) pixels has the clamped box tx 0 to 30, ty 0 to 33 but touches
only tile (0, 33). The clipped range is that one tile, so the primitive takes
one group and one cycle in the walker.

Bins and banks
--------------

Each tile is a bin. Bins live in eight tail-state banks of 256 words each.
For tile (tx, ty):

- bank = {ty[0], (tx[1:0] + 2 ty[1]) mod 4}, a 3-bit number (ty[0] is bit 2)
- entry = (ty >> 1) x ceil(W / 4) + (tx >> 2), from 0 to 255
- bin number b = 8 x entry + bank, from 0 to 2047

We spread the tiles this way because any 4 x 2 or 2 x 4 window of tiles,
at any position, then lands on eight different banks, so the eight hits of
one group never collide.

The bin number b is the one number that software uses to find a list: the
head block of bin b is block b of the pool, and the header of bin b is
32-bit word b of the header table. The pool always reserves blocks 0 to 2047
as head blocks, whatever the grid. We don't size that to the grid because b
is not dense. On a 61-wide grid, for example, b runs up to 2,046 with gaps.

Memory format
-------------

Pool and blocks
~~~~~~~~~~~~~~~

The pool starts at ``POOL_BASE`` (64-byte aligned) and holds ``POOL_BLOCKS``
blocks of 64 bytes. Block n is at POOL_BASE + 64 n. Blocks 0 to 2047 are the
bins' head blocks; blocks from 2048 up are handed out by the bump allocator in
the order they are needed.

A block holds four 16-byte beats. Beat k of block n is at
POOL_BASE + 64 n + 16 k, and 32-bit word w of a beat is at byte 4 w. A block
holds fifteen list entries and one link word:

=======  =================================  ============================
beat     words 0 to 3                       written when
=======  =================================  ============================
0 to 2   four entries, oldest in word 0     the fourth entry arrives
3        three entries, then the link word  the third entry arrives
=======  =================================  ============================

The link word is the block number of the next block of the same list, zero
extended to 32 bits. Entries of one bin appear in the order in which their
primitives were accepted. A list is read by starting at its head block and
following links until the tail position given by the header.

Bin word
~~~~~~~~

The bank word of a bin (128 bits) holds its staged entries and tail state.

===========  =======  ==================================================
bits         field    meaning
===========  =======  ==================================================
31:0         entry0   first staged entry
63:32        entry1   second staged entry
95:64        entry2   third staged entry
119:96       block    tail block number
121:120      fill     staged entries, 0 to 3 (0 to 2 in beat 3)
123:122      beat     beat of the tail block that the stage will fill
124          started  the bin has received an entry this frame
127:125      zero
===========  =======  ==================================================

A cleared word is all zeros. The first append to a bin that is not started
takes block b, beat 0, fill 0 as its tail position; no allocation and no
write to memory is needed for it.

Append rules, for an append of entry e to a bin with fill f in beat k:

- k < 3 and f < 3: stage e in entry f, fill becomes f + 1.
- k < 3 and f = 3: write beat k as {e, entry2, entry1, entry0} (e in word 3)
  with all strobes, then fill 0 and beat k + 1.
- k = 3 and f < 2: stage e, fill becomes f + 1.
- k = 3 and f = 2: write beat 3 as {link, e, entry1, entry0}, where link is
  the bank's spare block, which then becomes the tail block at beat 0, fill 0.

When the last rule finds no spare block and the allocator is exhausted, the
append is dropped and counted, and the bin stays as it was. When the spare
block is only late (the allocator is not exhausted), the bank waits for it.

Headers
~~~~~~~

The header table starts at ``HDR_BASE`` (64-byte aligned) and holds 2,048
32-bit headers, 8 KiB in all. Header b is at HDR_BASE + 4 b.

=======  =======  ===============================================
bits     field    meaning
=======  =======  ===============================================
23:0     block    tail block number
25:24    beat     tail beat
27:26    fill     entries staged in the tail beat when flushed
30:28    zero
31       started  the list is not empty
=======  =======  ===============================================

The header of a bin with no entry this frame is zero. For a bin with n
entries (none dropped), the tail is list block floor(n / 15); with
r = n mod 15, beat = min(r / 4, 3) and fill = r - 4 beat.

Example: a bin with 17 entries has its head block full (fifteen entries and
the link), and its second block holds entries 16 and 17 in beat 0, written
with strobes 0x00ff by the flush walk. Its header is 0x80000000 | (2 << 26) |
block, where block is the second block's number.

Frame sequence
--------------

Core reset is followed by the clear walk, which writes zero to every word of
all eight banks (256 cycles). The core is then idle. Software writes the
grid, pool and header registers and then START.

On START the core copies the set-up registers into its own flops, invalidates
the bank tail registers, empties the eight spare-block registers, sets the
bump pointer to 2048 and refills the spares, one a cycle, until every spare
holds a block or the allocator is exhausted. It then raises ``prim_ready``. No primitive is accepted from reset until the first START, nor
between a frame's flush and the next START.

While the frame runs, primitives are binned and full beats are written.

On FLUSH the core stops accepting primitives and drains the pipeline. The
flush walk then reads entry e of all eight banks together, for e from 0 to
255. Each step writes two header beats (headers 8e to 8e + 3 and 8e + 4 to
8e + 7), writes the partial beat of each started bin with fill > 0 with the
strobes of its staged words, and writes the bank words back cleared. The
tail registers are invalidated before the walk. Once every write has its
response, the frame is done: the status shows done and the interrupt is
raised if enabled.

Commands
~~~~~~~~

Every command is acknowledged when it reaches the core. START is carried out
only when the core is idle and the grid is legal. FLUSH is carried out while a
frame runs, once its refill has ended. A FLUSH cannot reach the core during
the refill (binner interface, section Commands), and the core would refuse
it there. Any other command is refused. It is
acknowledged, does nothing, and sets the refused bit in the interrupt status
at the fabric edge at which the command's busy flag falls.
We refuse rather than hold it, so a START written during a frame never blocks
the FLUSH behind it.

Software may not change the set-up registers while a command is crossing.
Writes to them, and to the command register, are answered with an ERROR
response while a command is in flight. We copy the set-up registers at
START so that software can prepare the next frame while the current one runs.
The core uses only its own copy during a frame, so the new values never move
the current one.

Pool exhaustion
~~~~~~~~~~~~~~~

The allocator is exhausted when its bump pointer is at or above
``POOL_BLOCKS``, which software must set to at least 2048, the head blocks. A
bin that then needs a new block and finds no spare in its bank drops its
appends, and the frame counts them. We drop rather than stall, so nothing
stalls and the other bins carry on. Every list is then a prefix of the list
that an unlimited pool would give.

The overflow flag (STATUS.OVERFLOW) is set by the first dropped append, not
by the allocator's exhaustion, and it holds until the next START or a core
reset. The two differ because the START refill can use up a small pool by
itself. A frame whose bins then never need a block beyond their banks'
spares is exhausted from its first cycle but drops nothing, and it ends with
the flag clear. The flag reaches the registers in the status snapshot, and
the binner interface document (section Pool exhaustion) bounds the time from
the drop until software reads it.

Data path
---------

The pipeline is fully registered at each unit boundary. Cycle numbers below
count core clock edges from the edge that accepts a primitive (cycle 0).

=================  ====================  ====================================  ======
unit               modules               job                                   cycles
=================  ====================  ====================================  ======
input queue        prim_queue,           input register at the west edge,      2
                   sram_queue            128 primitives in a 64 x 256 macro,
                                         bypass when empty
setup              prim_setup            bounding box, edges, cull, clipped    6
                                         tile range, group shape
tile walker        tile_walker           one group of testers a cycle,         1
                                         skipping rejected groups
coverage testers   tile_tester x 8       three edge tests per tile             1
rotation crossbar  hit_crossbar          bank and entry of each hit            1
bank slices        bank_slice x 8,       hit FIFO, read, merge and write       3
                   sram_bank
flush network      flush_arbiter         per-bank flush FIFO, pair merge,      --
                                         east merge with the header beats
AXI write master   axi_writer            address, AW and W queues, B count     --
allocator          block_allocator       bump pointer, spares, header beats    --
frame control      frame_ctrl            clear, refill, run, drain, walk       --
registers          ahb_regs,             AHB-Lite registers, command and       --
                   cdc_handshake         status crossings
=================  ====================  ====================================  ======

The budget allows a primitive's first bin-word write at cycle 14 with no
contention, against the limit of 15. The RTL does better than the budget.
The queue hands a primitive to setup one edge after acceptance, the first hit
reaches its bank FIFO eight edges later, and the bank writes a word that is
already held at cycle 11.

The flush path adds exactly four cycles from the cycle in which a bank
writes a full beat to ``axi_awvalid`` and ``axi_wvalid`` at the ports, with
empty FIFOs and a ready port: the bank's flush FIFO, the pair register, the
east register and the writer's output register. We check the latency limit
at the ports in the testbench, against 15 + 4 cycles, because the bank writes
are not visible outside the block.

Input queue
~~~~~~~~~~~

``prim_valid`` and ``prim_data`` go straight into the input register, and
``prim_ready`` comes from a flop. We register both directions right at the
port because the 470 ps outside the block then leaves the whole cycle inside
it. The queue holds 128 primitives, two per 256-bit word.
The macro port alternates write and read cycles, so one primitive a cycle
goes in and one comes out. A lone primitive waits in the staging register and
never for a partner, and an empty queue is bypassed.

Setup
~~~~~

Six stages:

1. bounding box, clamp, off-grid cull, and the vertices relative to the box's
   low corner
2. the two 17 x 17 products of each C on those relative coordinates, and the
   slope-by-span products for the range search
3. area sign, zero-area cull, orientation, and each edge's value at the box's
   reject corner and at the far tile
4. empty-box cull and the first three quotient bits of each bound
5. the last three quotient bits
6. the clipped range, the edge values at its low corner and the group shape

Edge values are carried in tile units as floor(E / 512). We carry them that
way because the sign at every tile corner stays exact in 26 bits. The group is
4 wide and 2 high, or 2 wide and 4 high, whichever needs fewer steps over the
clipped range, 4 x 2 on a tie.

Tile walker and testers
~~~~~~~~~~~~~~~~~~~~~~~

Groups are anchored at the clipped range's low corner and step across it in
rows of groups. The walker evaluates the three edges at the reject corners of
the next candidate groups and skips a group that one edge rejects whole, so
the testers get an overlapped group every cycle. Each tester tests one tile of
the group and reports a hit when the tile is inside the clipped range and no
edge rejects it. We can test the tiles in any order, because no state passes
from tile to tile.

Bank slice
~~~~~~~~~~

Each bank has an eight-entry hit FIFO, four write-through tail registers and
one 256 x 128 macro. A hit whose bin matches a tail register merges with it
and is written in the same cycle. Any other bin is read in one cycle and
merged and written in the next, and then replaces the least recently used
tail register. The compare against the four registers, the entry select and
the fill increment of one hit use the merge result of the hit before, which
is the one-cycle same-bin loop. A bank therefore takes a hit every cycle for
a bin it holds and every second cycle otherwise, except where held bins need
a new block. The bank's single spare register is refilled at the edge after
the one that takes it, so the bank links a new block at most every second
cycle, and k held bins that need a new block in consecutive hits cost k - 1
cycles. That still exceeds what the block needs, which is the last-written
bin every cycle and a new bin every second cycle.

We keep four tail registers so that one primitive can put up to four bins in
the same bank without a read. Single-tile primitives on two, three or four
bins of bank 0 in turn, one offered every cycle with the write port always
ready, run at 0.967, 0.957 and 0.950 hits a cycle, because the bins fill
together and need their new blocks in consecutive hits. One bin alone runs
at 1.000, and so do the same three bins when their needs for a new block
fall apart. A stack of 5 x 3 tile sprites puts three bins in bank 0 and runs
at 3,550 appends per 1,000 cycles, which is 0.71 hits a cycle in bank 0.

Full beats go into the bank's two-entry flush FIFO; a full FIFO stalls the
bank.

The macro is clocked only in the cycles that access it (``macro_ce``): a walk
read or clear, a read for the head hit (``read_issue``) and a merged write
(``store``). A read result is used only in the cycle right after the read.
The merge and the victim load take it while ``reading_q`` is set, and the
flush beat and the header take it in the walk's clear cycle, while
``flush_pending_q`` is set. On an edge with ``ce_in`` low the kit's macro
model drives ``rd_out`` unknown, and with the gate closed the output holds
its last word instead. Neither value is used, so the testbench sees no
difference. Every term of ``macro_ce`` is also a term of the slice's gate
enable or implies one (``read_issue`` and ``store`` need a head hit), so the
macro never gets an edge that it did not get before, and it loses only the
edges with ``ce_in`` low.

Flush network and AXI writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank pairs (0, 1), (2, 3), (4, 5) and (6, 7) merge round-robin in their
channel, and the four pair outputs and the header beats merge round-robin at
the east end. The writer adds the base address and issues AW and W from
separate queues, so W may go before AW. Every write is a single 16-byte beat
(``awlen`` 0, ``awsize`` 4, INCR). ``awid`` is the bank number for pool beats
and 8 for header beats. Cache, protection and QoS come from a register. Up to
128 writes may wait for their response; B responses are always accepted, and
any response other than OKAY is counted.

Allocator
~~~~~~~~~

The bump pointer starts at 2048 on START and refills one empty spare register
a cycle, lowest bank first. The allocator also forms the header beats during
the flush walk.

Throughput
----------

We size the block for three appends a cycle, which the workload, the sprite
stacks and the quad mesh meet. Across eight banks that is 0.375 a bank on
average, under the 0.5 that a bank takes when every hit is a new bin, but
random placement brings bursts larger than the hit FIFOs absorb, and the
walker stops whenever one bank's FIFO holds more than four hits, to leave room
for the hits in flight. Triangles of exactly three tiles at uniformly random
places on a 60 x 34 grid, offered every cycle with the write port ready and
responses after 20 to 60 cycles, run at 940 to 975 primitives (2,820 to 2,925
appends) per 1,000 cycles, depending on the placement, and 960 on average.
Random triangles of one to three tiles meet 1,000 primitives.

Three appends a cycle are 96 payload bits, three quarters of the W channel.
With the link word a block carries 15 entries in 16 words, so the channel
carries 0.80 beats a cycle. A write holds one of the 128 outstanding slots
from the edge that loads the AW output register, one before its AW handshake,
until two edges after its B handshake. At 0.80 beats a cycle the 128 slots
therefore cover a B response up to 157 core cycles after the AW handshake.
Header beats come only in the flush walk.

The group count of a primitive is set by its clipped range, so a primitive
whose clipped range fits one group (4 x 2 or 2 x 4) takes one walker cycle.
This is how we keep small primitives at one walker cycle each. Every primitive that touches three
bins or fewer fits one group, except one whose three tiles sit on a diagonal
of a 3 x 3 range.

Clocks and resets
-----------------

========================  ========  =========================================
clock                     period    use
========================  ========  =========================================
core_clk                  1.176 ns  everything but the registers
fabric_clk                2.352 ns  AHB-Lite registers, asynchronous to core
both, scan shift          10 ns     ``scan_en`` = 1, ``test_mode`` = 1
========================  ========  =========================================

Each domain has a reset synchronizer that asserts at once and releases after
two edges of its clock. Every other flop has a synchronous reset. We use
synchronous resets because the kit has no scan flop with an asynchronous one.
``prim_ready``, the AXI valid and ready outputs and the AHB response are gated
by the synchronizer output, so no port accepts a transfer while the logic
behind it is in reset. In test mode the synchronizers pass the reset pin
through.

Each reset is at least 10 ns long and at least four cycles of the slower clock,
whichever is longer: two cycles for the other domain's synchronizer to see it,
one for the handshake to return to idle, and one of margin. The fabric side
sees a core reset only through its two-flop synchronizer, so with a slow
fabric clock a 10 ns core reset alone could end before it is seen. Core reset also restarts the clear walk, which then
takes 256 cycles.

What each reset does alone:

- Core reset clears the whole core: pipeline, banks' tail registers, spares,
  the frame and every outstanding AXI write. The L2's side of the AXI port
  must be reset with ``core_rst_n``, because a write cut between its AW and
  its W cannot be recovered. The fabric side sees the core reset through its
  synchronizer and returns the command handshake to idle. A command written
  while the core is in reset gets an ERROR response.
- Fabric reset clears the registers and the interrupt, but not the set-up
  registers, which have no reset. A START that the core has already seen is
  carried out with the values software wrote; one it has not seen is lost.
  The frame in the core goes on. A transfer whose address phase fell in the
  fabric reset gets an ERROR response.

Commands cross to the core by a four-phase handshake whose data (the command
and the set-up registers) is held while the request is up. The source's done
event, and with it REFUSED, comes in the fabric cycle in which the fall of the
acknowledge has crossed back, and COMMAND_BUSY is held through that cycle, so
that both change at the same edge. Status returns by
a snapshot handshake that runs all the time. Each side also sees the other
side's reset, so a reset of either domain alone returns both to idle without
a spurious command.

Clock gates are ``clock_gate`` wrappers on the kit's ICG cell, one per
register group with a common enable: the setup stages, the walker, the
testers, each bank slice, each bank macro, the queue macro, each flush FIFO
slot, the pair and east beat registers and the allocator's header beats.
Each enable is ORed with its domain's synchronized reset, so a reset reaches
a stalled group, and the test enable is ``scan_en``.

Every macro has a gate of its own that opens only in the cycles in which the
macro is accessed, and that takes the unit's ungated clock. The queue macro
had one from the start, and release 1.1 gives one to each bank macro, so both
kinds of macro are now alike:

===========  =====================  =========================================
macro        gate                   enable
===========  =====================  =========================================
bank macro   ``u_macro_gate`` in    ``rst || macro_ce``, where ``macro_ce`` is
             ``bank_slice``         ``walk_read || walk_clear || read_issue
                                    || store``
queue macro  ``u_macro_gate`` in    ``macro_ce || rst``, where ``macro_ce`` is
             ``prim_queue``         a queue write or read
===========  =====================  =========================================

We gate each bank macro on its own access because the macro charges 1.345 pJ
on every clock edge whatever ``ce_in`` is, and the slice clock also runs in
cycles that only load a hit into an empty FIFO or wait on a flush. The
saving rests on the abstract SRAM model, so it is an estimate, and its
figure is in the run record of the power breakdown of release 1.0.

The gate takes ``macro_ce`` for the same edge at which ``ce_in`` samples it,
with no register in between, so a read still happens in the cycle of
``read_issue`` and a write in the cycle of ``store``. The ICG latches its
enable while its clock is low, so ``macro_ce`` must meet the ICG's setup at
the gate's own clock pin. That pin sits ahead of the slice's leaf buffers
(section Clock tree), so it sees the edge before the slice's flops do and one
ICG delay before the macro does. The enable path therefore has less of the
cycle than the same signal into ``ce_in``. The path runs through the tail
compare, the fill, ``spare_valid`` and ``beat_ready`` into ``store``, and it
is timed as the ICG's setup check at every corner.

Scan
----

Scan is full. The flow swaps every flop but those of the reset synchronizers
for a scan flop and stitches 16 chains by placement: 15 in the core domain
and one in the fabric domain, never mixing clocks and never ending a chain on
a synchronizer's first stage. The scan ports stand in the RTL with the
outputs tied low until the chains are stitched.

Once the clock tree stands, we stitch the chains again in the order of their
clock leaves. The placement's curve is cut into windows of 64 flops, about
two of the tree's sink clusters, and within a window the flops of one leaf
net follow each other. A shift path from Q to SI is short, so its hold slack
is mostly the skew between its two flops, and on one leaf that skew is nil.
In release 1.0, 9,827 of the 10,981 delay cells repaired such paths. On a
trial tree built on that release's placement, the windows put 13,312 of the
16,234 shift paths on one leaf (8,570 before) and leave 930 under 10 ps of
hold slack on estimates (3,169 before), with the chains' wire at 42.5 mm
(30.1 mm before) and no more hops over 50 um than before (18). We keep the
windows because ordering whole leaves one after the other, as the first
trial of release 1.1 did, doubled the chains' wire and left 234 hops over
50 um, and the post-route ECO then had to buffer many of them.

Floorplan
---------

The outline is a 1.6 : 1 rectangle at 53 % utilization, sized from the
scan-swapped netlist with an allowance for hold buffers, and fixed at RTL
freeze. Utilization counts standard cells, tap cells and macros against the
core area. The frozen netlist gives this outline:

=====================================  ===============  =====================
item                                   value            basis
=====================================  ===============  =====================
standard cells after the scan swap     15,828.5 um2     16,234 scan flops
hold allowance                         664.0 um2        five HB1 cells on each
                                                        of 1,368 macro inputs
                                                        and 0.28 a flop
macros                                 12,791.9 um2     eight banks, one queue
core area needed                       55,253.6 um2     29,284.4 um2 / 0.53
core                                   297.054 x        height sqrt(area / 1.6)
                                       186.030 um       up to whole rows, width
                                                        up to whole sites
core area                              55,261.0 um2     aspect 1.597
die                                    301.374 x        2.16 um on every side
                                       190.350 um       for the pins
die area                               57,366.5 um2
=====================================  ===============  =====================

The figures come from the floorplan stage's log (``outline:`` lines) on the
netlist synthesized at RTL freeze.

The outline stays fixed when the netlist changes after the freeze. Release
1.1's netlist has 13.1 um2 less standard-cell area after the scan swap, and
sized afresh it would have made the die 0.162 um narrower, which the first
release 1.1 run did and the sign-off goals caught. We therefore take the
frozen core in the floorplan and only measure how full the new netlist makes
it: 52.97 % for release 1.1. We allow a later netlist to fill the frozen
core to between 52.5 and 53.0 %: never over the target, and no more than
half a point under it before the outline should be sized again at a new
freeze.

- The eight tail banks stand along the north edge in four mirrored pairs.
  Each pair faces its pin edges into one channel of about 22 um that holds
  both bank slices. We flip the macros so that their clock pins are at the
  channel's south end, nearest the clock trunk.
- The queue macro stands on the west edge in the south band, pins facing
  east, with a placement keep-out about 12 um deep in front of them. We
  need the keep-out because its 512 data pins use every M4 track of its
  46.8 um edge.
- The south band runs west to east: input registers and queue, setup, walker,
  testers and crossbar under the middle of the bank row, then the flush
  merge, allocator and AXI master at the east edge. The registers and
  synchronizers sit near the south edge west of centre.
- Pins: ``prim_*`` on the west edge, ``axi_*`` on the east edge, ``ahb_*``,
  ``irq``, the fabric clock and reset and the test ports on the south edge,
  ``core_clk`` and ``core_rst_n`` at the south-west corner.
- Signals route on M2 to M7. The supply uses M1 and M2 rails, M9 straps
  placed by query over each macro, each channel and the rows behind each
  pair, and M8 straps over the macros only. We keep M8 off the rows because
  it runs parallel to the rails, so an M8 strap there would cut the other
  net's vias to M9.
- We add one VDD M9 strap just inside the rows east of the queue's pin
  keep-out. The channel strap above the queue stands over the keep-out,
  where the rows are cut, so those rails were fed from one side over 11 um,
  and both release runs had their worst VDD drop at their west end (2.08 %
  in ``signoff_1_0b``, 2.59 % over the 2.5 % limit in ``signoff_1_1``).
  The strap starts 1.1 um inside the rows, and above the south band it
  stands over the next bank's halo and the bank, clear of the channel's
  rows, so that it puts no via stack in front of that bank's pins. With it
  the worst VDD drop of run ``signoff_1_1b`` was 1.31 % (VSS 1.44 %), and
  the same in release 1.1's run ``signoff_1_1c``.

Spare cells
~~~~~~~~~~~

From release 1.2 the base carries spare cells, so that a fix found after the
masks are made can be a metal-only change. We place them in groups after
global placement, by query (``flow/binner/spares.tcl``):

- a grid of 25 um over the rows of the south band, offset by half a pitch
  from the core's corner, leaving out every point whose group would touch a
  macro halo or the queue's keep-out (44 groups),
- groups 25 um apart up the middle of each of the four bank channels (12),
- four groups two by two at the median place of the fabric clock's flops,
  where the AHB registers are and where register fixes land.

That gives 60 groups. Each holds four NAND2x1, two NOR2x1, two INVx2, one
AOI22x1, one OAI22x1, one XOR2x1, one BUFx4 and two scan flops of the
design's own type (SDFHx1), all LVT, and two tie-low cells: one for every
gate input and one for the flops' CLK, D, SI and SE. Outputs stay open. The
gates are dont_touch, so that repair leaves them alone. The flops are not,
because a dont_touch flop stops the tree builder, and they join no scan chain
and no clock until a change uses them. The 960 cells take 121.6 um2, 0.7 %
of the standard-cell area, and they are a class of their own in the cell
counts and the utilization report. The floorplan check holds their mix,
their dont_touch, their distance from every halo and keep-out, and at least
four groups within 20 um of a fabric flop.

The revision byte of ID comes from tie cells behind the ``tie_value``
wrapper. Each bit has a tie-high and a tie-low cell, dont_touch and side by
side, and its load sits on the one that gives its value (0x01 in release
1.2), so that a metal change moves the load to the other.

Clock tree
~~~~~~~~~~

The core tree's root is at the south-west corner. A trunk of SLVT BUFx16f
repeaters, at most 130 um apart and the last one at the trunk's end, runs
along the south band and drives a tap at the foot of each bank channel. We
planned it to take 150 ps of the 350 ps insertion budget at SS. Its nets have
a double-spacing rule at the minimum width. We widen the spacing rather than
the wire because the deck forbids even multiples of the minimum width and
wants every via exactly as wide as its wire. The global router keeps these
nets and every other non-leaf clock net on M6 and M7. Every clock gate with
more than 160 registers is cloned so that each copy clocks one compact
group, and each gate hangs on its nearest tap. Each tap drives hand-placed
BUFx24 drivers, one at the centre of every six gates and one for the tap's
ungated registers, and the tree builder only builds the trees below the
gates and those drivers, with no dummy loads. A branch that ends early gets
BUFx8 delay pads in front of its gate or driver, one for every 21 ps short
of the latest branch at SS. The gates and tree buffers below the taps are
SLVT. The farthest leaf, at the top of the east channel, is about 380 um
from the root.

We build the trees from BUFx12f, on every level and in the sink clusters. In
release 1.0 they were BUFx24, and their 1,700 buffers drew 13.9 mW at TT, the
largest share of the block's cell power. A BUFx12f switches about half the
internal energy of a BUFx24, and on release 1.0's placement the smaller tree
balanced its branches to 324.9 ps at SS on estimates, against 338.8 ps. The
pads are BUFx8 for the same reason: its weak first stage gives it about the
delay of a BUFx24 into a small load, for a third of the energy.

Every macro clock pin is a sink of its own behind its macro gate. A bank
macro's gate takes the slice's ungated clock from the tap's gate driver,
ahead of the slice's leaf buffers, and drives the macro's clock pin alone, so
the tree builder builds nothing below it. We feed it there because a gate
fed from the slice's leaf would put the macro pin one gate delay (about 20 to
35 ps at SS) behind the flops, which costs hold buffers on every macro
input, and would split the leaf net that the flops share. A macro gate's
branch is padded only up to its stated arrival, not to the latest branch.

Every macro input needs 50 ps of hold at every corner, and that hold binds
at FF. A macro may be clocked early of its slice's flops to save hold
buffers, by an offset that is stated at FF, because the same tree is early
at FF by less than at SS. The offset is capped so that the skew at SS stays
within 80 ps, and it is credited with no more than it gives at FF. We pad
each macro gate's branch to 45 ps ahead of the registers' balancing target
at SS, to the nearest pad, so a macro lands 34 to 56 ps ahead. At FF that is
about 33 ps, taking the ratio of the insertion delays of run ``signoff_1_0b``
(249.7 ps at FF to 339.8 ps at SS), and the clock report gives each macro's
offset against the registers of its own slice at every corner. Even where a
macro is the earliest sink, the skew at SS stays under about 60 ps. At every
corner the early clock takes the same amount from the setup of the writes
into the macro (``addr_in``, ``wd_in``, ``we_in`` and ``ce_in``)
and gives it to the read paths from ``rd_out``, so its cost to setup is
counted at SS, where it is largest. In run ``signoff_1_0b`` the writes into
the bank macros had at least 96.8 ps of setup at SS (bank 4), so with the
45 ps offset they keep about 50 ps. ``make macro-paths`` reports the worst
setup and hold into each macro and at its gate's enable, at SS and FF.

Insertion and skew are measured on the routed block with the sign-off
extraction, at SS, TT and FF and in both modes, on every register clock pin
and macro clock pin of ``core_clk``. A pin's arrival is that of the first
transition after the port's rising edge, as the timer reads it with the
constraints' 5 % late derate on cells and nets. Insertion is the latest of
those arrivals, and skew is the latest minus the earliest. The limits of
350 ps and 80 ps hold at every corner and mode. ``fabric_clk`` is measured
the same way against the same limits.

Budgets
-------

=========================  ==============================================
item                       figure
=========================  ==============================================
core period                1.176 ns, uncertainty 35 ps setup, 8 ps hold,
                           5 % OCV
primitive ports            470 ps outside, registered at the west edge
AXI ports                  590 ps outside, registered at the east edge
AHB ports                  1,060 ps outside on 2.352 ns
SRAM                       clock to output 218 ps, setup 50 ps, typical
                           view only, derated 10 % (estimates)
IR drop                    2.5 % per rail, 3 mW per bank macro, 2 mW for
                           the queue macro
cells                      about 110,000 synthesized and 128,000 routed,
                           SLVT at most 32 % of instances (section Size)
power                      at most 64.4 mW at TT on the workload run from
                           release 1.1 (section Power)
=========================  ==============================================

Size
~~~~

The requirements estimated about 50,000 cells. That was an estimate made
before any RTL, and trial synthesis with eight testers shows that the
architecture needs more than twice as many. We therefore plan the size from
what the units need, with no cell added to reach a size and none removed that
serves the function:

==============================  ==============  ========  =====================
stage                           planned         measured  run
==============================  ==============  ========  =====================
synthesized                     about 110,000   110,194   ``signoff_1_0b``
after placement                 about 120,000   118,638   ``signoff_1_0b``
after the clock tree            about 127,000   124,688   ``signoff_1_0b``
routed, after the post-route    about 132,000   131,733   ``signoff_1_0b``
ECO
scan flops                      about 16,200    16,234    ``signoff_1_0b``
==============================  ==============  ========  =====================

The routed figure grew from 126,983 in the first release run
(``signoff_1_0``) when global route began to repair hold to 20 ps, with
about 6,475 delay cells there and 1,719 fewer after routing
(run record Hold at global route against the extracted block).

Each unit was synthesized alone (Yosys, ASAP7 LVT at SS), as recorded in the
run record Cell count and the tester count:

=====================  ===========  ============  ==========================================
unit                   cells        flops         what holds them
=====================  ===========  ============  ==========================================
prim_setup             35,960       2,290         clipped-range search: six products and
                                                  36 division steps, four stages
tile_walker            12,137       633           group stepping and edge tests at the
                                                  reject corners
tile_tester x 8        8,584        104           three edge functions per tile
hit_crossbar           1,740        137           rotation to the bank lanes
bank_slice x 8         37,632       6,952         two tail registers and an 8-hit FIFO
                                                  per bank, merge and forwarding loop
flush_arbiter          9,368        3,626         eight flush FIFOs of 128-bit beats and
                                                  the merge tree
prim_queue             3,759        923           staging word and queue control
axi_writer             2,925        587           AW and W registers, response count
block_allocator        1,631        467           bump pointer, spares, header beats
frame_ctrl             1,003        275           frame sequence
registers, crossings   about 2,350  about 570     AHB registers and clock-domain crossings
total                  117,089      16,564
=====================  ===========  ============  ==========================================

The setup stage, the banks' tail registers and hit FIFOs, and the flush
FIFOs hold about 83,000 of the cells, and with them most of the difference
from 50,000. Synthesized flat, the top shares logic across unit boundaries
and comes to about 110,000. Placement adds repair buffers and tie cells, the
clock tree its buffers and cloned gates, and hold repair and the post-route
ECO the rest.

We keep ``TESTERS`` at 8. Four testers would save about 5,000 cells, still
far from 50,000, and they lose the append rate. The same record shows it on
bench runs with the top's default set to 4:

=====================================  ==========  ==========
appends per 1,000 cycles               8 testers   4 testers
=====================================  ==========  ==========
workload                               3,000       3,000
64 px sprite stack                     3,284       2,000
5 x 3 tile sprite stack                3,550       2,200
quad mesh                              3,464       2,285
long slivers (reported only)           1,933       1,514
=====================================  ==========  ==========

The sprite and mesh runs fall below three appends a cycle with four testers,
so eight is the only count that keeps the append rate. The outline is sized
from the scan-swapped netlist of this size (section Floorplan).

Power
~~~~~

Release 1.0 drew 72.62 mW at TT on the workload run (run ``signoff_1_0b``).
Of that, 26 mW are the fixed macro figures that sign-off adds, 3 mW a bank
macro and 2 mW the queue macro, and no change to the block can lower them.
The other 46.62 mW are the cells' power and what the macros' Liberty
charges. The run record of the power breakdown of release 1.0 splits them by
group, and we sized the measures of release 1.1 from it:

=====================================  ==========  ========================
measure                                saving, mW  what it acts on
=====================================  ==========  ========================
bank macro gates                       1.31        bank macro clock pins,
                                                   9.83 mW
clock tree buffers BUFx24 to BUFx12f   5.65        tree buffers, 13.88 mW
clock pads BUFx24 to BUFx8             1.10        pads, 1.68 mW
delay cells at their causes            up to 0.15  delay cells, 0.15 mW
sum                                    8.21
=====================================  ==========  ========================

The macro figure rests on the abstract SRAM model and every saving is an
estimate. Release 1.1 must draw at most 64.4 mW, which is release 1.0 less
that sum, 11 % under release 1.0. The first release 1.1 run
(``signoff_1_1``) drew 64.16 mW (estimate): the bank macro clock pins fell
by 1.30 mW, the tree buffers by 5.76 mW and the pads by 1.06 mW, 8.12 mW
against the 8.06 mW estimated for those three. The second run
(``signoff_1_1b``) drew 64.19 mW (estimate), and so did the release run of
release 1.1 (``signoff_1_1c``, signed off). We leave the register groups for a later
release. Gating the tail registers, the hit FIFOs and four wide words of the
queue and AXI writer closer to their use would save up to 4.16 mW, but each
such gate is an RTL change with its own enable and review.

Parasitic estimates and stage margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement, the clock tree and global routing time their wires with R and C per
micron, because there is no extraction before the detailed route. We fit those
values to the sign-off extraction of this block's own routed nets rather than
take the kit's. The correlation script (``flow/lib/correlate.py``) measures
each routed net's length on every layer and its via count, and fits one R and
one C per layer to the extracted totals of every net over 50 um that is routed
on the default rules. The fit minimizes the relative error with Huber weights
and takes the kit's via resistance as given. It writes the values as a
generated file (``flow/binner/parasitics.tcl``), which every pre-route stage
reads in place of the kit's values.

Before global routing a net has no layers yet, so one signal value and one
clock value stand in for them. The signal value is the mean of the layer
values weighted by the routed length of the signal nets over 50 um. The
clock tree above the leaf buffers routes on M6 and M7, so the clock value is
the mean of those two layers, weighted by the share of horizontal and
vertical wire in the routed tree. Leaf clock nets route with the signals.

Each net's error is its estimated R or C against the extracted one. The
median must be within 10 % and the 90th percentile within 20 %, both on the
nets that the values were fitted to and on a held-back half. For the second
test the nets are split into alternate halves in database order, each half is
fitted alone and judged on the other, and the worse figure counts. The values
that the stages used must meet the same limits. From run signoff_second
(3,722 nets):

=======  ===========  ==========  ==========  ==========
layer    R kohm/um    C fF/um     kit R       kit C
=======  ===========  ==========  ==========  ==========
M2       0.03164      0.1564      0.04623     0.1845
M3       0.03161      0.1471      0.03633     0.1540
M4       0.01808      0.1718      0.02031     0.1894
M5       0.01908      0.1478      0.01930     0.1716
M6       0.01196      0.1637      0.01186     0.1761
M7       0.01258      0.1640      0.01253     0.1470
signal   0.02189      0.1595      0.03232     0.1733
clock    0.01229      0.1639      0.01930     0.1716
=======  ===========  ==========  ==========  ==========

M1, M8 and M9 carry too little signal wire to fit and keep the kit's values.
M7 carries 0.6 % of the wire, so its fit is weak, and the clock value rests
on it for the vertical half.

The fitted R is within 0.2 % at the median and 0.7 % at the 90th percentile.
The fitted C is within 8.3 % at the median but 23.7 % at the 90th percentile,
the same on the held-back half, so C misses its limit. The tail is set by
the neighbours of a net and not by its layer or length. A net with few
neighbours (less than 40 % of its extracted C is coupling) is estimated
27 % high at the median, and a net packed between others (over 70 % coupling)
16 % low. Dense nets run within 3 um of the bank macros' pin edges and in the
channels, and sparse ones run over the macros and in the south band. A value
per micron cannot see the neighbours, and no per-layer fit tried (with via,
pin count, macro proximity or region terms) brought the 90th percentile below
21 %. The correlation script also searches every set of non-negative per-layer
values, by branch and bound up to 1,000 fF/um and layer by layer above it,
and on the nets of run signoff_1_0b it found that none puts 90 % of the nets
within 20 %: the lowest 90th
percentile that any per-layer values reach there is over 21 % and at most
22 % (run record RC correlation). The 20 % limit on C is therefore out of reach
of per-layer values on this block, and the C tail stays a miss.

A stage's margin is the amount by which its setup slack may exceed the
extracted slack. To derive it we take the 1,000 endpoints with the worst
extracted slack at SS, time each stage's database at SS with the fitted values
and the same constraints, and set the margin to the 95th percentile of the
stage slack minus the extracted slack, rounded up to 5 ps. Slack minus the
margin is then not above the extracted slack for 95 % of those endpoints. The
stage databases of run signoff_second, timed again with the fitted values,
give:

==============  ==============  ==============  ========  ========
stage           95th pct, kit   95th pct, fit   margin    covered
==============  ==============  ==============  ========  ========
placement       129.4 ps        142.2 ps        145 ps    96.0 %
clock tree      76.4 ps         104.0 ps        105 ps    95.0 %
global route    28.0 ps         66.5 ps         70 ps     95.4 %
==============  ==============  ==============  ========  ========

The fitted wires are lighter than the kit's, so every stage's slack rises by
19 to 26 ps at the median and the margins grow by the same amount. The
global route's gap is now centred (4.4 ps at the median), and its margin
covers the spread that extraction and the post-route ECO add.

The clock tree and the global route repair setup to their margins
(``repair_margin`` in ``flow/binner/margins.tcl``). Placement repairs to
45 ps only, the median gap between its slack and the global route's. We stop
there because the rest of its margin is the clock skew that ideal clocks do
not show, and the tree repair sees it. A 145 ps target at placement would
spend area on paths that the tree does not slow.

The margins come from databases whose clock trunk was on M4 and M5. On run
``signoff_release``, the first with the fitted values in every stage and the
tree on M6 and M7, each margin covered all of the 1,000 worst endpoints, and
84, 62 and 23 ps would have covered 95 %. On the release run (``signoff_1_0``)
the placement margin covered 99.8 %, but the tree's covered 93.8 % and global
route's 20.7 %, because the post-route ECO's hold repair took setup slack with
no margin of its own after those stages had judged their paths. We left the
margins as derived and changed the hold repair instead. The ECO now keeps 20
ps of setup in its hold repair, and global route repairs hold to 20 ps. On the
second release run (``signoff_1_0b``) the margins covered 99.9, 100 and 100 %
(run record Stage margins). The fitted C missed its 90th-percentile limit again
(22.7 % for the values in use, 22.6 % refitted), with the same cause.

From release 1.1, hold is repaired to 15 ps at the clock tree stage and at
global route, and the post-route ECO repairs it to 5 ps on extracted wires,
keeping 20 ps of setup. We set the global-route target from the estimate's
error among the endpoints that the repair leaves near it. In run
``signoff_1_0b`` the 7,492 endpoints that global route left within 10 ps of
its 20 ps target lost at most 10.2 ps at FF once routed and extracted, so at
15 ps such an endpoint keeps about 5 ps, which is the ECO's target. The
larger errors, up to 19.7 ps, all fell on endpoints whose estimates were over
30 ps (run record Hold error of the global-route estimates, release 1.0). On
the first routed trial of release 1.1 the largest errors near the target
reached 14.8 ps, all on the queue's input registers fed from the
``prim_data`` ports, and no endpoint fell under zero before the ECO (worst
+2.8 ps at FF), which then repaired the 2 endpoints under 5 ps (run record
Release 1.1 trials). We keep 15 ps rather than that error plus a guard,
because a 20 ps target would put delay cells back on about 7,500 shift paths.
We
repair at the clock tree stage to the same target because a delay cell costs
no reroute there, and global route repairs setup first and then hold, with
40 ps of setup kept on its estimates, because against its full 70 ps margin
its hold repair took 100 minutes in run ``signoff_1_0b``. Release 1.0
repaired to 10 ps at the tree, 20 ps at global route and 15 ps in the ECO
(run record Hold at global route against the extracted block). We measure
the error again on the first routed run of release 1.1. In the first
release 1.1 run (``signoff_1_1``) one endpoint, a shift input of bank 5,
fell to -2.0 ps at FF before the ECO, so the 5 ps guard was not enough for
every endpoint there; the ECO repaired it, and the block met hold by 7.0 ps
at FF. That run's error has not been measured endpoint by endpoint yet.

From release 1.2 the tree and global route repair hold to 18 ps, the worst
error among the hold-repaired endpoints at FF plus 5 ps. Release 1.1's run
``signoff_1_1c`` measured that error at 12.7 ps, in scan shift on the
queue's input registers fed from ``prim_data`` (10.8 ps in mode func), where
15 ps kept only 2.3 ps of guard (``make hold-error``). On release 1.3's run
``signoff_1_3`` the error was 11.8 ps, again on those registers in scan shift
(8.8 ps in mode func), so the 18 ps target keeps a guard of 6.2 ps.

The post-route ECO repairs slew and capacitance on the extracted wires, but
the nets that its own buffers make have no wire estimate, so the repair
judges them on wire-load models. In run ``signoff_1_1`` it put a buffer
beside the driver of a 160 um net and left 148 um of wire behind it, whose
loads saw 331 ps of slew at FF, over the 320 ps limit. We therefore repair
the ECO's new and changed nets a second time with an 80 um length limit,
with every other net held untouched so that the limit reaches only them.

Release 1.3: early overflow interrupt
-------------------------------------

Release 1.3 changes the function in one place. IRQ_STATUS gains bit 4
(DROP), which is set at the first dropped append of a frame, so that
software hears of a drop before the frame completes. IRQ_ENABLE bit 4 is its
enable, ``irq`` includes it, and the ID revision goes from 0x01 to 0x02. The
trigger is STATUS.OVERFLOW, which only a dropped append sets and which every
status snapshot already carries into the fabric domain, so the change lives
in ``ahb_regs`` alone and the core, the crossings and the ports stay as they
are. DROP is set only on a rise of OVERFLOW from one snapshot to the next,
under the rule that the tile binner interface states in section Interrupt,
so that neither a reset nor a first snapshot that still shows the last
frame's overflow sets it. The interface also gives the timing and the
outcome of every reset and of test mode (sections Interrupt and Resets).

Release 1.3 is a new base, built from the tree like release 1.2 and with
the same spare groups, so the change sits in the RTL and the layout is made
by the whole flow. It also carries two mends. REFUSED is set at the fabric
edge at which COMMAND_BUSY falls (section Clocks and resets), and AXI_ERRORS
adds a response only while it is below 0xFFFF, so it stops there as the
interface states. The revision byte comes from the same tie pairs as in
release 1.2, with the loads of bits 1 and 0 on the ties that give 0x02.

The change was first made as a metal-only ECO on release 1.2's routed
database, by the spare cells alone (run record Release 1.3 ECO, first
trials). Its resynthesis on the spare types gave 40 gates (13 NAND2, 16 NOR2,
9 INV and 2 OAI22), and with the three flops and a BUFx4 before each new scan
input it took 46 spares, 26 of them from the four groups in the AHB region
and 17 from five groups of the south band, with no spare type short. That ECO
is kept for reference and is not part of the build.
