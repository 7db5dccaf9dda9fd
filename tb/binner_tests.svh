// Runs of the binner testbench, included in binner_tb

localparam logic [39:0] POOL_BASE = 40'h12_3400_0000;
localparam logic [39:0] HDR_BASE = 40'h80_0001_0000;
localparam logic [11:0] ATTRIBUTES = 12'h523;
localparam int          LARGE_POOL = HEAD_BLOCKS + 8192;

task automatic recover_from_core_reset(input string what);
  stream_abort = 1'b0;
  restore_l2();
  wait_core_cycles(320);
  wait_idle(what);
  expect_cleared_by_core_reset(what);
endtask

// A core reset clears the counters, OVERFLOW and AXI_ERROR, and nothing counts again until a START is
// carried out (tile binner interface, sections STATUS and Resets). Read once the core is idle after the
// clear walk, before any START.
task automatic expect_cleared_by_core_reset(input string what);
  logic [31:0] status;
  read_register(REG_STATUS, status);
  if (status[STATUS_OVERFLOW] !== 1'b0 || status[STATUS_AXI_ERROR] !== 1'b0)
    fail($sformatf("%s: STATUS %h, OVERFLOW or AXI_ERROR not cleared by the core reset", what, status));
  expect_register(REG_PRIMS, 32'h0, $sformatf("%s: PRIMS", what));
  expect_register(REG_APPENDS, 32'h0, $sformatf("%s: APPENDS", what));
  expect_register(REG_DROPPED, 32'h0, $sformatf("%s: DROPPED", what));
  expect_register(REG_BLOCKS, 32'h0, $sformatf("%s: BLOCKS", what));
  expect_register(REG_AXI_ERRORS, 32'h0, $sformatf("%s: AXI_ERRORS", what));
endtask

// Sustained workload
task automatic test_workload();
  int id;
  longint unsigned appends_rate;
  longint unsigned prims_rate;
  longint unsigned beats_rate;
  load_case("workload", id);
  wait_idle("clear walk");
  setup_frame(id, POOL_BASE, HEAD_BLOCKS + 4096, HDR_BASE, ATTRIBUTES);
  start_frame();
  set_window(300, 2000);
  send_prims(id, 5 * case_size[id]);

  appends_rate = per_kcycle(window_appends);
  prims_rate = per_kcycle(longint'(window_last - window_first));
  beats_rate = per_kcycle(window_end_beats - window_start_beats);
  $display("FIGURE appends_per_kcycle %0d", appends_rate);
  $display("FIGURE prims_per_kcycle %0d", prims_rate);
  $display("FIGURE w_beats_per_kcycle %0d", beats_rate);
  if (appends_rate < 3000 || prims_rate < 1000 || beats_rate < 750)
    fail("workload below its throughput targets");

  flush_frame();
endtask

// Sprite stacks and a quad mesh at three appends a cycle
task automatic test_sprites();
  string names [3] = '{"sprite64", "sprite5x3", "quadmesh"};
  int repeats [3] = '{500, 500, 4};
  wait_idle("clear walk");
  for (int i = 0; i < 3; i++) begin
    int id;
    int count;
    longint unsigned rate;
    load_case(names[i], id);
    count = repeats[i] * case_size[id];
    setup_frame(id, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
    start_frame();
    set_window(400, count - 50);
    send_prims(id, count);
    rate = per_kcycle(window_appends);
    $display("FIGURE %s_appends_per_kcycle %0d", names[i], rate);
    if (rate < 3000)
      fail($sformatf("%s below three appends a cycle", names[i]));
    flush_frame();
  end
endtask

// Sliver, full-screen triangles and the clipped-range case
task automatic test_large();
  string names [2] = '{"sliver", "fullscreen"};
  int repeats [2] = '{64, 2};
  int id;
  longint unsigned rate;
  wait_idle("clear walk");
  for (int i = 0; i < 2; i++) begin
    longint unsigned cycles;
    longint unsigned total;
    load_case(names[i], id);
    setup_frame(id, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
    start_frame();
    send_prims(id, repeats[i] * case_size[id]);
    total = expected_appends();
    wait_appends(total, cycles);
    $display("FIGURE %s_appends_per_kcycle %0d", names[i], (1000 * total) / cycles);
    flush_frame();
  end

  load_case("clipped", id);
  setup_frame(id, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  set_window(100, 480);
  send_prims(id, 8 * case_size[id]);
  rate = per_kcycle(longint'(window_last - window_first));
  $display("FIGURE clipped_prims_per_kcycle %0d", rate);
  if (rate < 1000)
    fail("the clipped-range primitives slow the stream");
  flush_frame();
endtask

// AXI back-pressure and error responses
task automatic test_axi();
  int traffic;
  int mixed_id;
  int small_id;
  int backlog;
  longint unsigned rate;
  load_case("workload", traffic);
  load_case("mixed", mixed_id);
  load_case("small", small_id);
  wait_idle("clear walk");

  l2.aw_ready_percent = 60;
  l2.w_ready_percent = 50;
  l2.b_latency_min = 0;
  l2.b_latency_max = 300;
  setup_frame(traffic, POOL_BASE, LARGE_POOL, HDR_BASE, 12'hf7f);
  start_frame();
  start_prims(traffic, 2 * case_size[traffic], 10);
  begin : hold_aw
    // Hold AW back so that W runs ahead of it
    wait_core_cycles(400);
    l2.aw_ready_percent = 0;
    wait_core_cycles(200);
    l2.aw_ready_percent = 60;
  end
  wait_prims();
  flush_frame();
  $display("W ahead of AW by up to %0d, %0d writes outstanding at most", l2.w_lead_max, l2.outstanding_max);
  if (l2.w_lead_max == 0)
    fail("no W was accepted ahead of its AW");

  l2.error_interval = 37;
  setup_frame(mixed_id, 40'h00_4000_0040, LARGE_POOL, 40'hff_ffff_0000, 12'h000);
  start_frame();
  send_prims(mixed_id, case_size[mixed_id], 10);
  flush_frame();
  if (l2.errors_sent == errors_at_start)
    fail("no error response was sent");

  restore_l2();
  run_frame(small_id, case_size[small_id]);

  // Write channel held until the input queue is full, then released. The stream must recover to
  // one primitive a cycle while the backlog still passes through the queue macro.
  setup_frame(traffic, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  l2.aw_ready_percent = 0;
  l2.w_ready_percent = 0;
  start_prims(traffic, 4 * case_size[traffic]);
  begin : fill_queue
    int low = 0;
    int cycles = 0;
    while (low < 64 && cycles < 5000) begin
      @(posedge core_clk);
      low = (prim_ready === 1'b1) ? 0 : low + 1;
      cycles++;
    end
    if (low < 64)
      fail("the write channel stall never reached the primitive port");
  end
  backlog = frame_accepted;
  restore_l2();
  set_window(backlog + 300, backlog + 1300);
  wait_prims();
  rate = per_kcycle(longint'(window_last - window_first));
  $display("%0d primitives held at the release", backlog);
  $display("FIGURE backlog_prims_per_kcycle %0d", rate);
  if (rate < 1000)
    fail("the stream did not recover to one primitive a cycle after the write channel stall");
  flush_frame();
endtask

// AXI_ERRORS stops at 0xFFFF. Every primitive covers the whole of a 4 x 2 grid, one bin in each
// bank, so the write channel sets the pace at about one beat a cycle, and 32,600 of them give
// 69,552 pool beats and 512 header beats, every one answered SLVERR, DECERR or EXOKAY in turn.
task automatic add_full_grid_case(output int id);
  logic [127:0] word;
  id = find_case("full_grid");
  if (id >= 0)
    return;
  id = case_count;
  case_count++;
  case_name[id] = "full_grid";
  case_width[id] = 4;
  case_height[id] = 2;
  case_size[id] = 1;
  case_first[id] = case_words.size();

  // Vertices at (-64, -64), (1024, -64) and (-64, 1024) pixels, 4 fraction bits
  word = '0;
  word[15:0] = 16'hfc00;
  word[31:16] = 16'hfc00;
  word[47:32] = 16'h4000;
  word[63:48] = 16'hfc00;
  word[79:64] = 16'hfc00;
  word[95:80] = 16'h4000;
  case_words.push_back(word);
  case_bin_start.push_back(case_bins.size());
  case_bin_count.push_back(8);
  for (int b = 0; b < 8; b++)
    case_bins.push_back(b);
endtask

task automatic test_axi_error_limit();
  int id;
  int sent;
  logic [31:0] errors;
  logic [31:0] status;
  add_full_grid_case(id);
  wait_idle("before axi_error_limit");
  restore_l2();
  l2.error_interval = 1;
  setup_frame(id, POOL_BASE, HEAD_BLOCKS + 24576, HDR_BASE, ATTRIBUTES);
  start_frame();
  send_prims(id, 32600);
  write_register(REG_COMMAND, 32'h2);
  finish_frame(IRQ_DONE | IRQ_AXI_ERROR);
  sent = l2.errors_sent - errors_at_start;
  restore_l2();

  read_register(REG_AXI_ERRORS, errors);
  if (sent <= 32'hffff || errors !== 32'hffff)
    fail($sformatf("axi_error_limit: AXI_ERRORS reads %h after %0d error responses", errors, sent));
  read_register(REG_STATUS, status);
  if (!status[STATUS_AXI_ERROR])
    fail($sformatf("axi_error_limit: STATUS %h has no AXI_ERROR", status));
  $display("axi_error_limit: %0d error responses in one frame, AXI_ERRORS %h, STATUS %h, IRQ_STATUS %h at DONE", sent,
           errors, status, check_irq_status);
endtask

// Pool exhaustion
task automatic test_exhaustion();
  int id;
  longint unsigned rate;
  logic [31:0] dropped;
  load_case("workload", id);
  wait_idle("clear walk");
  setup_frame(id, POOL_BASE, HEAD_BLOCKS + 48, HDR_BASE, ATTRIBUTES);
  start_frame();
  set_window(200, 800);
  send_prims(id, 2 * case_size[id]);
  rate = per_kcycle(longint'(window_last - window_first));
  $display("FIGURE exhaustion_prims_per_kcycle %0d", rate);
  if (rate < 1000)
    fail("the stream slowed down while the pool was exhausted");
  flush_frame(1'b1);
  read_register(REG_DROPPED, dropped);
  if (dropped == 0)
    fail("the pool was never exhausted");

  run_frame(id, case_size[id]);
endtask

// Pool used up by the START refill in a frame that drops nothing. The refill takes blocks 2048 to
// 2055, which leaves the allocator exhausted, and bin 0 then takes bank 0's spare at its fifteenth
// entry and never needs another block.
task automatic test_pool_used_at_start();
  int id;
  int polls = 0;
  int overflow_reads = 0;
  logic [31:0] status;
  logic [31:0] value;
  logic [31:0] dropped;
  load_case("first_beat", id);
  wait_idle("before pool_used_at_start");
  setup_frame(id, POOL_BASE, HEAD_BLOCKS + 8, HDR_BASE, ATTRIBUTES);
  start_frame();
  wait_fabric_cycles(20);
  expect_register(REG_BLOCKS, HEAD_BLOCKS + 8, "pool_used_at_start: BLOCKS after the refill");

  start_prims(id, 20);
  while (!stream_done) begin
    read_register(REG_STATUS, status);
    polls++;
    overflow_reads += int'(status[STATUS_OVERFLOW]);
    if (status[STATUS_OVERFLOW])
      fail($sformatf("pool_used_at_start: STATUS %h shows OVERFLOW while no append was dropped", status));
  end
  wait_prims();

  write_register(REG_COMMAND, 32'h2);
  do begin
    read_register(REG_STATUS, status);
    polls++;
    overflow_reads += int'(status[STATUS_OVERFLOW]);
    if (status[STATUS_OVERFLOW])
      fail($sformatf("pool_used_at_start: STATUS %h shows OVERFLOW in the flush", status));
  end while (!status[STATUS_IDLE] && polls < 5000);
  finish_frame(IRQ_DONE);
  if (check_irq_status & IRQ_OVERFLOW)
    fail($sformatf("pool_used_at_start: IRQ_STATUS %h at DONE shows OVERFLOW", check_irq_status));
  expect_register(REG_DROPPED, 32'h0, "pool_used_at_start: DROPPED");
  read_register(REG_STATUS, status);
  if (status[STATUS_OVERFLOW])
    fail($sformatf("pool_used_at_start: STATUS %h after DONE shows OVERFLOW", status));
  read_register(REG_BLOCKS, value);
  read_register(REG_DROPPED, dropped);
  $display("pool_used_at_start: BLOCKS %0d of a %0d-block pool, DROPPED %0d, OVERFLOW in %0d of %0d STATUS reads, IRQ_STATUS %h at DONE",
           value, HEAD_BLOCKS + 8, dropped, overflow_reads, polls, check_irq_status);
endtask

// First dropped append in mid-frame. Bin 0 fills its head block and its second block up to the
// link with 29 entries, and the 30th needs a third block from the used-up pool. The interface
// bounds the time from the drop to OVERFLOW at the registers, and the drop itself comes at most
// FIRST_WRITE_LIMIT - 1 edges after the primitive is accepted.
task automatic test_overflow_in_frame();
  int id;
  int polls = 0;
  logic [31:0] status;
  real edge_time;
  real bound_ns = real'(FIRST_WRITE_LIMIT - 1) * period_ns + real'(OVERFLOW_FABRIC_CYCLES) * FABRIC_PERIOD_NS;
  real last_clear = -1.0;
  real first_set = -1.0;
  load_case("first_beat", id);
  wait_idle("before overflow_in_frame");
  setup_frame(id, POOL_BASE, HEAD_BLOCKS + 8, HDR_BASE, ATTRIBUTES);
  start_frame();
  send_prims(id, 29);
  wait_core_cycles(80);
  read_register(REG_STATUS, status);
  if (status[STATUS_OVERFLOW])
    fail($sformatf("overflow_in_frame: STATUS %h shows OVERFLOW before any drop", status));

  // Polls back to back from the moment the 30th primitive is offered
  start_prims(id, 1);
  while (first_set < 0.0 && polls < 200) begin
    read_status_timed(status, edge_time);
    polls++;
    if (status[STATUS_OVERFLOW])
      first_set = edge_time;
    else
      last_clear = edge_time;
  end
  wait_prims();
  if (first_set < 0.0)
    abort("overflow_in_frame: OVERFLOW never set after the drop");
  if (last_clear - last_accept_time >= bound_ns)
    fail($sformatf("overflow_in_frame: STATUS read at %0.3f ns shows no OVERFLOW, %0.3f ns after the dropped primitive (bound %0.3f ns)",
                   last_clear, last_clear - last_accept_time, bound_ns));
  $display("overflow_in_frame: OVERFLOW first read %0.1f fabric cycles after the dropped primitive was accepted (bound %0.1f)",
           (first_set - last_accept_time) / FABRIC_PERIOD_NS, bound_ns / FABRIC_PERIOD_NS);

  // More drops, and OVERFLOW set to the end of the frame and in the DONE snapshot
  start_prims(id, 10);
  while (!stream_done) begin
    read_register(REG_STATUS, status);
    if (!status[STATUS_OVERFLOW])
      fail($sformatf("overflow_in_frame: STATUS %h lost OVERFLOW in the frame", status));
  end
  wait_prims();
  write_register(REG_COMMAND, 32'h2);
  polls = 0;
  do begin
    read_register(REG_STATUS, status);
    polls++;
    if (!status[STATUS_OVERFLOW])
      fail($sformatf("overflow_in_frame: STATUS %h lost OVERFLOW in the flush", status));
  end while (!status[STATUS_IDLE] && polls < 5000);
  finish_frame(IRQ_DONE | IRQ_OVERFLOW, 1'b1);
  expect_register(REG_DROPPED, 32'd11, "overflow_in_frame: DROPPED");
  read_register(REG_STATUS, status);
  if (!status[STATUS_OVERFLOW])
    fail($sformatf("overflow_in_frame: STATUS %h after DONE has no OVERFLOW", status));
endtask

// Off-screen, degenerate and extreme primitives on several grids
task automatic test_geometry();
  string names [5] = '{"geom60x34", "geom61x32", "geom64x32", "geom13x64", "geom1x1"};
  wait_idle("clear walk");
  foreach (names[i]) begin
    int id;
    load_case(names[i], id);
    run_frame(id, case_size[id], 20);
  end
endtask

// Two frames on one pool
task automatic test_frames();
  int first;
  int second;
  load_case("frame1", first);
  load_case("frame2", second);
  offer_unwanted(first, 400, "before the first START");
  wait_idle("clear walk");
  offer_unwanted(first, 40, "before the first START");

  setup_frame(first, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  send_prims(first, case_size[first], 10);
  flush_frame();
  offer_unwanted(first, 100, "between two frames");

  // The second frame begins with the bins that the first one ended with
  setup_frame(second, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  send_prims(second, case_size[second]);
  flush_frame();
endtask

// Acceptance to the first beat at the ports, for a bin that holds three staged entries
task automatic test_latency();
  int id;
  int aw_cycles = -1;
  int w_cycles = -1;
  longint unsigned beats_before;
  load_case("latency", id);
  wait_idle("clear walk");
  setup_frame(id, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  send_prims(id, 3);
  wait_core_cycles(100);
  beats_before = l2.w_count;

  // Cycles count from the edge that accepts the primitive; a valid first seen at edge n
  // was raised in cycle n - 1.
  send_prims(id, 1);
  for (int cycle = 1; cycle <= 200 && (aw_cycles < 0 || w_cycles < 0); cycle++) begin
    @(posedge core_clk);
    if (axi_awvalid === 1'b1 && aw_cycles < 0)
      aw_cycles = cycle - 1;
    if (axi_wvalid === 1'b1 && w_cycles < 0)
      w_cycles = cycle - 1;
  end
  $display("FIGURE latency_awvalid_cycles %0d", aw_cycles);
  $display("FIGURE latency_wvalid_cycles %0d", w_cycles);
  if (aw_cycles < 0 || aw_cycles > FIRST_WRITE_LIMIT + FLUSH_PATH_CYCLES
      || w_cycles < 0 || w_cycles > FIRST_WRITE_LIMIT + FLUSH_PATH_CYCLES)
    fail($sformatf("first beat at the ports after %0d (AW) and %0d (W) cycles, limit %0d", aw_cycles, w_cycles,
                   FIRST_WRITE_LIMIT + FLUSH_PATH_CYCLES));
  wait_core_cycles(20);
  if (l2.w_count != beats_before + 1)
    fail($sformatf("%0d beats written for the fourth entry", l2.w_count - beats_before));
  flush_frame();
endtask

// Bank macro clock duty. A macro is clocked only for a walk, a head read or a merged write, so a
// frame gives it at most two edges per append and two per word of the flush walk, and a running
// frame with no primitive and an idle core give it none.
task automatic test_macro_duty();
  int id;
  longint unsigned edges_start;
  longint unsigned frame_edges;
  longint unsigned budget;
  longint unsigned idle_edges;
  longint unsigned running_edges;
  logic [31:0] appends;
  logic [31:0] dropped;
  load_case("small", id);
  wait_idle("before macro_enable_duty");
  setup_frame(id, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  edges_start = macro_activity::bank_edges;
  start_frame();
  wait_core_cycles(200);
  running_edges = macro_activity::bank_edges - edges_start;
  if (running_edges != 0)
    fail($sformatf("macro_enable_duty: %0d bank macro clock edges in a running frame with no primitive",
                   running_edges));

  send_prims(id, case_size[id]);
  flush_frame();
  read_register(REG_APPENDS, appends);
  read_register(REG_DROPPED, dropped);
  frame_edges = macro_activity::bank_edges - edges_start;
  budget = 2 * (longint'(appends) + longint'(dropped)) + 8 * 2 * 256;
  if (frame_edges > budget)
    fail($sformatf("macro_enable_duty: %0d bank macro clock edges in a frame of %0d appends, at most %0d", frame_edges,
                   appends, budget));

  edges_start = macro_activity::bank_edges;
  wait_core_cycles(200);
  idle_edges = macro_activity::bank_edges - edges_start;
  if (idle_edges != 0)
    fail($sformatf("macro_enable_duty: %0d bank macro clock edges while the core is idle", idle_edges));
  $display("macro_enable_duty: %0d bank macro clock edges in a frame of %0d appends (at most %0d), %0d and %0d in 200 cycles running and idle with no primitive",
           frame_edges, appends, budget, running_edges, idle_edges);
endtask

// Register file, refused commands and writes while a command is in flight
task automatic expect_field(input logic [11:0] address, input logic [31:0] written, input logic [31:0] field);
  logic [31:0] value;
  write_register(address, written);
  read_register(address, value);
  if ((value & field) != (written & field))
    fail($sformatf("register %h reads %h after writing %h", address, value, written));
endtask

task automatic expect_refused(input string what);
  logic [31:0] irq_status;
  logic [31:0] status;
  wait_irq_status(IRQ_REFUSED, 200, what, irq_status);
  if (irq_status & IRQ_DONE)
    fail($sformatf("%s: DONE set by a refused command", what));
  write_register(REG_IRQ_STATUS, IRQ_REFUSED);
  wait_status(STATUS_COMMAND_BUSY, 1'b0, 100, what);
endtask

task automatic test_commands();
  int id;
  logic [31:0] value;
  logic [31:0] status;
  logic first_response;
  logic second_response;
  logic [11:0] setup_registers [6] = '{REG_GRID, REG_POOL_BASE_LO, REG_POOL_BASE_HI, REG_POOL_BLOCKS,
                                      REG_HDR_BASE_LO, REG_AXI_ATTR};
  int leads [3] = '{1, 2, 5};
  load_case("small", id);
  wait_idle("clear walk");

  // Register file
  expect_register(REG_ID, 32'h42494E02, "ID");
  expect_register(REG_COMMAND, 32'h0, "COMMAND");
  ahb_access(1'b0, 12'h044, 32'h0, 3'd2, value, first_response);
  if (first_response !== 1'b1)
    fail("read of an unused offset answered OKAY");
  ahb_access(1'b1, 12'hffc, 32'h0, 3'd2, value, first_response);
  if (first_response !== 1'b1)
    fail("write to an unused offset answered OKAY");
  write_register(REG_IRQ_ENABLE, 32'h0);
  ahb_access(1'b1, REG_IRQ_ENABLE, 32'hf, 3'd0, value, first_response);
  if (first_response !== 1'b1)
    fail("byte write answered OKAY");
  ahb_access(1'b0, REG_ID, 32'h0, 3'd1, value, first_response);
  if (first_response !== 1'b1)
    fail("halfword read answered OKAY");
  expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a byte write");
  expect_field(REG_GRID, 32'hffff_ffff, 32'h007f_007f);
  expect_field(REG_POOL_BASE_LO, 32'hffff_ffff, 32'hffff_ffc0);
  expect_field(REG_POOL_BASE_HI, 32'hffff_ffff, 32'h0000_00ff);
  expect_field(REG_POOL_BLOCKS, 32'hffff_ffff, 32'h00ff_ffff);
  expect_field(REG_HDR_BASE_LO, 32'hffff_ffff, 32'hffff_ffc0);
  expect_field(REG_HDR_BASE_HI, 32'hffff_ffff, 32'h0000_00ff);
  expect_field(REG_AXI_ATTR, 32'hffff_ffff, 32'h0000_0f7f);
  expect_field(REG_IRQ_ENABLE, 32'h0000_000f, 32'h0000_000f);
  read_register(REG_POOL_BASE_LO, value);
  if (value[5:0] != 6'd0)
    fail("POOL_BASE_LO bits 5:0 do not read 0");

  // Behind another slave's wait states
  foreach (leads[i]) begin
    ahb_access_shaped(1'b1, REG_IRQ_ENABLE, 32'(i + 3), leads[i], 2'b10, value, first_response);
    ahb_access_shaped(1'b0, REG_IRQ_ENABLE, 32'h0, leads[i], 2'b10, value, second_response);
    if (first_response !== 1'b0 || second_response !== 1'b0 || value !== 32'(i + 3))
      fail($sformatf("IRQ_ENABLE behind %0d wait states reads %h (%0d, %0d)", leads[i] - 1, value, first_response,
                     second_response));
    ahb_access_shaped(1'b1, 12'h080, 32'h0, leads[i], 2'b10, value, first_response);
    if (first_response !== 1'b1)
      fail($sformatf("write to offset 080 behind %0d wait states answered OKAY", leads[i] - 1));
  end

  // IDLE and BUSY are not transfers
  write_register(REG_IRQ_STATUS, 32'hf);
  write_register(REG_IRQ_ENABLE, 32'h0);
  for (int trans = 0; trans < 2; trans++) begin
    ahb_access_shaped(1'b1, REG_IRQ_ENABLE, 32'hf, 0, 2'(trans), value, first_response);
    ahb_access_shaped(1'b1, REG_COMMAND, 32'h1, 0, 2'(trans), value, second_response);
    if (first_response !== 1'b0 || second_response !== 1'b0)
      fail($sformatf("HTRANS %0d answered ERROR", trans));
  end
  wait_fabric_cycles(40);
  expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after IDLE and BUSY writes");
  expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after IDLE and BUSY writes to COMMAND");
  read_register(REG_STATUS, status);
  if (status[3:0] != 4'b0001)
    fail($sformatf("STATUS %h after IDLE and BUSY writes to COMMAND", status));

  // Both command bits at once
  write_register(REG_IRQ_STATUS, 32'hf);
  write_expect_error(REG_COMMAND, 32'h3, "START and FLUSH together");
  wait_fabric_cycles(40);
  expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after START and FLUSH together");

  // FLUSH outside a frame, with the interrupt enabled for refusals only
  write_register(REG_IRQ_ENABLE, IRQ_REFUSED);
  write_register(REG_COMMAND, 32'h2);
  wait_irq_status(IRQ_REFUSED, 200, "FLUSH outside a frame", value);
  wait_fabric_cycles(2);
  if (irq !== 1'b1)
    fail("irq low with REFUSED pending and enabled");
  read_register(REG_STATUS, status);
  if (status[3:0] != 4'b0001)
    fail($sformatf("STATUS %h after a refused FLUSH", status));
  write_register(REG_IRQ_STATUS, IRQ_REFUSED);
  wait_fabric_cycles(2);
  if (irq !== 1'b0)
    fail("irq stays high after REFUSED was cleared");
  write_register(REG_IRQ_ENABLE, 32'hf);

  // Illegal grids
  write_register(REG_GRID, {9'd0, 7'd34, 9'd0, 7'd64});
  write_register(REG_COMMAND, 32'h1);
  expect_refused("START on a 64 x 34 grid");
  write_register(REG_GRID, {9'd0, 7'd10, 9'd0, 7'd0});
  write_register(REG_COMMAND, 32'h1);
  expect_refused("START on a grid of width 0");
  write_register(REG_GRID, {9'd0, 7'd0, 9'd0, 7'd10});
  write_register(REG_COMMAND, 32'h1);
  expect_refused("START on a grid of height 0");
  write_register(REG_GRID, {9'd0, 7'd2, 9'd0, 7'd65});
  write_register(REG_COMMAND, 32'h1);
  expect_refused("START on a grid of width 65");
  read_register(REG_STATUS, status);
  if (status[STATUS_RUNNING])
    fail("a refused START began a frame");

  // START and a GRID write in the next transfer
  setup_frame(id, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  prepare_frame();
  write_register(REG_IRQ_STATUS, 32'hf);
  ahb_write_pair(REG_COMMAND, 32'h1, REG_GRID, {9'd0, 7'd10, 9'd0, 7'd20}, first_response, second_response);
  if (first_response !== 1'b0 || second_response !== 1'b1)
    fail($sformatf("START then GRID answered %0d and %0d, expected OKAY and ERROR", first_response,
                   second_response));
  expect_register(REG_GRID, {9'd0, frame_height, 9'd0, frame_width}, "GRID after a write during START");
  wait_status(STATUS_RUNNING, 1'b1, 200, "start");
  send_prims(id, 40);

  // START during the frame
  write_register(REG_COMMAND, 32'h1);
  expect_refused("START during a frame");
  read_register(REG_STATUS, status);
  if (!status[STATUS_RUNNING])
    fail($sformatf("STATUS %h: the frame stopped after a refused START", status));
  send_prims(id, 20);

  // Set-up and command writes while a command crosses
  ahb_write_pair(REG_COMMAND, 32'h1, REG_COMMAND, 32'h2, first_response, second_response);
  if (first_response !== 1'b0 || second_response !== 1'b1)
    fail("COMMAND written while a command crosses was not answered ERROR");
  expect_refused("START during a frame");
  foreach (setup_registers[i]) begin
    logic [31:0] old_value;
    read_register(setup_registers[i], old_value);
    ahb_write_pair(REG_COMMAND, 32'h1, setup_registers[i], 32'h0000_0005, first_response, second_response);
    if (first_response !== 1'b0 || second_response !== 1'b1)
      fail($sformatf("write to %h while a command crosses was not answered ERROR", setup_registers[i]));
    expect_register(setup_registers[i], old_value, "set-up register written while a command crosses");
    expect_refused("START during a frame");
  end
  send_prims(id, 20);

  // Set-up writes during the frame do not move it
  write_register(REG_GRID, {9'd0, 7'd10, 9'd0, 7'd20});
  write_register(REG_POOL_BASE_LO, 32'h0000_1000);
  write_register(REG_POOL_BASE_HI, 32'h0000_0001);
  write_register(REG_POOL_BLOCKS, 32'd2100);
  write_register(REG_HDR_BASE_LO, 32'h0000_2000);
  write_register(REG_HDR_BASE_HI, 32'h0000_0002);
  write_register(REG_AXI_ATTR, 32'h0000_0000);
  send_prims(id, case_size[id] - 80);

  // FLUSH and START while the flush runs are refused, and the frame still completes
  // FLUSHING comes with a snapshot, which may arrive up to 16 fabric cycles after COMMAND_BUSY falls
  write_register(REG_COMMAND, 32'h2);
  wait_status(STATUS_COMMAND_BUSY, 1'b0, 100, "FLUSH");
  wait_fabric_cycles(16);
  read_register(REG_STATUS, status);
  if (status[3:0] != 4'b0100)
    fail($sformatf("STATUS %h after FLUSH, expected flushing", status));
  write_register(REG_COMMAND, 32'h2);
  wait_status(STATUS_COMMAND_BUSY, 1'b0, 100, "FLUSH during the flush");
  write_register(REG_COMMAND, 32'h1);
  finish_frame(IRQ_DONE | IRQ_REFUSED);
endtask

// A refused command sets REFUSED at the fabric edge at which COMMAND_BUSY falls. The command write
// is followed at once by reads of STATUS and IRQ_STATUS in turn, one a fabric cycle, so no read
// may show REFUSED while a later one shows COMMAND_BUSY, or the reverse. Reads one a cycle cannot
// tell a single cycle between the two, and each command is sent twice, once with STATUS read first
// and once with IRQ_STATUS first, so that a gap of two cycles is seen whichever comes first.
task automatic expect_refused_with_busy(input logic [31:0] command, input bit status_first, input string what);
  localparam int READS = 48;
  bit refused_seen = 1'b0;
  bit busy_fallen = 1'b0;
  int reads_after = 0;
  string read_values = "";
  write_register(REG_IRQ_STATUS, 32'h1f);
  ahb_claim();
  ahb_burst_write[0] = 1'b1;
  ahb_burst_address[0] = REG_COMMAND;
  ahb_burst_data[0] = command;
  for (int i = 1; i <= READS; i++) begin
    ahb_burst_write[i] = 1'b0;
    ahb_burst_address[i] = ((i % 2 == 1) == status_first) ? REG_STATUS : REG_IRQ_STATUS;
  end
  ahb_burst(READS + 1);
  if (ahb_burst_response[0] !== 1'b0)
    fail($sformatf("%s: COMMAND write answered ERROR", what));

  for (int i = 1; i <= READS; i++) begin
    logic [31:0] value = ahb_burst_read_data[i];
    string name = (ahb_burst_address[i] == REG_STATUS) ? "STATUS" : "IRQ_STATUS";
    if (ahb_burst_response[i] !== 1'b0)
      fail($sformatf("%s: read %0d answered ERROR", what, i));
    if (i <= 12)
      read_values = {read_values, $sformatf(" %s %h", name, value[7:0])};
    if (ahb_burst_address[i] == REG_STATUS) begin
      if (i <= 2 && !value[STATUS_COMMAND_BUSY])
        fail($sformatf("%s: STATUS %h in the transfer after the COMMAND write has no COMMAND_BUSY", what, value));
      if (refused_seen && value[STATUS_COMMAND_BUSY])
        fail($sformatf("%s: STATUS read %0d shows COMMAND_BUSY after a read of REFUSED", what, i));
      if (!value[STATUS_COMMAND_BUSY])
        busy_fallen = 1'b1;
    end else begin
      if (busy_fallen && !(value & IRQ_REFUSED))
        fail($sformatf("%s: IRQ_STATUS read %0d shows no REFUSED after COMMAND_BUSY fell", what, i));
      if (value & IRQ_DONE)
        fail($sformatf("%s: DONE set by a refused command", what));
      if (value & IRQ_REFUSED)
        refused_seen = 1'b1;
    end
    if (refused_seen && busy_fallen)
      reads_after++;
  end
  $display("%s:%s", what, read_values);
  if (reads_after < 4)
    fail($sformatf("%s: REFUSED %0d and COMMAND_BUSY fallen %0d within %0d reads", what, refused_seen, busy_fallen,
                   READS));
  write_register(REG_IRQ_STATUS, IRQ_REFUSED);
endtask

task automatic test_refused_timing();
  int id;
  load_case("small", id);
  wait_idle("before refused_timing");
  expect_refused_with_busy(32'h2, 1'b1, "refused_timing: FLUSH while idle");
  expect_refused_with_busy(32'h2, 1'b0, "refused_timing: FLUSH while idle");

  write_register(REG_GRID, {9'd0, 7'd34, 9'd0, 7'd64});
  expect_refused_with_busy(32'h1, 1'b1, "refused_timing: START on a 64 x 34 grid");
  expect_refused_with_busy(32'h1, 1'b0, "refused_timing: START on a 64 x 34 grid");

  setup_frame(id, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  wait_status(STATUS_COMMAND_BUSY, 1'b0, 100, "start");
  send_prims(id, 20);
  expect_refused_with_busy(32'h1, 1'b1, "refused_timing: START during a frame");
  expect_refused_with_busy(32'h1, 1'b0, "refused_timing: START during a frame");
  send_prims(id, case_size[id] - 20);
  flush_frame();
endtask

// Core reset alone
task automatic test_reset_core();
  int traffic;
  int small_id;
  logic [31:0] value;
  logic [31:0] status;
  logic response;
  bit w_ahead = 1'b0;
  bit stalled = 1'b0;
  load_case("workload", traffic);
  load_case("small", small_id);
  wait_idle("clear walk");
  expect_cleared_by_core_reset("after power-on");

  // Mid-traffic, with writes outstanding and a W ahead of its AW
  l2.b_latency_min = 80;
  l2.b_latency_max = 120;
  setup_frame(traffic, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  write_register(REG_IRQ_STATUS, 32'hf);
  start_prims(traffic, case_size[traffic]);
  begin : w_before_aw
    int cycles = 0;
    while (l2.outstanding < 16 && cycles < 3000) begin
      @(posedge core_clk);
      cycles++;
    end
    l2.aw_ready_percent = 0;
    cycles = 0;
    while (!w_ahead && cycles < 400) begin
      @(posedge core_clk);
      w_ahead = l2.data_queue.size() > l2.address_queue.size();
      cycles++;
    end
    if (!w_ahead || l2.outstanding == 0)
      fail($sformatf("core reset with %0d writes outstanding and no W ahead of AW", l2.outstanding));
    stream_abort = 1'b1;
    #0.21;
    core_rst_n = 1'b0;
  end
  wait_prims();
  restore_l2();

  // Status and a START during the reset
  wait_fabric_cycles(6);
  read_register(REG_STATUS, status);
  if (!status[STATUS_CORE_IN_RESET])
    fail($sformatf("STATUS %h during core reset", status));
  write_expect_error(REG_COMMAND, 32'h1, "START during core reset");
  wait_fabric_cycles(12);

  // A primitive and a command in the first cycle after the reset
  core_rst_n = 1'b1;
  stream_abort = 1'b0;
  start_unwanted(small_id, 400, "after core reset");
  ahb_access(1'b1, REG_COMMAND, 32'h1, 3'd2, value, response);
  wait_prims();
  wait_idle("after core reset");
  read_register(REG_IRQ_STATUS, value);
  if (value & IRQ_DONE)
    fail("DONE set by a core reset");
  if (response == 1'b0 && !(value & IRQ_REFUSED))
    fail("START in the first cycle after core reset answered OKAY but neither ran nor was refused");
  run_frame(small_id, case_size[small_id]);

  // While the AXI port is stalled
  setup_frame(traffic, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  l2.aw_ready_percent = 0;
  l2.w_ready_percent = 0;
  start_prims(traffic, case_size[traffic]);
  begin : wait_for_stall
    int low = 0;
    int cycles = 0;
    while (low < 64 && cycles < 5000) begin
      @(posedge core_clk);
      low = (prim_ready === 1'b1) ? 0 : low + 1;
      cycles++;
    end
    stalled = low >= 64;
    stream_abort = 1'b1;
    #0.37;
    pulse_core_reset(10.0);
  end
  wait_prims();
  if (!stalled)
    fail("the AXI stall never reached the primitive port");

  // FLUSH and START during the clear walk are refused
  stream_abort = 1'b0;
  restore_l2();
  wait_status(STATUS_CORE_IN_RESET, 1'b0, 20, "core reset release");
  wait_status(3, 1'b1, 20, "clear walk");
  write_register(REG_IRQ_STATUS, 32'hf);
  write_register(REG_COMMAND, 32'h2);
  expect_refused("FLUSH during the clear walk");
  write_register(REG_COMMAND, 32'h1);
  expect_refused("START during the clear walk");
  read_register(REG_STATUS, status);
  if (status[3:0] != 4'b1000)
    fail($sformatf("STATUS %h after commands during the clear walk", status));
  recover_from_core_reset("after core reset with AXI stalled");
  run_frame(small_id, case_size[small_id]);
endtask

// First beat after a core reset, from bank pair 0 with no other source waiting
task automatic test_first_beat();
  int id;
  int bin;
  logic [39:0] address;
  longint unsigned beats_before;
  load_case("first_beat", id);
  bin = case_bins[case_bin_start[case_first[id]]];
  pulse_core_reset(10.0);
  recover_from_core_reset("before the first beat");
  setup_frame(id, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  beats_before = l2.w_count;

  // The fourth entry fills the bin's first beat, which must be written once and at once
  send_prims(id, 4);
  wait_core_cycles(40);
  if (l2.w_count != beats_before + 1)
    fail($sformatf("%0d beats written for the first full beat after core reset", l2.w_count - beats_before));
  address = pool_address(bin, 0);
  if (!l2.writer_id.exists(address[39:4]) || l2.writer_id[address[39:4]] != 4'(bin % 8))
    fail($sformatf("first beat of bin %0d not written by bank %0d", bin, bin % 8));
  for (int word = 0; word < 4; word++) begin
    logic [31:0] value = read_l2(address + 40'(4 * word), "first beat after core reset");
    if (value != expected_entries[bin][word])
      fail($sformatf("first beat of bin %0d word %0d is %h, expected %h", bin, word, value,
                     expected_entries[bin][word]));
  end
  flush_frame();
endtask

// Fabric reset alone
task automatic test_reset_fabric();
  int traffic;
  int small_id;
  logic [31:0] value;
  logic response;
  load_case("workload", traffic);
  load_case("small", small_id);
  wait_idle("clear walk");
  run_frame(small_id, case_size[small_id]);

  // Mid-traffic
  setup_frame(traffic, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  write_register(REG_IRQ_ENABLE, 32'hf);
  start_prims(traffic, case_size[traffic]);
  begin : fabric_reset
    wait_core_cycles(150 + $urandom_range(100));

    // A refused START leaves REFUSED pending and enabled going into the reset
    write_register(REG_COMMAND, 32'h1);
    wait_irq_status(IRQ_REFUSED, 200, "START during a frame", value);
    wait_status(STATUS_COMMAND_BUSY, 1'b0, 100, "START during a frame");
    if (irq !== 1'b1)
      fail("irq low with REFUSED pending and enabled");

    // Held over an access, and released just after a fabric edge
    #0.29;
    fabric_rst_n = 1'b0;
    wait_fabric_cycles(2);
    if (irq !== 1'b0)
      fail("irq high during fabric reset");
    ahb_access(1'b0, REG_ID, 32'h0, 3'd2, value, response);
    if (response !== 1'b1)
      fail("read of ID in fabric reset answered OKAY");
    @(posedge fabric_clk);
    #(DRIVE_SKEW_NS);
    fabric_rst_n = 1'b1;
    ahb_access(1'b1, REG_IRQ_ENABLE, 32'h5, 3'd2, value, response);
    if (response !== 1'b1)
      fail("write in the first cycle after fabric reset answered OKAY");
    wait_fabric_cycles(3);
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after fabric reset");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after fabric reset");
    wait_fabric_cycles(20);
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after fabric reset");
    if (irq !== 1'b0)
      fail("irq high after fabric reset");
    expect_register(REG_GRID, {9'd0, frame_height, 9'd0, frame_width}, "GRID after fabric reset");
    expect_register(REG_POOL_BASE_LO, frame_pool_base[31:0], "POOL_BASE_LO after fabric reset");
    expect_register(REG_HDR_BASE_HI, {24'd0, frame_hdr_base[39:32]}, "HDR_BASE_HI after fabric reset");
    read_register(REG_STATUS, value);
    if (!value[STATUS_RUNNING])
      fail($sformatf("STATUS %h: the frame stopped at a fabric reset", value));
  end
  wait_prims();
  if (frame_accepted != case_size[traffic])
    fail("the stream stopped at a fabric reset");
  flush_frame();

  // In each cycle of the start handshake
  for (int k = 0; k < 12; k++) begin
    logic [31:0] status;
    wait_idle("before START");
    setup_frame(small_id, POOL_BASE + 40'(k) * 40'h100_0000, LARGE_POOL, HDR_BASE - 40'(k) * 40'h1_0000, ATTRIBUTES);
    prepare_frame();
    write_register(REG_IRQ_STATUS, 32'hf);
    write_register(REG_COMMAND, 32'h1);
    wait_fabric_cycles(k);
    #0.3;
    pulse_fabric_reset(10.0);
    wait_fabric_cycles(40);
    read_register(REG_STATUS, status);
    if (!status[STATUS_RUNNING]) begin
      offer_unwanted(small_id, 200, "after a fabric reset lost the START");
      read_register(REG_STATUS, status);
      if (status[3:0] != 4'b0001)
        fail($sformatf("STATUS %h after a fabric reset lost the START", status));
      write_register(REG_COMMAND, 32'h1);
      wait_status(STATUS_RUNNING, 1'b1, 200, "start");
    end
    $display("fabric reset %0d cycles after START: the START was %s", k, status[STATUS_RUNNING] ? "carried out" : "lost");
    send_prims(small_id, case_size[small_id]);
    flush_frame();
  end

  // Test mode passes the reset pin straight through, so the first edge after it serves a transfer
  test_mode = 1'b1;
  #(DRIVE_SKEW_NS);
  fabric_rst_n = 1'b0;
  #10.0;
  @(posedge fabric_clk);
  #(DRIVE_SKEW_NS);
  fabric_rst_n = 1'b1;
  ahb_access(1'b0, REG_ID, 32'h0, 3'd2, value, response);
  if (response !== 1'b0 || value !== 32'h42494E02)
    fail($sformatf("ID read in the first cycle after fabric reset in test mode gave %h (%0d)", value, response));
  wait_fabric_cycles(4);
  test_mode = 1'b0;
  run_frame(small_id, case_size[small_id]);
endtask

// Resets at their minimum length, alone and together
task automatic test_reset_min();
  int traffic;
  int small_id;
  logic [31:0] value;
  logic response;
  load_case("workload", traffic);
  load_case("small", small_id);
  wait_idle("clear walk");

  // Core alone
  l2.aw_ready_percent = 70;
  l2.w_ready_percent = 70;
  l2.b_latency_min = 0;
  l2.b_latency_max = 60;
  setup_frame(traffic, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  start_prims(traffic, case_size[traffic], 20);
  begin : core_reset
    wait_core_cycles($urandom_range(50, 600));
    stream_abort = 1'b1;
    #(real'($urandom_range(0, 1000)) / 1000.0);
    pulse_core_reset(10.0);
  end
  wait_prims();
  recover_from_core_reset("after a short core reset");
  run_frame(small_id, case_size[small_id]);

  // Fabric alone
  setup_frame(traffic, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  start_prims(traffic, case_size[traffic], 20);
  begin : fabric_reset
    wait_core_cycles($urandom_range(50, 600));
    #(real'($urandom_range(0, 1000)) / 1000.0);
    pulse_fabric_reset(10.0);
  end
  wait_prims();
  flush_frame();

  // Both together
  l2.aw_ready_percent = 70;
  l2.b_latency_max = 60;
  setup_frame(traffic, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
  start_frame();
  start_prims(traffic, case_size[traffic], 20);
  begin : both_resets
    real skew;
    wait_core_cycles($urandom_range(50, 600));
    stream_abort = 1'b1;

    // The fabric reset starts up to 3 ns after the core reset, so the two overlap.
    skew = DRIVE_SKEW_NS + real'($urandom_range(0, 3000)) / 1000.0;
    #(DRIVE_SKEW_NS);
    core_rst_n = 1'b0;
    #(skew);
    fabric_rst_n = 1'b0;
    #(10.0 - skew);
    core_rst_n = 1'b1;
    #(skew);
    fabric_rst_n = 1'b1;
  end
  wait_prims();
  stream_abort = 1'b0;
  start_unwanted(small_id, 300, "after both resets");
  ahb_access(1'b0, REG_ID, 32'h0, 3'd2, value, response);
  wait_prims();
  if (response == 1'b0 && value != 32'h42494E02)
    fail($sformatf("ID read in the first cycle after reset gave %h with OKAY", value));
  recover_from_core_reset("after both resets");
  run_frame(small_id, case_size[small_id]);

  // Core reset in each cycle of the start handshake
  for (int k = 0; k < 12; k++) begin
    setup_frame(small_id, POOL_BASE, LARGE_POOL, HDR_BASE, ATTRIBUTES);
    prepare_frame();
    write_register(REG_COMMAND, 32'h1);
    wait_fabric_cycles(k);
    #0.45;
    pulse_core_reset(10.0);
    recover_from_core_reset("after a core reset during START");
    offer_unwanted(small_id, 40, "after a core reset during START");
  end
  run_frame(small_id, case_size[small_id]);
endtask

// Read data of ERROR responses
task automatic expect_error_data(input logic [11:0] address, input logic [2:0] size, input int lead,
                                 input string what);
  logic [31:0] value;
  logic response;
  if (lead > 0)
    ahb_access_shaped(1'b0, address, 32'h0, lead, 2'b10, value, response);
  else
    ahb_access(1'b0, address, 32'h0, size, value, response);
  if (response !== 1'b1 || value !== 32'h0)
    fail($sformatf("%s: read of %h gave %h with response %0d, expected 0 with ERROR", what, address, value,
                   response));
endtask

task automatic test_ahb_errors();
  logic [11:0] offsets [6] = '{12'h044, 12'h080, 12'h894, 12'hfc0, 12'h002, 12'h016};
  wait_idle("clear walk");
  write_register(REG_GRID, {9'd0, 7'd34, 9'd0, 7'd60});

  foreach (offsets[i])
    expect_error_data(offsets[i], 3'd2, 0, "unmapped offset");
  for (int size = 0; size < 8; size++)
    if (size != 2) begin
      expect_error_data(REG_ID, 3'(size), 0, $sformatf("size %0d", size));
      expect_error_data(REG_GRID, 3'(size), 0, $sformatf("size %0d", size));
    end
  expect_error_data(12'h080, 3'd2, 3, "behind wait states");

  #0.3;
  fabric_rst_n = 1'b0;
  wait_fabric_cycles(1);
  expect_error_data(REG_ID, 3'd2, 0, "in fabric reset");
  expect_error_data(REG_GRID, 3'd2, 0, "in fabric reset");
  @(posedge fabric_clk);
  #(DRIVE_SKEW_NS);
  fabric_rst_n = 1'b1;
  expect_error_data(REG_GRID, 3'd2, 0, "first cycle after fabric reset");
  wait_fabric_cycles(4);
  expect_register(REG_GRID, {9'd0, 7'd34, 9'd0, 7'd60}, "GRID after fabric reset");
endtask
