Tile binner interface
=====================

The binner takes one primitive a cycle from the geometry pipe on a
valid/ready port, finds the 32 x 32 pixel tiles that it touches, and appends
its 32-bit list entry to the list of each of those tiles in GPU memory. The
lists are written to the L2 through an AXI4 write master as single 16-byte
beats. Software programs the frame and issues START and FLUSH through
AHB-Lite registers on the fabric clock, and learns that a frame is complete
from an interrupt. This document gives what is seen at the ports, the
registers and in memory. Which tiles a primitive touches is defined in the
tile binner specification, section Geometry.

Ports
-----

All ports are active high unless the name ends in ``_n``. The core ports
are sampled and driven on the rising edge of ``core_clk`` and the AHB ports
on the rising edge of ``fabric_clk``. The two clocks are asynchronous.

Primitive input (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =====  ========  ===============================================
port             direction  width  clock     meaning
===============  =========  =====  ========  ===============================================
prim_valid       in         1      core_clk  a primitive is offered
prim_ready       out        1      core_clk  the binner accepts a primitive at this edge
prim_data        in         128    core_clk  primitive word, format below
===============  =========  =====  ========  ===============================================

AXI4 write master (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =====  ========  ===============================================
port             direction  width  clock     meaning
===============  =========  =====  ========  ===============================================
axi_awid         out        4      core_clk  bank number 0 to 7 for pool beats, 8 for headers
axi_awaddr       out        40     core_clk  byte address of the beat, 16-byte aligned
axi_awlen        out        8      core_clk  constant 0
axi_awsize       out        3      core_clk  constant 3'b100 (16 bytes)
axi_awburst      out        2      core_clk  constant 2'b01 (INCR)
axi_awlock       out        1      core_clk  constant 0
axi_awcache      out        4      core_clk  AXI_ATTR[3:0] of the frame
axi_awprot       out        3      core_clk  AXI_ATTR[6:4] of the frame
axi_awqos        out        4      core_clk  AXI_ATTR[11:8] of the frame
axi_awvalid      out        1      core_clk  write address valid
axi_awready      in         1      core_clk  write address ready
axi_wdata        out        128    core_clk  beat data, word 0 in bits 31:0
axi_wstrb        out        16     core_clk  byte strobes
axi_wlast        out        1      core_clk  constant 1
axi_wvalid       out        1      core_clk  write data valid
axi_wready       in         1      core_clk  write data ready
axi_bid          in         4      core_clk  response id, not used
axi_bresp        in         2      core_clk  response, anything but OKAY is counted
axi_bvalid       in         1      core_clk  response valid
axi_bready       out        1      core_clk  high whenever the core is out of reset
===============  =========  =====  ========  ===============================================

AHB-Lite slave (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =====  ==========  =============================================
port             direction  width  clock       meaning
===============  =========  =====  ==========  =============================================
ahb_sel          in         1      fabric_clk  slave select
ahb_addr         in         12     fabric_clk  byte address within the register block
ahb_trans        in         2      fabric_clk  IDLE, BUSY, NONSEQ or SEQ
ahb_write        in         1      fabric_clk  1 for a write
ahb_size         in         3      fabric_clk  must be 3'b010 (32 bits)
ahb_wdata        in         32     fabric_clk  write data, in the data phase
ahb_ready        in         1      fabric_clk  the previous transfer is complete (HREADY)
ahb_readyout     out        1      fabric_clk  this slave's HREADYOUT
ahb_rdata        out        32     fabric_clk  read data
ahb_resp         out        1      fabric_clk  0 OKAY, 1 ERROR
irq              out        1      fabric_clk  interrupt, level
===============  =========  =====  ==========  =============================================

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =====  ==========  =============================================
port             direction  width  clock       meaning
===============  =========  =====  ==========  =============================================
core_clk         in         1      --          core clock, 850 MHz
core_rst_n       in         1      async       core reset, asserted low
fabric_clk       in         1      --          register clock, 425 MHz
fabric_rst_n     in         1      async       register reset, asserted low
scan_en          in         1      both        scan shift enable, 0 in functional mode
test_mode        in         1      both        1 in scan test, 0 in functional mode
scan_in          in         16     both        scan chain inputs
scan_out         out        16     both        scan chain outputs, 0 in the RTL
===============  =========  =====  ==========  =============================================

``core_clk`` and ``core_rst_n`` enter at the south-west corner, the others
on the south edge. Chains 0 to 14 are clocked by ``core_clk`` and chain 15
by ``fabric_clk``.

Primitive input
---------------

A primitive is accepted at a rising edge of ``core_clk`` at which
``prim_valid`` and ``prim_ready`` are both high. The binner does not need
``prim_valid`` to be held until it is accepted, but a source that follows
the usual valid/ready rule works unchanged. ``prim_ready`` comes from a flop
and does not depend on ``prim_valid``. It is low from reset until the core
takes a START, during the spare-block refill that follows it, from a FLUSH
until the next START, whenever the input queue is full, and while the core
is in reset, and at no other time.

==========  ==========  ===============================================
bits        field       meaning
==========  ==========  ===============================================
15:0        v0.x        signed, 4 fraction bits (1/16 pixel)
31:16       v0.y        signed, 4 fraction bits
47:32       v1.x
63:48       v1.y
79:64       v2.x
95:80       v2.y
127:96      entry       list entry, written to memory unchanged
==========  ==========  ===============================================

Every accepted primitive belongs to the frame that is running, and is
counted in PRIMS. A primitive with zero area, or whose bounding box misses
the grid, is culled. It is counted but appends nothing. Any other primitive
appends its entry exactly once to the list of every tile it touches. Entries
of one list appear in the order in which their primitives were accepted.

Memory image
------------

Software gives each frame a pool of 64-byte blocks and an 8 KiB header
table. The binner writes the lists into the pool, and the headers that say
where each list ends into the table.

Bin numbers
~~~~~~~~~~~

Each tile of a grid ``W`` tiles wide is one bin, with a bin number
``b = 8 x entry + bank``, where for tile (tx, ty):

- bank = {ty[0], (tx[1:0] + 2 ty[1]) mod 4}, with ty[0] as bit 2
- entry = (ty >> 1) x ceil(W / 4) + (tx >> 2)

Bin numbers run from 0 to 2047 and are not contiguous in row order. For
example, on a 60 x 34 grid tile (1, 2) has bank 3 and entry 15, so b = 123,
whereas its row-order index is 121. On a 61-wide grid the numbers have gaps
and reach 2,046.

Pool and blocks
~~~~~~~~~~~~~~~

Block n of the pool is at POOL_BASE + 64 n. Blocks 0 to 2047 are the head
blocks, and bin b always starts its list in block b, whatever the grid. The
binner hands out further blocks from 2048 upwards, in the order in which
banks need them, so software must give POOL_BLOCKS of at least 2048 and
place nothing else in the pool, the header table included. A block holds
four 16-byte beats, beat k at byte 16 k, and 32-bit word w of a beat is at
byte 4 w.

=======  ============================================  ===========================
beat     words 0 to 3                                  written when
=======  ============================================  ===========================
0 to 2   four entries, oldest in word 0                the fourth entry arrives
3        three entries, then the link word in word 3   the third entry arrives
=======  ============================================  ===========================

A block therefore holds fifteen entries. The link word is the block number of
the next block of the list, zero-extended to 32 bits, and not an address.
Full beats are written with ``axi_wstrb`` = 16'hffff. A bin's last, partly
filled beat is written during the flush walk with the strobes of its staged
words only (16'h000f, 16'h00ff or 16'h0fff for one, two or three words) and
zeros in the other words. No other write goes to the pool.

Headers
~~~~~~~

Header b is the 32-bit word at HDR_BASE + 4 b. All 2,048 headers are written
in every frame, including those of bins outside the grid, so a header never
keeps a value from an earlier frame.

=======  =======  ===============================================
bits     field    meaning
=======  =======  ===============================================
23:0     block    tail block number
25:24    beat     tail beat
27:26    fill     entries in the tail beat
30:28    --       0
31       started  the list holds at least one entry
=======  =======  ===============================================

A bin with no entry in the frame has header 0, and its head block is not
written. For a bin with n entries, none dropped, the tail is block number
floor(n / 15) of its list (the head block is number 0). With r = n mod 15,
beat = min(r / 4, 3) and fill = r - 4 beat. A list is read by following links
from block b until the tail position. Header beats are written in pairs
during the flush walk, headers 8e to 8e + 3 at HDR_BASE + 32 e and headers
8e + 4 to 8e + 7 at HDR_BASE + 32 e + 16, for e from 0 to 255.

As an example, take bin 123 with six entries and POOL_BASE at 0x8000_0000.
Entries one to four are written as beat 0 of block 123 at 0x8000_1EC0 when
the fourth arrives. Entries five and six are written at 0x8000_1ED0 with
strobes 16'h00ff during the flush walk. Header 123 reads 0x8900_007B
(started, fill 2, beat 1, block 123).

Pool exhaustion
~~~~~~~~~~~~~~~

The allocator is exhausted when its next block reaches POOL_BLOCKS. From then
on, an append that needs a new block and finds no spare block in its bank is
dropped and counted in DROPPED, and its bin keeps its state. Other bins carry
on and nothing stalls. Each list is then a prefix of the list that an
unlimited pool would give, and its header gives the tail of that prefix. The
last block of a cut list has no link word.

STATUS.OVERFLOW is set by the first dropped append of a frame, and by nothing
else. An exhausted allocator does not set it. The START refill takes up to
eight blocks, so a pool of at most 2,056 blocks is used up before the first
primitive is accepted. A frame on such a pool in which no bank needs a block
beyond its spare drops nothing, and it ends with OVERFLOW clear, DROPPED 0,
IRQ_STATUS.OVERFLOW clear and BLOCKS equal to POOL_BLOCKS. Once set, OVERFLOW
stays set to the end of the frame and is carried by the snapshot that sets
DONE. Only the next accepted START or a core reset clears it.

Every STATUS read whose data phase ends 15 fabric cycles (35.3 ns) or more
after the core edge at which the first append is dropped returns OVERFLOW.
The drop is not seen at any port, but it comes in the cycle in which the
append's bin word would have been written. For a primitive accepted at edge 0
by an otherwise idle binner that is edge 14 at the latest (section AXI write
channel), so OVERFLOW reads 1 from 22 fabric cycles after the acceptance. The
bound comes from the status crossing. The core launches a new snapshot as
soon as the four-phase handshake of the last one has returned to idle, so
at worst the snapshot launched at the edge that sets the flag still carries
0, and the flag waits for that handshake and the next crossing. Because the
clocks are asynchronous, the first edge of the other clock after a change
counts as a whole cycle:

======================================================  ==================
step                                                    at most
======================================================  ==================
drop counted, core's OVERFLOW flag set a cycle later    1 core cycle
request synchronized, captured and acknowledged         4 fabric cycles
acknowledge synchronized, request dropped               3 core cycles
request fall synchronized, acknowledge dropped          3 fabric cycles
acknowledge fall synchronized, next snapshot launched   3 core cycles
next snapshot synchronized and captured                 3 fabric cycles
data phase of the read                                  1 fabric cycle
total                                                   14.5 fabric cycles
======================================================  ==================

AXI write channel
-----------------

Every write is one beat with the constant fields listed above. Cache,
protection and QoS are the AXI_ATTR value copied at START and are the same
for every write of a frame. ``axi_awid`` is the bank that made the beat, or
8 for a header beat.

The address and data channels are driven independently. ``axi_wvalid`` may
rise before, with or after the matching ``axi_awvalid``, and neither waits
for the other channel's ready. The nth W beat belongs to the nth AW, as in
AXI4. A slave may accept AW and W in either order, and may also hold off
``axi_wready`` until it has the address. Once raised, a valid stays high with
its payload unchanged until the handshake, except when the core is reset.

At most 128 writes are outstanding, counting from the AW handshake to the B
handshake. With 128 outstanding the binner raises no new ``axi_awvalid``.
``axi_bready`` is high whenever the core is out of reset, so responses are
taken in any order and with any id. A response with ``axi_bresp`` other than
OKAY (including EXOKAY) is counted in AXI_ERRORS, sets STATUS.AXI_ERROR, and
still completes its write. The slave must not give a response without an
outstanding write.

Within a frame no byte address is written twice, and no write of a frame is
issued before every response of the previous frame has been received.
Writes may therefore complete in any order. Beats with one ``axi_awid`` are
issued in the order in which their bank produced them, and nothing else
about the order of writes is defined. The image is complete when IRQ_STATUS.DONE
is set.

Take a primitive accepted at edge 0 by an otherwise idle binner, whose
append fills a beat. Its bin word is written at edge 14 at the latest,
against a limit of 15. The beat then passes the bank's flush FIFO, the pair
merge, the east merge and the writer's output flops, a fixed number F of
cycles with the slave ready, so ``axi_awvalid`` and ``axi_wvalid`` rise by
edge 15 + F.

AHB-Lite registers
------------------

Only 32-bit transfers to word-aligned offsets are served. A transfer is
sampled at a rising edge of ``fabric_clk`` with ``ahb_sel``, ``ahb_ready``
and ``ahb_trans`` NONSEQ or SEQ. IDLE and BUSY get a zero-wait OKAY and do
nothing. Every served transfer completes with zero wait states, except a
write to COMMAND, which takes one wait state so that a word with both command
bits set can still be answered with ERROR. A transfer
with ``ahb_size`` other than 3'b010, ``ahb_addr[1:0]`` other than 0, an
offset that is not in the table, or one of the conditions under Commands,
gets the two-cycle ERROR response (``ahb_readyout`` low and ``ahb_resp`` high
in the first cycle, both high in the second) and changes nothing. A COMMAND
write refused because COMMAND_BUSY or CORE_IN_RESET is set gets the two-cycle
ERROR at once, and one with both command bits set gets the wait state and then
the two-cycle ERROR. Read data of an ERROR response is 0. A write to a read-only register is ignored with
OKAY, and unused bits read 0.

A write takes effect at the end of its data phase, so a read in the next
transfer returns the new value.

==========  ============  ======  ==========  ==========================================
offset      name          access  reset       fields
==========  ============  ======  ==========  ==========================================
0x00        ID            RO      --          release and revision, section ID
0x04        COMMAND       WO      --          [0] START, [1] FLUSH, bits 31:2
                                              ignored, reads 0
0x08        STATUS        RO      0           state and flags, below
0x0C        IRQ_STATUS    RW1C    0           [0] DONE, [1] REFUSED, [2] OVERFLOW,
                                              [3] AXI_ERROR, [4] DROP (from release 1.3)
0x10        IRQ_ENABLE    RW      0           same bits as IRQ_STATUS
0x14        GRID          RW      none        [6:0] width W in tiles, [22:16] height H
                                              in tiles
0x18        POOL_BASE_LO  RW      none        [31:6] pool address bits 31:6
0x1C        POOL_BASE_HI  RW      none        [7:0] pool address bits 39:32
0x20        POOL_BLOCKS   RW      none        [23:0] blocks in the pool
0x24        HDR_BASE_LO   RW      none        [31:6] header table address bits 31:6
0x28        HDR_BASE_HI   RW      none        [7:0] header table address bits 39:32
0x2C        AXI_ATTR      RW      none        [3:0] awcache, [6:4] awprot, [11:8] awqos
0x30        PRIMS         RO      0           primitives accepted in the frame
0x34        APPENDS       RO      0           entries stored in the frame
0x38        DROPPED       RO      0           appends dropped in the frame
0x3C        BLOCKS        RO      0           [23:0] next free block of the allocator
0x40        AXI_ERRORS    RO      0           [15:0] responses other than OKAY
==========  ============  ======  ==========  ==========================================

Registers 0x14 to 0x2C are the set-up registers. They have no reset, keep
their value through both resets, and read as written (unused bits 0). They
must be written once after power-up before the first START.

ID
~~

ID reads the characters "BIN" (0x42494E) in bits 31:8 and the revision in
bits 7:0. Software can read the revision to learn which registers and bits
the block has.

==============  ========  ==========
release         revision  ID reads
==============  ========  ==========
1.0 to 1.2      0x01      0x42494E01
1.3             0x02      0x42494E02
==============  ========  ==========

From release 1.2 the revision byte comes from tie cells behind a wrapper that
synthesis keeps, so that a change of metal alone can set it.

STATUS
~~~~~~

=====  ==============  ==========================================================
bit    name            set while
=====  ==============  ==========================================================
0      IDLE            the core is idle and takes a START
1      RUNNING         a frame runs, from an accepted START, refill included
2      FLUSHING        a flush drains the pipeline, walks the banks or waits for
                       responses
3      CLEARING        the clear walk runs after a core reset
4      COMMAND_BUSY    a command is crossing to the core
5      OVERFLOW        an append of the current or last frame was dropped
6      AXI_ERROR       a response of the current or last frame was not OKAY
7      CORE_IN_RESET   the core is in reset
=====  ==============  ==========================================================

From a reset of either domain until the first snapshot after it arrives,
bits 3:0, 5 and 6 and the counters read 0. After a core reset that snapshot
arrives within one core cycle and four fabric cycles of CORE_IN_RESET
clearing, and after a fabric reset within three core cycles and seven fabric
cycles of ``fabric_rst_n`` rising. From then on exactly one of bits 3:0 is
set. While CORE_IN_RESET is set, bits 3:0, 5 and 6 have no meaning. COMMAND_BUSY and CORE_IN_RESET are kept in
the fabric domain. The other STATUS bits and the counters come from a
snapshot of the core that crosses continuously. Every value of one snapshot
is from the same core cycle, and each one reaches the registers within 16
fabric cycles. Two registers read one after the other may come from
different snapshots. The counters hold still from DONE to the next accepted
START, so values read after DONE are final. PRIMS, APPENDS and DROPPED wrap
at 2^32, AXI_ERRORS stops at 0xFFFF, and BLOCKS ends a frame at 2048 plus the
blocks that the allocator handed out, up to eight of them still unused in
the spare registers.

Commands
--------

A write to COMMAND with bit 0 set requests START, with bit 1 set FLUSH.
Both bits set gets ERROR, and a write of 0 does nothing. The write completes
with OKAY as soon as the command is sent. COMMAND_BUSY is set from the end of
its data phase until the core has acknowledged it and the handshake is idle
again. Every command is acknowledged when it reaches the core, and the core
either carries it out or refuses it.

==========  =====================================  ============================================
command     carried out when                       effect
==========  =====================================  ============================================
START       IDLE and the grid is legal             copy the set-up registers, clear the counters,
                                                   OVERFLOW and AXI_ERROR, refill the spare
                                                   blocks, then raise ``prim_ready``
FLUSH       RUNNING, after the refill              stop accepting primitives, drain, walk the
                                                   banks, write every header and partial beat,
                                                   wait for every response, then DONE
==========  =====================================  ============================================

The refill gives each bank's spare register one block, lowest bank first and
one a cycle, and it ends when all eight hold a block or the allocator is
exhausted. It therefore fills n = min(8, POOL_BLOCKS - 2048) spares, and
``prim_ready`` rises 3 + n core cycles after the core takes START, so the
first primitive can be accepted at edge 4 + n. With POOL_BLOCKS = 2048 no
spare is filled, the first primitive can be accepted at edge 4, and every
append that needs a new block is dropped. A FLUSH cannot reach the core
during the refill, because COMMAND_BUSY of the START clears only when its
handshake is idle again, and a FLUSH written then arrives at the earliest 15
core cycles after the core took START, later than the end of the longest
refill at edge 10. The core would refuse a FLUSH that arrived during the
refill.

A grid is legal when W and H are each 1 to 64 and ceil(H / 2) x ceil(W / 4)
is at most 256. A refused command is acknowledged and does nothing else,
and IRQ_STATUS.REFUSED is set in the fabric cycle in which COMMAND_BUSY
falls. A normal frame is START, primitives, FLUSH and DONE, and software may
prepare the next frame's set-up registers at any time while no command is
crossing. The core works only from the copy taken at START.

Software can tell a lost command or DONE from a late one by these bounds, in
cycles of each clock counted as in section Pool exhaustion:

=======================================  ==============================  ==============================
event                                    from                            at most
=======================================  ==============================  ==============================
the core takes the command               end of the COMMAND write's      1 fabric and 4 core cycles
                                         data phase
COMMAND_BUSY clears, REFUSED set if the  end of the COMMAND write's      14 fabric and 6 core cycles
command was refused                      data phase
CORE_IN_RESET clears                     rise of ``core_rst_n``          4 core and 5 fabric cycles
the core is done with a frame            last B response of the frame    8 core cycles
DONE set                                 the core being done             14.5 fabric cycles, like any
                                                                         snapshot (section Pool
                                                                         exhaustion)
=======================================  ==============================  ==============================

The following writes get ERROR and change nothing:

- COMMAND or a set-up register while COMMAND_BUSY is set. This includes the
  transfer right after the COMMAND write. For example, START followed at
  once by a write to GRID gets ERROR for GRID, and software must poll STATUS
  until COMMAND_BUSY is clear.
- COMMAND while CORE_IN_RESET is set.

Interrupt
---------

IRQ_STATUS.DONE, OVERFLOW and AXI_ERROR are set together when a frame
completes, OVERFLOW and AXI_ERROR only if the frame had that fault. The
snapshot that sets DONE carries the final counters and flags. REFUSED is set
in the fabric cycle in which the refused command's COMMAND_BUSY falls
(section Commands). Writing 1 to a bit clears it, and a
set in the same cycle as the clear wins. ``irq`` is high while any bit is set
in both IRQ_STATUS and IRQ_ENABLE, and follows them within one fabric cycle.
A reset of either domain never sets an IRQ_STATUS bit by itself.

Release 1.3: early overflow interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds IRQ_STATUS bit 4, DROP, so that software learns of a
dropped append while the frame still runs instead of at DONE. IRQ_ENABLE
bit 4 is its enable, and ``irq`` includes it like the other bits. DROP is
cleared by writing 1 to it, and a set in the same cycle as the clear wins.
Up to release 1.2 both bits read 0 and writes to them are ignored, so
software checks the ID revision before it enables DROP.

DROP follows STATUS.OVERFLOW, which a dropped append sets (section Pool
exhaustion) and which an accepted START and a core reset clear. A pool that
runs out of blocks sets neither of them by itself. The fabric domain keeps
the OVERFLOW of the last snapshot that arrived, and DROP follows these rules:

- A snapshot becomes the reference when it arrives after the fabric reset
  has ended and while CORE_IN_RESET is clear. A fabric reset forgets the
  reference, and so does every fabric cycle in which CORE_IN_RESET is set.
- DROP is set at the fabric edge at which a snapshot arrives that shows
  OVERFLOW set while the reference shows it clear. That snapshot then becomes
  the reference.
- A snapshot can still arrive in the first fabric cycle in which
  CORE_IN_RESET is set. It was taken before the core reset and is judged like
  any other. Snapshots that arrive later while CORE_IN_RESET is set change
  nothing and never become the reference.

The first snapshot after a reset of either domain therefore only becomes the
reference. It never sets DROP, even when it still shows the overflow of the
last frame. Further drops in the same frame keep OVERFLOW set and do not set
DROP again.

DROP is set at the fabric edge after the snapshot arrives, the edge at which
DONE would be set, so at most 17 fabric cycles after the core sets OVERFLOW
(the 16 cycles of section STATUS and one edge). Snapshots are taken in the
core 15 to 20 core cycles apart at the nominal clocks.

The first drop of every frame sets DROP at the edge at which its snapshot
arrives, unless the first snapshot after a fabric reset already shows that
drop, or a core reset follows the drop within 17 fabric cycles (section
Resets). If DROP is already set, it stays set, and the frame's drop then
shows only in its own DROPPED and OVERFLOW.

The first append to a bin goes to its head block, and a bin needs a new block
only at its fifteenth append, so the earliest drop of a frame is the
fifteenth append to one bin. The first primitive is accepted at the earliest
4 core cycles after the core takes START (section Commands), the fifteenth
14 cycles later, and the bank decides an append to a word that it holds in
cycle 11 at the earliest (tile binner specification, section Data path). A
drop is registered at the end of the cycle in which it is decided, and the
register sets OVERFLOW at the next edge, so OVERFLOW is set at the earliest
13 cycles after the primitive's acceptance and 31 core cycles after START.
That is more than the 20 cycles between snapshots, so at least one snapshot
between START and the first drop shows OVERFLOW clear, also when the frame
before overflowed.

For example, take POOL_BLOCKS = 2048, so that no spare is filled, and
fifteen primitives on tile (0, 0) accepted in consecutive cycles from edge 4.
Each append of this stream is decided in cycle 12 after its primitive's
acceptance, one cycle behind the bound, because the bin's first append needs
a read. The fifteenth append is dropped, and the core sets OVERFLOW 14 core
cycles after the fifteenth primitive is accepted, 32 core cycles after it
takes START.

=================================  ===============================================================
case (from release 1.3)            outcome
=================================  ===============================================================
frame with no drop                 The frame does not set DROP, which keeps its value. DONE is set
                                   without OVERFLOW.
pool used up with no drop          The frame does not set DROP, because OVERFLOW stays clear. For
                                   example, the frame above with fourteen primitives instead of
                                   fifteen ends with BLOCKS at 2048 and no drop.
first drop of a frame              DROP is set within 17 fabric cycles of OVERFLOW, while STATUS
                                   still shows RUNNING or FLUSHING. In the example above that is
                                   within 14 core cycles and 17 fabric cycles of the fifteenth
                                   primitive's acceptance. It is never set before the fifteenth
                                   primitive is accepted.
drop at a frame's first append     Cannot happen, as shown above. The earliest drop sets DROP.
last drop and DONE                 Cannot fall in one snapshot. From the last drop to DONE the
                                   flush walk alone takes at least 512 core cycles, so DROP is set
                                   long before DONE. At DONE, DONE and OVERFLOW are set and DROP
                                   keeps its value. DROP depends on OVERFLOW only, so a rise of
                                   OVERFLOW and a DONE in one snapshot would set DROP, OVERFLOW
                                   and DONE at the same edge.
W1C of DROP in the cycle it sets   DROP stays set.
W1C of DROP later in the frame     DROP stays clear for the rest of the frame, because OVERFLOW
                                   does not rise again.
two frames in a row, both drop     DROP is set again at the second frame's first drop if software
                                   cleared it before that drop's snapshot arrived. If it did not,
                                   DROP stays set from the first frame, and only the second
                                   frame's DROPPED and OVERFLOW tell the two drops apart. A clear
                                   after the second frame's first drop has arrived leaves DROP
                                   clear for the rest of that frame. To see every frame's drop,
                                   software clears DROP before it writes START.
IRQ_ENABLE[4] set while DROP set   ``irq`` rises within one fabric cycle of the write.
=================================  ===============================================================

Resets
------

Both resets are asserted low, asynchronously, and are released inside the
block by two-flop synchronizers. Each must be held for at least 10 ns and
for at least four cycles of the slower of the two clocks, whichever is
longer. In
test mode the synchronizers are bypassed and the reset pins act directly.
As soon as a reset is asserted, the ports behind it stop taking transfers:
``prim_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` fall with
``core_rst_n`` without waiting for a clock edge.

==========================  ===============================================================
reset                       effect
==========================  ===============================================================
``core_rst_n`` alone        The frame, the pipeline, the spares and every outstanding write
                            are lost, and the counters, OVERFLOW and AXI_ERROR are cleared.
                            The L2 side of the AXI port must be reset with it. After the
                            release the core runs the 256-cycle clear walk (CLEARING) and
                            then is IDLE. The fabric side sees the reset within three
                            fabric cycles and sets CORE_IN_RESET. A command that the core
                            had not taken is lost without REFUSED, and COMMAND_BUSY clears.
``fabric_rst_n`` alone      IRQ_STATUS, IRQ_ENABLE, the snapshot and the handshake are
                            cleared. The set-up registers keep their values. A START that
                            the core had already taken runs with them, one it had not seen
                            is lost, and no command is issued later in its place. The frame
                            in the core goes on. A DONE of a frame that completes before
                            the first snapshot after the reset is not reported, and STATUS
                            then shows IDLE.
both                        the effects of both rows, and the set-up registers are kept
==========================  ===============================================================

Ports during and just after a reset:

- Primitive port. ``prim_ready`` is low during core reset, and it stays low
  after it until a START is carried out, so a primitive offered in the first
  cycle after the reset is not accepted.
- AXI port. Nothing is issued during core reset, and after it nothing is
  issued until the first full beat of a new frame. ``axi_bready`` is high
  from the second ``core_clk`` edge after ``core_rst_n`` rises, when the
  synchronizer releases.
- AHB port. A transfer whose address phase is sampled while the fabric is in
  reset gets ERROR. After ``fabric_rst_n`` rises, the first two fabric edges
  always give ERROR, the third gives ERROR or OKAY depending on where the rise
  fell in the clock cycle, and from the fourth transfers are served. A
  transfer whose data phase is under way when ``fabric_rst_n`` falls
  completes within two fabric edges with OKAY or ERROR and changes nothing,
  and its read data have no meaning. A COMMAND write cut so follows the row
  "fabric reset during a START" of section Requests that meet.
  ``ahb_readyout`` is high in reset except in the first cycle of an ERROR
  response and in a wait state that was under way when the reset fell. During core reset the registers are served, and only COMMAND
  gets ERROR. A START written just after a core reset ends is refused while
  the clear walk runs, so software waits for STATUS.IDLE.

DROP through resets and test mode (from release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset leaves IRQ_STATUS and IRQ_ENABLE as they are, DROP included,
and a fabric reset clears both. The first snapshot after a core reset always
shows OVERFLOW clear, because the reset clears it and no frame runs until
after the clear walk, so the frame before a core reset never keeps a later
frame from setting DROP. After a fabric reset the first snapshot is taken
in the core between one fabric cycle and two core cycles (4.70 ns) and two
fabric cycles and three core cycles (8.23 ns) after ``fabric_rst_n`` rises,
at the nominal clocks. That snapshot shows any OVERFLOW set before it is
taken, and becomes the reference. A frame's first drop therefore sets DROP
when its OVERFLOW is set more than 8.23 ns after the rise, never when it is
set less than 4.70 ns after the rise or before it, and may set DROP or not
in between, both being correct. The minimum reset lengths above also cover
DROP, because a core reset of that length shows as CORE_IN_RESET in the
fabric domain.

======================  =============================  ==================================================
reset or mode           when                           DROP afterwards
======================  =============================  ==================================================
``core_rst_n`` alone    before the frame's first drop  Keeps its value. The frame is lost and sets
                                                       nothing. The next frame's first drop sets DROP.
``core_rst_n`` alone    after the frame's first drop   Keeps its value, so it stays set unless software
                                                       cleared it after the drop, and ``irq`` follows,
                                                       although the frame is lost and no DONE follows.
                                                       A drop whose OVERFLOW was set within 17 fabric
                                                       cycles before ``core_rst_n`` falls may set DROP
                                                       or not, and both are correct.
``core_rst_n`` alone    after DONE of a frame that     Keeps its value. OVERFLOW falls to 0 with the
                        overflowed                     reset, which sets nothing.
``core_rst_n`` alone    during the clear walk          Keeps its value. OVERFLOW stays clear.
``fabric_rst_n`` alone  before the frame's first drop  Cleared, with IRQ_ENABLE. The frame's first
                                                       drop sets DROP if its OVERFLOW is set more than
                                                       8.23 ns after ``fabric_rst_n`` rises, as above.
``fabric_rst_n`` alone  after the frame's first drop   Cleared, with IRQ_ENABLE, and not set again in
                                                       this frame, because the first snapshot already
                                                       shows OVERFLOW set. If the frame completes after
                                                       that snapshot, DONE and OVERFLOW are set without
                                                       DROP. If it completes before, during the reset
                                                       or just after it, none of DONE, OVERFLOW and
                                                       DROP is set (section Resets).
``fabric_rst_n`` alone  after DONE of a frame that     Cleared, with IRQ_ENABLE. The first snapshot
                        overflowed                     shows OVERFLOW set and becomes the reference, so
                                                       DROP stays clear until a later frame drops.
``fabric_rst_n`` alone  during the clear walk          Cleared, with IRQ_ENABLE. OVERFLOW stays clear.
both                    any of the points above        Cleared, with IRQ_ENABLE. OVERFLOW is cleared in
                                                       the core, and the next frame's first drop sets
                                                       DROP, whichever reset ends last.
scan shift              ``scan_en`` = 1,               Like every flop of chain 15, DROP, its enable
                        ``test_mode`` = 1              and the kept OVERFLOW take the shifted values,
                                                       so IRQ_STATUS and ``irq`` have no meaning in
                                                       test mode. A reset of both domains after test
                                                       mode clears DROP and its enable, and DROP then
                                                       follows the rule above.
======================  =============================  ==================================================

Requests that meet
------------------

=================================  ==============================================================
case                               outcome
=================================  ==============================================================
one bin hit in consecutive cycles  Both entries are stored in acceptance order with no loss and
                                   no gap. A beat is written once, when its fourth (or, in beat
                                   3, third) entry arrives.
two banks flushing together        Both beats are written, each once, in an order set by the
                                   round-robin merge. The order between banks is free.
header and partial beats           During the flush walk header beats and partial beats
                                   interleave in any order.
AW and W in either order           The slave may accept either first. The pairing is by order.
128 writes outstanding             AW waits for a response. W may still be offered.
START while not IDLE               Refused (REFUSED set). The frame, drain, walk or clear walk
                                   goes on, and the counters are kept.
FLUSH while not RUNNING            Refused, including during a flush walk or the clear walk.
command while another crosses      ERROR on the AHB write, and the command is not sent.
set-up write during a command      ERROR, register unchanged.
set-up write during a frame        OKAY. The register changes and takes effect at the next START.
COMMAND during core reset          ERROR. If the core reset falls while a command crosses, the
                                   command is lost without REFUSED.
fabric reset during a START        Either the frame starts with the written set-up values or no
                                   frame starts. Both are correct, and no command follows later.
W1C and a new event on one bit     The bit stays set.
DONE event and REFUSED event       Both bits are set.
=================================  ==============================================================
