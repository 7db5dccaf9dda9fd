Tile binner design review record
================================

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and who worked concrete cases through it. Items
DR-1 to DR-15 come from the first review and R2-1 to R2-6 from a second
review of the revised plan. R11-1 to R11-5 come from the review of the
release 1.1 plan (power and area recovery), which one reviewer worked
through with only the requirements and that plan. R12-1 to R12-5 come from the review of the
plan for releases 1.2 and 1.3 (spare cells and a metal-only ECO), worked through in the same way, and
R13-1 to R13-7, in their own section below, from the review of the release 1.3 specification. Every fix below is in the tile binner
specification. Bench runs are ``test=NAME`` runs of ``tb/binner_tb.sv``. Results name
the run that gave them.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 12 8

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-1
     - 64 px sprites at (330, 330) put tiles (12, 10) and (10, 12) in bank 2 in the order P, Q, P, Q, so a single tail register misses every hit and the stream falls to 1.75 appends a cycle.
     - serious
     - Write-through tail registers compared in the one-cycle loop, now four per bank (see R2-5).
     - ``test=sprites``
     - passes in the sign-off bench check at commit 4178780
   * - DR-2
     - A bin used in frame N and empty in frame N+1 kept a header that pointed into the reused pool.
     - serious
     - Head block b is reserved, and the flush walk writes every header in every frame.
     - ``test=frames``
     - passes in the sign-off bench check at commit 4178780
   * - DR-3
     - One header beat per first append, plus a block for each of the 1,087 bins of a full-screen triangle, overran the write channel.
     - serious
     - Reserved head blocks, header beats only in the flush walk, and 128 outstanding writes, giving 0.80 beats a cycle at three appends.
     - ``test=workload``, ``test=large``
     - passes in the sign-off bench check at commit 4178780
   * - DR-4
     - A trunk at the default clock-wire RC reached about 417 ps of insertion at the top of the east channel, over the 350 ps cap.
     - serious
     - Scripted trunk of SLVT BUFx16f repeaters at most 130 um apart, kept on M6 and M7 with a double-spacing rule, each clock gate on its nearest tap, hand-placed drivers for the gates and ungated registers, trees built only below them, and early branches padded with delay buffers.
     - insertion and skew on the routed layout at every corner and mode (``make signoff``)
     - closed: met in the release run ``signoff_1_0b`` (commit 8e27d5a): 339.8 ps of insertion and 52.8 ps of skew at SS, 279.9 and 46.6 ps at TT, 249.7 and 44.4 ps at FF, the same in scan shift (``make layout-checks``); also met in ``signoff_1_0`` (342.3 and 52.6 ps at SS) and ``signoff_release`` (344.7 and 56.2 ps at SS); missed before in ``signoff_first`` (469.9 and 92.2 ps) and ``signoff_second`` (475.0 and 87.1 ps)
   * - DR-5
     - A core reset with W 41 accepted ahead of AW 41 left the L2 pairing the next frame's first address with the stale W, and 40 stale responses corrupted the count.
     - serious
     - The AXI port is in the core reset domain, and the L2 side must be reset with ``core_rst_n``. The bench's L2 model resets with it.
     - ``test=reset_core``
     - passes in the sign-off bench check at commit 4178780
   * - DR-6
     - A write whose address phase was sampled in the cycle after the fabric reset ended completed with OKAY and was lost, and a START written during core reset was dropped the same way.
     - serious
     - Address-phase flops without reset, and a two-cycle ERROR for a transfer sampled in fabric reset and for COMMAND during core reset.
     - ``test=reset_fabric``, ``test=reset_core``
     - passes in the sign-off bench check at commit 4178780
   * - DR-7
     - A fabric reset 1 ns after a START request cleared the set-up registers before the core loaded them, so the frame started with reset values.
     - serious
     - Set-up registers without reset, a START in flight is carried out, and START is taken only when idle.
     - ``test=reset_min``
     - passes in the sign-off bench check at commit 4178780
   * - DR-8
     - Bank 4's spare block 3,205 survived into frame 2 and was handed out again by the reset bump pointer, and a primitive offered before the first START was binned with reset set-up values.
     - serious
     - START empties and refills the spares before ``prim_ready`` rises, and no primitive is accepted from reset until the first START.
     - ``test=frames``
     - passes in the sign-off bench check at commit 4178780
   * - DR-9
     - With ``axi_awready`` held low the clock gates of the stalled groups stayed closed, so a synchronous reset never reached them.
     - minor
     - Each gate enable is ORed with its domain's synchronized reset.
     - ``test=reset_core``
     - passes in the sign-off bench check at commit 4178780
   * - DR-10
     - A 3 px sliver from (100, 100) to (612, 612) stepped 45 groups for 49 hits, 1.1 appends a cycle.
     - minor
     - The walker skips groups that one edge rejects whole.
     - ``test=large``
     - passes in the sign-off bench check at commit 4178780
   * - DR-11
     - The bank mapping assumed a 64 x 32 grid, so rows 32 and 33 of a 60 x 34 grid had no bin.
     - minor
     - Entry = (ty >> 1) x ceil(W / 4) + (tx >> 2), legal when ceil(H / 2) x ceil(W / 4) is at most 256.
     - ``test=geometry``
     - passes in the sign-off bench check at commit 4178780
   * - DR-12
     - Hold buffers on 1,368 macro inputs and the scan swap raised utilization to about 58 % against 53 %.
     - minor
     - HB delay cells freed for hold repair, macros clocked early within the skew limit, outline sized from the scan-swapped netlist with a hold allowance.
     - cell and area counts after placement and clock tree (run records)
     - 54.4 % utilization after placement with 119,521 cells (run ``place_stitched``), 57.1 % with 127,429 cells after the clock tree and its hold repair (run ``cts_slvt``)
   * - DR-13
     - The queue macro's clock alone costs 2.29 mW at 850 MHz against its 2 mW budget.
     - minor
     - Queue and bank macros behind clock gates.
     - per-macro power from the workload activity
     - the queue macro draws 0.15 mW and each bank 1.38 mW by their Liberty views at the workload's activity (sign-off power check, run ``signoff_first``); the views are estimates, and sign-off adds the 2 and 3 mW budgets for IR drop
   * - DR-14
     - Bank supply pins are M4 stripes, so a sparse M9 mesh misses macros, and the via stacks take signal tracks.
     - minor
     - M9 straps placed by query over each macro and channel, wider apart over the south band.
     - static IR drop at sign-off, congestion map at global route
     - static IR drop passes on both rails fed over their M9 pins (run ``signoff_first``); the via stacks from the M2 rails to M9 cause the M3 shorts and the V6 and M7 DRC markers of the first routed pass (``runs/route_memory.rst``)
   * - DR-15
     - The queue macro's 512 data pins use every M4 track of its 46.8 um edge beside the clock root.
     - minor
     - A placement keep-out about 12 um deep in front of the data pins.
     - congestion map at global route
     - no overflow at global route after the clock tree, 23 % of the M2 to M7 resources used (run ``global_route``); the keep-out in front of the queue pins shows in the congestion map as an empty band
   * - R2-1
     - On a 60 x 34 grid the triangle (-2048, -978), (977, 2047), (-2048, 2047) px touches only tile (0, 33) but its clamped box has 136 groups, so the first hit came after about 32 cycles.
     - serious
     - Setup finds the clipped tile range by a per-edge division within its six stages, and the walker visits only that range. Such primitives stream at one a cycle.
     - ``test=large``, ``test=frames`` (latency)
     - passes in the sign-off bench check at commit 4178780
   * - R2-2
     - A bin left in a tail register with two staged entries and tail block 5000 at the end of frame 1 merged with its first hit of frame 2.
     - serious
     - Every tail register is invalidated at START, before the flush walk and in reset.
     - ``test=frames``
     - passes in the sign-off bench check at commit 4178780
   * - R2-3
     - A GRID write in the transfer after START changed the register while the core sampled it, so the core could take a mix of old and new bits.
     - serious
     - The core copies the set-up registers at START and uses only the copy, and writes to them get ERROR while a command crosses.
     - ``test=commands``
     - passes in the sign-off bench check at commit 4178780
   * - R2-4
     - A START written during a frame either held the handshake so that the following FLUSH never crossed, or was silently discarded.
     - serious
     - Every command is acknowledged on arrival, and a START outside IDLE or a FLUSH outside RUNNING is refused and sets IRQ_STATUS.REFUSED.
     - ``test=commands``
     - passes in the sign-off bench check at commit 4178780
   * - R2-5
     - Stacked 5 x 3 tile sprites put bins (0, 0), (2, 2) and (4, 0) in bank 0, so two tail registers missed every hit and the bank gave 2.5 appends a cycle.
     - serious
     - Four tail registers per bank with least-recently-used replacement, all in the one-cycle loop.
     - ``test=sprites``
     - passes in the sign-off bench check at commit 4178780
   * - R2-6
     - The bin number that locates a head block was undefined, so tile (1, 2) of a 60-wide grid could be 121 or 123, and on a 61 x 32 grid an allocator reserving W x H blocks handed out live head blocks.
     - serious
     - b = 8 x entry + bank everywhere, blocks 0 to 2047 always reserved, and the bump pointer starts at 2048.
     - ``test=geometry``
     - passes in the sign-off bench check at commit 4178780
   * - R11-1
     - A bank macro gate fed from the slice's leaf puts the macro clock pin one gate delay (about 20 to 35 ps at SS) behind the flops instead of ahead of them, so each of the 1,104 bank macro inputs needs more hold delay, up to one more HB4 at FF, and the gate splits the leaf net that the flops share, adding OCV on both sides.
     - serious
     - The macro gate takes the slice's ungated clock from the tap's gate driver, ahead of the slice's leaf buffers, and the macro clock pin is a sink of its own with a stated arrival.
     - each bank's macro-to-flop clock offset at SS and FF on the routed layout from the clock script, and the delay cells by cause before and after (release 1.1 sign-off run)
     - in run ``signoff_1_1`` (commit 09aa539, not signed off for other causes) every bank macro was clocked 15.8 to 34.4 ps before its unit's registers at SS and 14.8 to 27.3 ps at FF, against -16.3 to +5.0 ps at SS in release 1.0, and no delay cell stood on a bank or queue macro input (12 and 73 in ``signoff_1_0b``); in run ``signoff_1_1b`` (commit dedfc84, not signed off for other causes) 15.6 to 32.2 ps at SS and 15.0 to 25.7 ps at FF, and again no delay cell on a macro input; closed by release 1.1's run ``signoff_1_1c`` (commit 0bcc547, SIGNOFF PASS): bank macros 15.6 to 32.2 ps before their units' registers at SS and 15.0 to 25.7 ps at FF, the queue macro 30.2 and 26.1 ps, and no delay cell on a bank or queue macro input (``runs/signoff_1_1c.rst``)
   * - R11-2
     - An early macro clock counted at SS is only about half as early at FF, where macro hold binds: 52.8 ps at SS gives about 26 to 35 ps at FF, and 50 ps at FF would need 75 to 100 ps at SS, past the 80 ps skew limit.
     - serious
     - The offset is stated at FF, capped so that skew at SS stays within 80 ps, and credited with no more than it gives at FF. Its cost to the setup of the writes into the macro is counted.
     - the offset at FF, skew at every corner and mode, and the worst setup path into a bank macro at SS (release 1.1 sign-off run)
     - in run ``signoff_1_1``: offsets 14.8 to 27.3 ps at FF, skew 52.8 ps at SS, 47.8 ps at TT and 47.0 ps at FF in both modes, setup +38.5 ps at SS over the whole block; the worst setup into a bank macro was not reported on that run (``make macro-paths`` not run); in run ``signoff_1_1b``: offsets 15.0 to 25.7 ps at FF, skew 59.7 ps at SS, 48.7 ps at TT and 46.0 ps at FF, setup +39.3 ps at SS, and ``make macro-paths`` again not run; closed by release 1.1's run ``signoff_1_1c`` (commit 0bcc547, SIGNOFF PASS): offsets 15.0 to 25.7 ps at FF (15.6 to 32.2 ps at SS), skew 59.8 ps at SS, 48.8 ps at TT and 46.0 ps at FF in both modes, setup +39.8 ps at SS over the whole block, and the worst setup into a bank macro at SS +57.2 ps (bank 1, ``make macro-paths`` after the run), with hold into the macros +12.8 ps or more at FF (``runs/signoff_1_1c.rst``)
   * - R11-3
     - A global-route hold target at the 1st percentile of the estimate's error leaves about one in a hundred repaired endpoints more than 6.4 ps short after extraction, up to about 14 of the 1,368 macro inputs, and that error was measured on the release 1.0 tree.
     - serious
     - The target is the worst tail of the error among hold-repaired endpoints at FF plus a guard, measured again on the first routed release 1.1 layout, and the post-route hold repair on extracted parasitics stays.
     - hold at FF and SS in both modes, and the error's distribution on release 1.1 (release 1.1 sign-off run)
     - target set at 15 ps from the worst error (-10.2 ps) among the endpoints that release 1.0's repair left within 10 ps of its target, plus 5 ps; on the first release 1.1 trial the worst such error was -14.8 ps, no endpoint fell under zero before the ECO and the ECO repaired 2 under 5 ps; the target was kept at 15 ps, not raised to 20 ps, to keep delay cells off the shift paths; in run ``signoff_1_1`` one endpoint fell to -2.0 ps at FF before the ECO, which repaired it, and sign-off hold was met at every corner in both modes (+7.0 ps at FF); that run's error was not measured endpoint by endpoint; in run ``signoff_1_1b`` no endpoint was under the ECO's 5 ps margin before its repair (worst +7.2 ps at FF), and the one hold miss after the ECO (-2.2 ps at FF) came from the ECO's own repair, which buffered the launching flop's output net and left the scan input on a short stub, judged on wire-load models, not from the global-route estimate (``runs/signoff_1_1b.rst``); the error was again not measured endpoint by endpoint (``make hold-error`` not run); in release 1.1's run ``signoff_1_1c`` (commit 0bcc547, SIGNOFF PASS) hold was met at every corner in both modes (+7.1 ps at FF, +11.1 ps at TT, +14.0 ps at SS), no endpoint was under zero on extracted wires before the ECO (worst +5.4 ps at FF), and the ECO, which now judges its own nets on placement estimates, repaired the one endpoint that its slew repair had left under 5 ps; the error measured on that run (``make hold-error``) has its worst tail among hold-repaired endpoints at FF at -10.8 ps in mode func and -12.7 ps in scan shift (queue inputs from ``prim_data``), so the rule gives 18 ps where 15 ps is in use; fix and measurement landed and the release met hold, but the target stays 15 ps in release 1.1 and the 2.3 ps shortfall of its guard was an open item in the README (``runs/signoff_1_1c.rst``); release 1.2 (run ``signoff_1_2``, commit c4c2c01, SIGNOFF PASS) uses 18 ps: hold met at every corner in both modes (+8.1 ps at FF, +17.7 ps at TT, +30.7 ps at SS), no endpoint under the ECO's 5 ps margin before the ECO (worst +9.8 ps at FF), and ``make hold-error`` on that run gives a worst tail of -10.5 ps in mode func and -14.7 ps in scan shift (again the queue inputs from ``prim_data``), so the rule then gave 20 ps, 1.7 ps of guard short (``runs/signoff_1_2.rst``); closed by release 1.3's run ``signoff_1_3`` (commit 2310ae5, SIGNOFF PASS), a new base with the same 18 ps target: hold met at every corner in both modes (+7.8 ps at FF, +14.9 ps at TT, +17.0 ps at SS), no endpoint under the ECO's 5 ps margin on extracted wires before the ECO (worst +12.2 ps at FF), and ``make hold-error`` on that run gives a worst tail among hold-repaired endpoints at FF of -8.8 ps in mode func and -11.8 ps in scan shift (again the queue inputs from ``prim_data``), so the rule gives 17 ps and the 18 ps in use keeps 6.2 ps of guard (``runs/signoff_1_3.rst``)
   * - R11-4
     - A power target of 10 % under release 1.0 (65.36 mW against 72.62 mW) was set before any breakdown, and the bank macro gates alone remove at most one macro clock edge per append, under 6.9 mW for the eight banks at three appends a cycle.
     - minor
     - The power of release 1.0 is broken down by group first, each measure's saving is estimated from that breakdown, and the release target is set from their sum, at least 5 % (at most 68.9 mW).
     - the run record of the power breakdown of release 1.0, and the power check (release 1.1 sign-off run)
     - breakdown made on run ``signoff_1_0b``, measures estimated at 8.21 mW, target 64.4 mW (specification, section Power); run ``signoff_1_1`` drew 64.16 mW (the power check passed; the run is not signed off for other causes); run ``signoff_1_1b`` drew 64.19 mW (passed; not signed off for other causes); closed by release 1.1's run ``signoff_1_1c`` (commit 0bcc547, SIGNOFF PASS), which drew 64.19 mW (estimate on the SRAM model) against the 64.4 mW target (``runs/signoff_1_1c.rst``)
   * - R11-5
     - Gating a register group closer to its use adds gates and enables to the RTL beyond the bank macro gates, which would then escape review.
     - minor
     - Each such gate is listed in the specification with its enable and reset term and reviewed before its RTL, or left to a later release.
     - a row in this table for each such gate, with the bench run that tests it
     - no register group is regated in release 1.1; the groups and their bound of 4.16 mW are left for a later release (specification, section Power)
   * - R12-1
     - The ECO was checked against a base rebuilt by the same run from a tagged commit. A base rebuilt on changed tools (one cell a site away) passes the frozen check against itself, so the new metal would fit a base that was never made, and a checkout without tags cannot build the base at all.
     - serious
     - Release 1.2's RTL, bench and scripts stay as released and release 1.3's RTL and test changes are a patch in ``eco/`` applied to a copy. Release 1.2 records a fingerprint of its base (every instance's master, place and orientation, and each base layer of the GDS), and the release 1.3 rebuild is held to it before the ECO. Releases are named by commit and run (``runs/releases.rst``).
     - ``make fingerprint-check`` in release 1.3's ``make signoff``, and the fault ``base_cell_moved``
     - the fault is caught on the release 1.1 build (``runs/fingerprint_check.rst``); release 1.2's run ``signoff_1_2`` (commit c4c2c01, SIGNOFF PASS) wrote the fingerprint of its base, committed as ``runs/base_fingerprint_1_2``, and its sign-off caught the fault ``base_cell_moved`` (``runs/signoff_1_2.rst``); release 1.3 is a new base, so no rebuild is held to release 1.2's fingerprint, and its run ``signoff_1_3`` wrote its own (``runs/base_fingerprint_1_3``) and caught the fault again (``runs/signoff_1_3.rst``)
   * - R12-2
     - A fabric reset alone set IRQ_STATUS bit 4: after a frame that overflowed, OVERFLOW stays 1, the fabric reset clears the fabric copy, and the next snapshot shows a rise from 0 to 1.
     - serious
     - Bit 4 (DROP) sets only on a rise between two snapshots that both arrived after the last reset of either domain (interface, section Release 1.3: early overflow interrupt).
     - release 1.3 bench tests with a fabric reset and with a core reset after a frame that overflowed
     - the patched copy's bench passed with ``test_drop_reset_fabric`` and ``test_drop_reset_core`` among its tests (``runs/eco_1_3_bench.rst``); closed by release 1.3's run ``signoff_1_3``, whose bench check passed with both tests (``runs/signoff_1_3.rst``)
   * - R12-3
     - The trigger's meaning was not pinned down: following the allocator's exhaustion flag would set the bit in a frame that drops nothing (a pool used up by the start refill).
     - serious
     - The trigger is STATUS.OVERFLOW as the interface defines it, set by a dropped append and carried in every snapshot (interface, section Pool exhaustion).
     - ``test=exhaustion`` (pool used up by the start refill with no drop, and a drop in mid-frame with the time at which the fabric side sees OVERFLOW), and the release 1.3 tests
     - closed by release 1.2's run ``signoff_1_2`` (commit c4c2c01, SIGNOFF PASS): the sign-off bench check passed (16 of 16), with both tests (``test_pool_used_at_start`` and ``test_overflow_in_frame``) in run ``test=exhaustion`` (``runs/signoff_1_2.rst``)
   * - R12-4
     - A 35 um grid over the 297 x 186 um core leaves about 30 points after the bank row and the queue macro, the floorplan has four channels, not eight, and at most one group stands near the AHB registers, where the change needs two or three fabric-clock flops and about 15 gates.
     - moderate
     - A 25 um grid over the south band, groups up the four bank channels and a cluster of four groups at the fabric clock's registers, placed by query after global placement and reported by region and kind.
     - the floorplan check's item ``spares`` (fault ``spare_in_halo``), and the spare picture and table of release 1.2
     - 60 groups (44 in the south band, 12 in the channels, 4 at the AHB registers), 960 cells of 121.6 um2 on a trial placement of release 1.2's netlist; closed by release 1.2's run ``signoff_1_2`` (commit c4c2c01, SIGNOFF PASS): the same 60 groups, the fault ``spare_in_halo`` caught, and the picture ``doc/images/spare_map_1_2.png`` and table ``runs/spare_table_1_2.txt`` (at least 24 NAND2, 12 NOR2, 12 INV, 6 AOI22, 6 OAI22, 6 XOR2, 6 BUFx4 and 12 spare flops within 50 um of every unit; ``u_regs`` 82, 42, 42, 21, 21, 22, 22 and 41)
   * - R12-5
     - Copying the changed registers' fan-in cones misses the read path (``ahb_rdata`` bit 4 is logic to a port), brings in the whole read mux and address decode, and a full-library synthesis picks cells that no spare group holds.
     - moderate
     - The patch is the logic that differs at each changed compare point (the new flops, ``irq`` and the read-data bits), written in terms of release 1.2's own registers and ports and synthesised with only the spare types allowed.
     - equivalence of the ECO's final netlist with the patched RTL, resynthesised, and the list of spares used
     - the patch maps to 40 cells (13 NAND2, 16 NOR2, 9 INV, 2 OAI22) and three spare flops; on the trial base of release 1.2 (byte-equal to the release's) sign-off's ``equiv`` of the ECO's layout against the patched RTL passed (``runs/eco_1_3_trial.rst``); release 1.3 is a new base and does not use the ECO, which is kept in ``eco/release_1_3`` (commit 25b0fef runs it)

Release 1.3 change review
-------------------------

The early overflow interrupt of release 1.3 (IRQ_STATUS.DROP) was specified in
the tile binner interface and specification before its RTL, and reviewed by one
reviewer who saw only the requirements and those two documents and who worked
every reset and mode change through them. The review found no serious fault. It
confirmed the main rule, that DROP is set only on a rise of OVERFLOW between two
snapshots that arrived after the last reset, so that no reset sets DROP by
itself and no port or crossing is added. Its seven findings are below, with the
fix now in the interface and specification. The tests are tasks of
``tb/drop_tests.svh``, which the release 1.3 patch adds to the bench, and they
run after the release 1.2 run of the named ``test=NAME`` in the patched copy
(``make eco-rtl``, configuration ``signoff/binner_eco.toml``).

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 12 8

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R13-1
     - With POOL_BLOCKS = 2048, the pool of both release 1.3 examples, no spare register can be filled, and neither document said when the refill ends, so ``prim_ready`` read literally never rose and a FLUSH taken during the refill never drained. POOL_BLOCKS of 2049 to 2055 left the same gap, and the example's 32 cycles needed a first acceptance 4 cycles after START that no stated figure gave.
     - moderate
     - The refill ends when every spare holds a block or the allocator is exhausted, and ``prim_ready`` rises 3 + n core cycles after START for n spares filled (interface, section Commands). The specification's FLUSH during the refill is withdrawn, because the core refuses it there, and a FLUSH cannot arrive then: the START's handshake makes it wait at least 15 core cycles, and the longest refill ends after 10.
     - ``test_drop_pool_used``, ``test_drop_first`` (run ``test=exhaustion``), both frames on a pool of 2048 blocks
     - passes in the patched bench of run ``eco_1_3_bench`` (patch of commit c27a5f8, ``runs/eco_1_3_bench.rst``) and in the bench check of release 1.3's run ``signoff_1_3`` (``runs/signoff_1_3.rst``)
   * - R13-2
     - The interface gave OVERFLOW 14 core cycles after the fifteenth primitive and 32 after START as exact figures, while the specification's held word written in cycle 11 gave about 26 cycles from START.
     - minor
     - Fixed in part. Both figures are the RTL's for the example (each append of that stream is decided in cycle 12, one behind a held word because the bin's first append needs a read), and the count of 26 leaves out the four cycles from START to the first acceptance and the drop register before OVERFLOW, so they stay as the example's. The interface now derives the bound that matters from stated figures, at least 31 core cycles from START to OVERFLOW against at most 20 between snapshots.
     - ``test_drop_first`` (run ``test=exhaustion``): ``irq`` rises after the fifteenth primitive and within 14 core and 18 fabric cycles of it
     - passes in the patched bench of run ``eco_1_3_bench`` (patch of commit c27a5f8, ``runs/eco_1_3_bench.rst``) and in the bench check of release 1.3's run ``signoff_1_3`` (``runs/signoff_1_3.rst``)
   * - R13-3
     - A frame whose first drop has set DROP completes while ``fabric_rst_n`` is held for 2 us. The first snapshot after the release shows IDLE with OVERFLOW set, so DONE, OVERFLOW and DROP are never set, where the release 1.3 reset row said that DONE and OVERFLOW are set without DROP.
     - moderate
     - The row is conditional: a frame that completes after the first snapshot following the reset sets DONE and OVERFLOW without DROP, and one that completes before sets none of the three.
     - ``test_drop_reset_fabric`` (run ``test=reset_fabric``), with a 10 ns reset after the first drop and a 2 us reset across DONE
     - passes in the patched bench of run ``eco_1_3_bench`` (patch of commit c27a5f8, ``runs/eco_1_3_bench.rst``) and in the bench check of release 1.3's run ``signoff_1_3`` (``runs/signoff_1_3.rst``)
   * - R13-4
     - Outcomes were stated as absolute values where they depend on DROP's earlier value. After a clear and then a core reset DROP reads 0, where the row said it stays set. A frame with no drop after an uncleared drop reads DROP = 1, where the row said it is not set. A clear after the second frame's drop leaves DROP clear, which the two-frame row did not allow, and "every frame after a core reset sets DROP" ignored the reset exceptions.
     - minor
     - Rows now say that DROP keeps its value or that the frame does not set it, the two-frame row gives the late clear, and the core reset sentence says only that the frame before a core reset never keeps a later frame from setting DROP.
     - ``test_drop_frames`` (run ``test=exhaustion``), ``test_drop_reset_core`` (run ``test=reset_core``)
     - passes in the patched bench of run ``eco_1_3_bench`` (patch of commit c27a5f8, ``runs/eco_1_3_bench.rst``) and in the bench check of release 1.3's run ``signoff_1_3`` (``runs/signoff_1_3.rst``)
   * - R13-5
     - A drop 6 ns after ``fabric_rst_n`` rises had no stated outcome. The first snapshot was said to be taken within 8.3 ns of the rise (8.232 ns computed) with no lower bound, so it could be taken at 5 ns and set DROP, or at 8 ns and become the reference.
     - minor
     - The first snapshot is taken between 4.70 ns and 8.23 ns after the rise. A drop whose OVERFLOW is set before 4.70 ns, or before the rise, never sets DROP, one after 8.23 ns always does, and in between either outcome is correct.
     - ``test_drop_reset_fabric`` (run ``test=reset_fabric``): a drop before the reset, and one more than 20 fabric cycles after it
     - passes in the patched bench of run ``eco_1_3_bench`` (patch of commit c27a5f8, ``runs/eco_1_3_bench.rst``) and in the bench check of release 1.3's run ``signoff_1_3`` (``runs/signoff_1_3.rst``)
   * - R13-6
     - The arrival rule stood in both documents in different words. A snapshot with a fresh OVERFLOW that arrives after ``core_rst_n`` falls and before CORE_IN_RESET is set could set DROP by the interface and not by the specification.
     - minor
     - The rule is stated once, in the interface, in terms of CORE_IN_RESET. Such a snapshot was taken before the reset and is judged like any other, which is the 17-cycle window of the core reset row, and snapshots that arrive later while CORE_IN_RESET is set change nothing. The specification refers to the interface.
     - ``test_drop_reset_core`` (run ``test=reset_core``): core resets 6 to 30 core cycles after the fifteenth primitive, with ``irq`` held from the first STATUS read that shows CORE_IN_RESET until after the clear walk
     - passes in the patched bench of run ``eco_1_3_bench`` (patch of commit c27a5f8, ``runs/eco_1_3_bench.rst``) and in the bench check of release 1.3's run ``signoff_1_3`` (``runs/signoff_1_3.rst``)
   * - R13-7
     - The four spare groups in the AHB register region hold 8 NOR2 and 8 INV, and the estimate needs 8 and 7, so NOR2 is used up rather than nearly, and one more NOR2 from the ECO's resynthesis must come from the south band.
     - minor
     - The specification states the margin as it is, and that the ECO takes the nearest free spare of each type, so NOR2 and INV beyond the estimate come from the nearest groups of the south band.
     - the list of spares that the ECO uses, from its layout stage
     - the ECO's trial on release 1.2's base took 46 spares, 26 from the four AHB groups (all eight NOR2) and 17 from five groups of the south band, with no type short (``runs/eco_1_3_trial.rst``); release 1.3 is a new base and does not use the ECO
