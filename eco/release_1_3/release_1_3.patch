--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -2,7 +2,8 @@
 // Every address phase is sampled in flops without reset together with the reset itself, and the
 // response for its data phase is decided there and held in the readyout and response flops. A
 // COMMAND write takes one wait state so that a word with both command bits set can still be
-// answered with ERROR from a flop. Status and counters are read from the last status snapshot.
+// answered with ERROR from a flop. Status and counters are read from the last status snapshot, and
+// IRQ_STATUS.DROP is set when OVERFLOW rises from one snapshot to the next.
 
 module ahb_regs (
   input  logic         clk,
@@ -52,7 +53,7 @@
 
   // Identification: the device code is fixed, and the revision byte comes from tie cells
   localparam logic [23:0] ID_DEVICE   = 24'h42494E;
-  localparam logic [7:0]  ID_REVISION = 8'h01;
+  localparam logic [7:0]  ID_REVISION = 8'h02;
 
   logic [4:0]  address_index;
   logic [7:0]  id_revision;
@@ -82,10 +83,12 @@
   logic        command_start_q;
   logic        command_flush_q;
 
-  logic [3:0]  irq_status_q;
-  logic [3:0]  irq_enable_q;
-  logic [3:0]  irq_set;
+  logic [4:0]  irq_status_q;
+  logic [4:0]  irq_enable_q;
+  logic [4:0]  irq_set;
   logic        snapshot_seen_q;
+  logic        overflow_last_q;
+  logic        overflow_rise;
   logic        done_toggle_q;
   logic        frame_done;
 
@@ -205,20 +208,31 @@
       done_toggle_q <= status_word[4];
   end
 
+  // A rise of OVERFLOW counts only against a snapshot that arrived after both resets
+  assign overflow_rise = status_valid && snapshot_seen_q && status_word[5] && !overflow_last_q;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      overflow_last_q <= 1'b0;
+    else if (status_valid)
+      overflow_last_q <= status_word[5];
+  end
+
   // Interrupts, a new event wins over a clear in the same cycle
-  assign irq_set = {frame_done && status_word[6], frame_done && status_word[5], command_done && command_refused, frame_done};
+  assign irq_set = {overflow_rise, frame_done && status_word[6], frame_done && status_word[5],
+                    command_done && command_refused, frame_done};
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_status_q <= 4'd0;
-      irq_enable_q <= 4'd0;
+      irq_status_q <= 5'd0;
+      irq_enable_q <= 5'd0;
     end else begin
       if (write_done && (phase_index_q == INDEX_IRQ_STATUS))
-        irq_status_q <= (irq_status_q & ~ahb_wdata[3:0]) | irq_set;
+        irq_status_q <= (irq_status_q & ~ahb_wdata[4:0]) | irq_set;
       else
         irq_status_q <= irq_status_q | irq_set;
       if (write_done && (phase_index_q == INDEX_IRQ_ENABLE))
-        irq_enable_q <= ahb_wdata[3:0];
+        irq_enable_q <= ahb_wdata[4:0];
     end
   end
 
@@ -241,8 +255,8 @@
     case (phase_index_q)
       INDEX_ID:          read_value = {ID_DEVICE, id_revision};
       INDEX_STATUS:      read_value = status_value;
-      INDEX_IRQ_STATUS:  read_value = {28'd0, irq_status_q};
-      INDEX_IRQ_ENABLE:  read_value = {28'd0, irq_enable_q};
+      INDEX_IRQ_STATUS:  read_value = {27'd0, irq_status_q};
+      INDEX_IRQ_ENABLE:  read_value = {27'd0, irq_enable_q};
       INDEX_GRID:        read_value = {9'd0, grid_height_q, 9'd0, grid_width_q};
       INDEX_POOL_LO:     read_value = {pool_base_q[31:6], 6'd0};
       INDEX_POOL_HI:     read_value = {24'd0, pool_base_q[39:32]};
--- a/tb/binner_tb.sv
+++ b/tb/binner_tb.sv
@@ -963,6 +963,7 @@
   endfunction
 
   `include "binner_tests.svh"
+  `include "drop_tests.svh"
 
   // Run selection. Each run sits in its own process to keep the generated code of each one small.
   string test_names [12] = '{"workload", "sprites", "large", "axi", "exhaustion", "geometry", "frames", "ahb_errors", "commands", "reset_core", "reset_fabric", "reset_min"};
@@ -1065,6 +1066,7 @@
     if (selected == 0)
       abort($sformatf("unknown test %s", test));
     wait (test_finished);
+    run_drop_tests(test);
     finish_bench();
   end
 
--- a/tb/binner_tests.svh
+++ b/tb/binner_tests.svh
@@ -290,7 +290,7 @@
   wait_idle("clear walk");
 
   // Register file
-  expect_register(REG_ID, 32'h42494E01, "ID");
+  expect_register(REG_ID, 32'h42494E02, "ID");
   expect_register(REG_COMMAND, 32'h0, "COMMAND");
   ahb_access(1'b0, 12'h044, 32'h0, 3'd2, value, first_response);
   if (first_response !== 1'b1)
@@ -673,7 +673,7 @@
   #(DRIVE_SKEW_NS);
   fabric_rst_n = 1'b1;
   ahb_access(1'b0, REG_ID, 32'h0, 3'd2, value, response);
-  if (response !== 1'b0 || value !== 32'h42494E01)
+  if (response !== 1'b0 || value !== 32'h42494E02)
     fail($sformatf("ID read in the first cycle after fabric reset in test mode gave %h (%0d)", value, response));
   wait_fabric_cycles(4);
   test_mode = 1'b0;
@@ -747,7 +747,7 @@
   start_unwanted(small_id, 300, "after both resets");
   ahb_access(1'b0, REG_ID, 32'h0, 3'd2, value, response);
   wait_prims();
-  if (response == 1'b0 && value != 32'h42494E01)
+  if (response == 1'b0 && value != 32'h42494E02)
     fail($sformatf("ID read in the first cycle after reset gave %h with OKAY", value));
   recover_from_core_reset("after both resets");
   run_frame(small_id, case_size[small_id]);
--- a/tb/drop_tests.svh
+++ b/tb/drop_tests.svh
@@ -0,0 +1,511 @@
+// Release 1.3 runs of the early overflow interrupt (IRQ_STATUS.DROP), included in binner_tb
+
+localparam logic [31:0] IRQ_DROP = 32'h10;
+localparam logic [31:0] IRQ_ALL = 32'h1f;
+localparam logic [31:0] ID_RELEASE_1_3 = 32'h42494E02;
+
+// From the interface, Interrupt: the fifteenth append to one bin is the first that a pool of 2048
+// blocks drops, OVERFLOW is set at most 14 core cycles after that primitive is accepted, and DROP
+// at most 17 fabric cycles after OVERFLOW. irq is sampled at the next fabric edge.
+localparam int DROP_PRIMITIVE = 15;
+localparam int DROP_CORE_CYCLES = 14;
+localparam int DROP_FABRIC_CYCLES = 18;
+
+// Acceptance times and the first rise of irq since the last arm
+real  drop_accept_times [$];
+real  drop_irq_rise = -1.0;
+logic drop_irq_seen = 1'b0;
+bit   drop_irq_hold = 1'b0;
+logic drop_irq_held;
+string drop_irq_what;
+
+always @(posedge core_clk) begin
+  if (prim_valid === 1'b1 && prim_ready === 1'b1)
+    drop_accept_times.push_back($realtime);
+end
+
+always @(posedge fabric_clk) begin
+  if (irq === 1'b1 && drop_irq_seen !== 1'b1 && drop_irq_rise < 0.0)
+    drop_irq_rise = $realtime;
+  drop_irq_seen = irq;
+  if (drop_irq_hold && irq !== drop_irq_held)
+    fail($sformatf("%s: irq changed to %b", drop_irq_what, irq));
+end
+
+function automatic void drop_arm();
+  drop_accept_times.delete();
+  drop_irq_rise = -1.0;
+endfunction
+
+function automatic void drop_hold_irq(input logic level, input string what);
+  drop_irq_held = level;
+  drop_irq_what = what;
+  drop_irq_hold = 1'b1;
+endfunction
+
+task automatic expect_drop(input logic level, input string what);
+  logic [31:0] value;
+  read_register(REG_IRQ_STATUS, value);
+  if (value[4] !== level)
+    fail($sformatf("%s: IRQ_STATUS %h, expected DROP %0d", what, value, level));
+endtask
+
+// A frame on bin 0. The stream is offered before START, so that with a pool of 2048 blocks it is
+// accepted from the first edge at which prim_ready is high.
+task automatic drop_frame_start(input int id, input int pool_blocks, input int count);
+  setup_frame(id, POOL_BASE, pool_blocks, HDR_BASE, ATTRIBUTES);
+  prepare_frame();
+  drop_arm();
+  write_register(REG_IRQ_STATUS, 32'hf);
+  start_prims(id, count);
+  write_register(REG_COMMAND, 32'h1);
+  wait_prims();
+endtask
+
+// Waits for the first drop's DROP on irq (enabled), with the bound from the fifteenth acceptance
+task automatic drop_wait_irq(input string what);
+  real bound_ns = real'(DROP_CORE_CYCLES) * period_ns + real'(DROP_FABRIC_CYCLES) * FABRIC_PERIOD_NS;
+  real accepted;
+  wait_fabric_cycles(40);
+  if (drop_accept_times.size() < DROP_PRIMITIVE)
+    abort($sformatf("%s: %0d primitives accepted", what, drop_accept_times.size()));
+  accepted = drop_accept_times[DROP_PRIMITIVE - 1];
+  if (drop_irq_rise < 0.0)
+    fail($sformatf("%s: irq never rose after the first drop", what));
+  else if (drop_irq_rise <= accepted)
+    fail($sformatf("%s: irq rose at %0.3f ns, before the fifteenth primitive at %0.3f ns", what, drop_irq_rise,
+                   accepted));
+  else if (drop_irq_rise - accepted > bound_ns)
+    fail($sformatf("%s: irq rose %0.3f ns after the fifteenth primitive, bound %0.3f ns", what,
+                   drop_irq_rise - accepted, bound_ns));
+endtask
+
+// Register bits and the ID
+task automatic test_drop_register();
+  logic [31:0] value;
+  restore_l2();
+  wait_idle("drop register");
+  expect_register(REG_ID, ID_RELEASE_1_3, "ID of release 1.3");
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+  write_register(REG_IRQ_ENABLE, 32'hffff_ffff);
+  expect_register(REG_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE all written");
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+  expect_register(REG_IRQ_ENABLE, IRQ_DROP, "IRQ_ENABLE DROP alone");
+  write_register(REG_IRQ_STATUS, IRQ_DROP);
+  expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing a clear DROP");
+  if (irq !== 1'b0)
+    fail("drop register: irq high with nothing pending");
+  write_register(REG_IRQ_ENABLE, 32'h0);
+  expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");
+endtask
+
+// Pool used up by START with no drop: fourteen appends fit the head block
+task automatic test_drop_pool_used();
+  int id;
+  logic [31:0] status;
+  load_case("first_beat", id);
+  wait_idle("pool used");
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE - 1);
+  wait_fabric_cycles(60);
+  expect_register(REG_BLOCKS, HEAD_BLOCKS, "pool used: BLOCKS");
+  flush_frame();
+  if (check_irq_status & (IRQ_DROP | IRQ_OVERFLOW))
+    fail($sformatf("pool used: IRQ_STATUS %h at DONE", check_irq_status));
+  if (drop_irq_rise >= 0.0)
+    fail("pool used: irq rose with no drop");
+  read_register(REG_STATUS, status);
+  if (status[STATUS_OVERFLOW])
+    fail($sformatf("pool used: STATUS %h shows OVERFLOW", status));
+  expect_drop(1'b0, "pool used");
+endtask
+
+// Earliest drop of a frame, then a clear and later drops of the same frame
+task automatic test_drop_first();
+  int id;
+  logic [31:0] status;
+  load_case("first_beat", id);
+  wait_idle("first drop");
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE);
+  drop_wait_irq("first drop");
+  read_register(REG_STATUS, status);
+  if (!status[STATUS_RUNNING] || !status[STATUS_OVERFLOW])
+    fail($sformatf("first drop: STATUS %h after DROP", status));
+  expect_register(REG_IRQ_STATUS, IRQ_DROP, "first drop: IRQ_STATUS");
+  $display("first drop: irq %0.1f ns after the fifteenth primitive, %0.1f ns after the first",
+           drop_irq_rise - drop_accept_times[DROP_PRIMITIVE - 1], drop_irq_rise - drop_accept_times[0]);
+
+  // A clear holds for the rest of the frame
+  write_register(REG_IRQ_STATUS, IRQ_DROP);
+  wait_fabric_cycles(1);
+  if (irq !== 1'b0)
+    fail("first drop: irq high after DROP was cleared");
+  drop_hold_irq(1'b0, "first drop, after the clear");
+  send_prims(id, 6);
+  flush_frame(1'b1);
+  drop_irq_hold = 1'b0;
+  if (check_irq_status & IRQ_DROP)
+    fail($sformatf("first drop: IRQ_STATUS %h at DONE after the clear", check_irq_status));
+  expect_register(REG_DROPPED, 32'd7, "first drop: DROPPED");
+endtask
+
+// Drop by the last primitive, with FLUSH at once: DROP comes before DONE. The L2 also answers some
+// writes with an error, so that all four bits that a frame can set are set together.
+task automatic test_drop_last();
+  int id;
+  int polls = 0;
+  logic [31:0] value;
+  bit drop_before_done = 1'b0;
+  load_case("first_beat", id);
+  wait_idle("last drop");
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+  write_register(REG_IRQ_ENABLE, 32'h0);
+  l2.error_interval = 37;
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE);
+  write_register(REG_COMMAND, 32'h2);
+  do begin
+    read_register(REG_IRQ_STATUS, value);
+    polls++;
+    if (value[4] && !value[0])
+      drop_before_done = 1'b1;
+    if (polls > 5000)
+      abort("last drop: DONE never set");
+  end while (!value[0]);
+  if (!drop_before_done)
+    fail($sformatf("last drop: DROP not seen before DONE (IRQ_STATUS %h at DONE)", value));
+  if (value != (IRQ_DONE | IRQ_OVERFLOW | IRQ_AXI_ERROR | IRQ_DROP))
+    fail($sformatf("last drop: IRQ_STATUS %h at DONE", value));
+  if (irq !== 1'b0)
+    fail("last drop: irq high with nothing enabled");
+
+  // Each bit alone raises irq when it is set and enabled
+  for (int i = 0; i < 5; i++) begin
+    write_register(REG_IRQ_ENABLE, 32'h1 << i);
+    wait_fabric_cycles(1);
+    if (irq !== value[i])
+      fail($sformatf("last drop: irq %b with IRQ_STATUS %h and only bit %0d enabled", irq, value, i));
+  end
+
+  // Enable while set, then clear
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+  wait_fabric_cycles(1);
+  if (irq !== 1'b1)
+    fail("last drop: irq low one cycle after DROP was enabled");
+  write_register(REG_IRQ_ENABLE, 32'h0);
+  wait_fabric_cycles(1);
+  if (irq !== 1'b0)
+    fail("last drop: irq high after DROP was disabled");
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+  write_register(REG_IRQ_STATUS, IRQ_DROP);
+  wait_fabric_cycles(1);
+  if (irq !== 1'b0)
+    fail("last drop: irq high after DROP was cleared");
+  expect_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_OVERFLOW | IRQ_AXI_ERROR, "last drop: IRQ_STATUS after DROP was cleared");
+  finish_frame(IRQ_DONE | IRQ_OVERFLOW | IRQ_AXI_ERROR, 1'b1);
+  restore_l2();
+endtask
+
+// Frames in a row, with and without drops, DROP cleared or left set
+task automatic test_drop_frames();
+  int id;
+  load_case("first_beat", id);
+  wait_idle("frames");
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+
+  // Drop, left set
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE);
+  drop_wait_irq("frames, first");
+  flush_frame(1'b1);
+
+  // No drop: DROP keeps its value
+  drop_hold_irq(1'b1, "frames, no drop after a drop");
+  drop_frame_start(id, LARGE_POOL, 2 * DROP_PRIMITIVE);
+  flush_frame();
+  if (check_irq_status & IRQ_OVERFLOW)
+    fail($sformatf("frames: IRQ_STATUS %h after a frame with no drop", check_irq_status));
+  expect_drop(1'b1, "frames, no drop after a drop");
+
+  // Drop again with DROP still set
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE + 3);
+  flush_frame(1'b1);
+  drop_irq_hold = 1'b0;
+  expect_register(REG_DROPPED, 32'd4, "frames, second drop: DROPPED");
+
+  // Cleared before START, set again by the next drop, then cleared for the rest of the frame
+  write_register(REG_IRQ_STATUS, IRQ_DROP);
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE);
+  drop_wait_irq("frames, cleared before START");
+  write_register(REG_IRQ_STATUS, IRQ_DROP);
+  drop_hold_irq(1'b0, "frames, cleared after the drop");
+  send_prims(id, 3);
+  flush_frame(1'b1);
+
+  // No drop with DROP clear
+  drop_frame_start(id, LARGE_POOL, DROP_PRIMITIVE);
+  flush_frame();
+  drop_irq_hold = 1'b0;
+  expect_drop(1'b0, "frames, no drop");
+endtask
+
+// Core reset alone: before the first drop, after it, after DONE of an overflowed frame, and around
+// the drop, where either outcome is correct but nothing changes once CORE_IN_RESET is seen
+task automatic drop_core_reset(input string what);
+  logic [31:0] value;
+  logic response;
+  pulse_core_reset(10.0);
+  ahb_access(1'b0, REG_IRQ_STATUS, 32'h0, 3'd2, value, response);
+  if (response !== 1'b0)
+    fail($sformatf("%s: IRQ_STATUS read in the first cycle after core reset answered ERROR", what));
+  else if (value[4] !== irq)
+    fail($sformatf("%s: IRQ_STATUS %h in the first cycle after core reset, irq %b", what, value, irq));
+  recover_from_core_reset(what);
+endtask
+
+task automatic test_drop_reset_core();
+  int id;
+  logic [31:0] status;
+  load_case("first_beat", id);
+  restore_l2();
+  wait_idle("drop core reset");
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+
+  // Before the first drop
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE - 3);
+  drop_hold_irq(1'b0, "core reset before the first drop");
+  drop_core_reset("core reset before the first drop");
+  drop_irq_hold = 1'b0;
+  expect_drop(1'b0, "core reset before the first drop");
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE);
+  drop_wait_irq("first frame after a core reset");
+
+  // After the first drop, with more drops pending
+  send_prims(id, 4);
+  drop_hold_irq(1'b1, "core reset after the first drop");
+  drop_core_reset("core reset after the first drop");
+  drop_irq_hold = 1'b0;
+  expect_drop(1'b1, "core reset after the first drop");
+  write_register(REG_IRQ_STATUS, IRQ_DROP);
+
+  // After DONE of a frame that overflowed, with DROP cleared
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE + 1);
+  flush_frame(1'b1);
+  write_register(REG_IRQ_STATUS, IRQ_DROP);
+  drop_hold_irq(1'b0, "core reset after an overflowed frame");
+  drop_core_reset("core reset after an overflowed frame");
+  read_register(REG_STATUS, status);
+  if (status[STATUS_OVERFLOW])
+    fail($sformatf("core reset after an overflowed frame: STATUS %h", status));
+  wait_fabric_cycles(40);
+  drop_irq_hold = 1'b0;
+  expect_drop(1'b0, "core reset after an overflowed frame");
+
+  // Around the drop
+  for (int k = 6; k <= 30; k += 6) begin
+    logic level;
+    write_register(REG_IRQ_STATUS, IRQ_DROP);
+    drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE);
+    wait_core_cycles(k);
+    #(DRIVE_SKEW_NS);
+    core_rst_n = 1'b0;
+    wait_status(STATUS_CORE_IN_RESET, 1'b1, 20, "core reset around the drop");
+    level = irq;
+    drop_hold_irq(level, $sformatf("core reset %0d cycles after the fifteenth primitive", k));
+    wait_fabric_cycles(8);
+    core_rst_n = 1'b1;
+    recover_from_core_reset("core reset around the drop");
+    wait_fabric_cycles(40);
+    drop_irq_hold = 1'b0;
+    $display("core reset %0d core cycles after the fifteenth primitive: DROP %0d", k, level);
+  end
+
+  // The next frame's drop sets DROP
+  write_register(REG_IRQ_STATUS, IRQ_DROP);
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE);
+  drop_wait_irq("frame after the core resets");
+  flush_frame(1'b1);
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+endtask
+
+// Fabric reset alone: before the first drop, after it, across the frame's completion, and after DONE
+// of an overflowed frame
+task automatic drop_fabric_reset(input real length_ns, input string what);
+  logic [31:0] value;
+  logic response;
+  #0.29;
+  fabric_rst_n = 1'b0;
+  #(length_ns);
+  @(posedge fabric_clk);
+  #(DRIVE_SKEW_NS);
+  fabric_rst_n = 1'b1;
+  ahb_access(1'b0, REG_IRQ_STATUS, 32'h0, 3'd2, value, response);
+  if (response !== 1'b1)
+    fail($sformatf("%s: read in the first cycle after fabric reset answered OKAY", what));
+  wait_fabric_cycles(3);
+  expect_register(REG_IRQ_STATUS, 32'h0, $sformatf("%s: IRQ_STATUS", what));
+  expect_register(REG_IRQ_ENABLE, 32'h0, $sformatf("%s: IRQ_ENABLE", what));
+endtask
+
+task automatic test_drop_reset_fabric();
+  int id;
+  logic [31:0] status;
+  logic [31:0] value;
+  load_case("first_beat", id);
+  restore_l2();
+  wait_idle("drop fabric reset");
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+
+  // Before the first drop: the drop comes long after the first snapshot
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE - 5);
+  drop_fabric_reset(10.0, "fabric reset before the first drop");
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+  wait_fabric_cycles(20);
+  drop_arm();
+  send_prims(id, 5);
+  wait_fabric_cycles(40);
+  if (drop_irq_rise < 0.0)
+    fail("fabric reset before the first drop: the drop did not set DROP");
+  flush_frame(1'b1);
+  if (!(check_irq_status & IRQ_DROP))
+    fail($sformatf("fabric reset before the first drop: IRQ_STATUS %h at DONE", check_irq_status));
+
+  // After the first drop: DROP is not set again in the frame, DONE and OVERFLOW are
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE);
+  drop_wait_irq("fabric reset after the first drop");
+  drop_fabric_reset(10.0, "fabric reset after the first drop");
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+  drop_hold_irq(1'b0, "fabric reset after the first drop");
+  send_prims(id, 4);
+  flush_frame(1'b1);
+  drop_irq_hold = 1'b0;
+  if ((check_irq_status & (IRQ_DONE | IRQ_OVERFLOW | IRQ_DROP)) != (IRQ_DONE | IRQ_OVERFLOW))
+    fail($sformatf("fabric reset after the first drop: IRQ_STATUS %h at DONE", check_irq_status));
+
+  // Held while the frame completes: nothing is reported
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE + 2);
+  write_register(REG_COMMAND, 32'h2);
+  wait_status(STATUS_COMMAND_BUSY, 1'b0, 100, "FLUSH before a long fabric reset");
+  drop_fabric_reset(2000.0, "fabric reset across DONE");
+  write_register(REG_IRQ_ENABLE, IRQ_ALL);
+  wait_fabric_cycles(60);
+  read_register(REG_STATUS, status);
+  if (status[3:0] != 4'b0001 || !status[STATUS_OVERFLOW])
+    fail($sformatf("fabric reset across DONE: STATUS %h", status));
+  expect_register(REG_IRQ_STATUS, 32'h0, "fabric reset across DONE: IRQ_STATUS");
+  if (irq !== 1'b0)
+    fail("fabric reset across DONE: irq high");
+
+  // After DONE of an overflowed frame: the first snapshot shows OVERFLOW and only becomes the reference
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE);
+  flush_frame(1'b1);
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+  drop_fabric_reset(10.0, "fabric reset after an overflowed frame");
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+  drop_hold_irq(1'b0, "fabric reset after an overflowed frame");
+  wait_fabric_cycles(100);
+  read_register(REG_STATUS, value);
+  if (!value[STATUS_OVERFLOW])
+    fail($sformatf("fabric reset after an overflowed frame: STATUS %h", value));
+  expect_drop(1'b0, "fabric reset after an overflowed frame");
+  drop_irq_hold = 1'b0;
+
+  // The next frame's drop sets DROP
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE);
+  drop_wait_irq("frame after the fabric resets");
+  flush_frame(1'b1);
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+endtask
+
+// Both resets at their minimum length, before and after the first drop
+task automatic drop_both_resets(input string what);
+  logic [31:0] value;
+  logic response;
+  #(DRIVE_SKEW_NS);
+  core_rst_n = 1'b0;
+  #1.3;
+  fabric_rst_n = 1'b0;
+  #8.7;
+  core_rst_n = 1'b1;
+  #1.3;
+  fabric_rst_n = 1'b1;
+  ahb_access(1'b0, REG_IRQ_STATUS, 32'h0, 3'd2, value, response);
+  if (response !== 1'b1)
+    fail($sformatf("%s: read in the first cycle after both resets answered OKAY", what));
+  recover_from_core_reset(what);
+  expect_register(REG_IRQ_STATUS, 32'h0, $sformatf("%s: IRQ_STATUS", what));
+  expect_register(REG_IRQ_ENABLE, 32'h0, $sformatf("%s: IRQ_ENABLE", what));
+endtask
+
+task automatic test_drop_reset_both();
+  int id;
+  load_case("first_beat", id);
+  restore_l2();
+  wait_idle("drop both resets");
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE - 2);
+  drop_both_resets("both resets before the first drop");
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE);
+  drop_wait_irq("first drop after both resets");
+
+  drop_both_resets("both resets after the first drop");
+  write_register(REG_IRQ_ENABLE, IRQ_DROP);
+  drop_hold_irq(1'b0, "after both resets");
+  wait_fabric_cycles(100);
+  drop_irq_hold = 1'b0;
+  drop_frame_start(id, HEAD_BLOCKS, DROP_PRIMITIVE);
+  drop_wait_irq("frame after both resets");
+  flush_frame(1'b1);
+  write_register(REG_IRQ_STATUS, IRQ_ALL);
+endtask
+
+// The release 1.3 runs follow the release 1.2 run of the same name, each in a process of its own
+int drop_selected = 0;
+bit drop_finished = 1'b0;
+
+initial begin : run_drop_exhaustion
+  wait (drop_selected == 1);
+  test_drop_register();
+  test_drop_pool_used();
+  test_drop_first();
+  test_drop_last();
+  test_drop_frames();
+  drop_finished = 1'b1;
+end
+
+initial begin : run_drop_reset_core
+  wait (drop_selected == 2);
+  test_drop_reset_core();
+  drop_finished = 1'b1;
+end
+
+initial begin : run_drop_reset_fabric
+  wait (drop_selected == 3);
+  test_drop_reset_fabric();
+  drop_finished = 1'b1;
+end
+
+initial begin : run_drop_reset_min
+  wait (drop_selected == 4);
+  test_drop_reset_both();
+  drop_finished = 1'b1;
+end
+
+task automatic run_drop_tests(input string test);
+  string runs [4] = '{"exhaustion", "reset_core", "reset_fabric", "reset_min"};
+  foreach (runs[i])
+    if (runs[i] == test)
+      drop_selected = i + 1;
+  if (drop_selected != 0)
+    wait (drop_finished);
+endtask
