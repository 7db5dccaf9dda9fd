`timescale 1ns / 1ps

// Self-checking top-level testbench of the tile binner
module binner_tb;

  localparam real FABRIC_PERIOD_NS = 2.352;
  localparam real WATCHDOG_NS = 200_000.0;
  localparam int  HEAD_BLOCKS = 2048;
  localparam int  MAX_CASES = 16;

  // The fixed latency of the flush path (bank beat to axi_awvalid and axi_wvalid), from the
  // specification, Data path, Flush network and AXI writer.
  localparam int  FLUSH_PATH_CYCLES = 4;
  localparam int  FIRST_WRITE_LIMIT = 15;

  // Fabric cycles from a dropped append to OVERFLOW in STATUS, from the interface, Pool exhaustion
  localparam int  OVERFLOW_FABRIC_CYCLES = 15;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_GRID = 12'h014;
  localparam logic [11:0] REG_POOL_BASE_LO = 12'h018;
  localparam logic [11:0] REG_POOL_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_POOL_BLOCKS = 12'h020;
  localparam logic [11:0] REG_HDR_BASE_LO = 12'h024;
  localparam logic [11:0] REG_HDR_BASE_HI = 12'h028;
  localparam logic [11:0] REG_AXI_ATTR = 12'h02C;
  localparam logic [11:0] REG_PRIMS = 12'h030;
  localparam logic [11:0] REG_APPENDS = 12'h034;
  localparam logic [11:0] REG_DROPPED = 12'h038;
  localparam logic [11:0] REG_BLOCKS = 12'h03C;
  localparam logic [11:0] REG_AXI_ERRORS = 12'h040;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_RUNNING = 1;
  localparam int STATUS_COMMAND_BUSY = 4;
  localparam int STATUS_OVERFLOW = 5;
  localparam int STATUS_AXI_ERROR = 6;
  localparam int STATUS_CORE_IN_RESET = 7;

  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_REFUSED = 32'h2;
  localparam logic [31:0] IRQ_OVERFLOW = 32'h4;
  localparam logic [31:0] IRQ_AXI_ERROR = 32'h8;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  real  period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts at an odd offset so that its edges never meet the core's.
  initial begin
    #0.413;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // Ports
  logic         prim_valid = 1'b0;
  logic         prim_ready;
  logic [127:0] prim_data = '0;

  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;

  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
  logic         irq;

  logic         test_mode = 1'b0;
  logic [15:0]  scan_out;

  // Another slave on the same AHB bus. Its wait states hold HREADY low while the binner is idle or has
  // its next address phase waiting, which a bus with the binner alone never does.
  logic         other_sel = 1'b0;
  logic         other_phase = 1'b0;
  int           other_waits = 0;
  int           other_wait_count = 0;
  logic         other_readyout;

  assign other_readyout = !other_phase || (other_wait_count == 0);
  assign ahb_ready = other_phase ? other_readyout : ahb_readyout;

  always @(posedge fabric_clk) begin
    if (ahb_ready) begin
      other_phase <= other_sel && ahb_trans[1];
      other_wait_count <= other_waits;
    end else if (other_wait_count > 0) begin
      other_wait_count <= other_wait_count - 1;
    end
  end

  // What the master sees through the bus multiplexer
  logic        bus_resp;
  logic [31:0] bus_rdata;

  assign bus_resp = other_phase ? 1'b0 : ahb_resp;
  assign bus_rdata = other_phase ? 32'h0 : ahb_rdata;

  binner dut (
    .prim_valid   (prim_valid),
    .prim_ready   (prim_ready),
    .prim_data    (prim_data),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awlock   (axi_awlock),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_awqos    (axi_awqos),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .irq          (irq),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  l2_slave l2 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awlock  (axi_awlock),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awqos   (axi_awqos),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready)
  );

  // Failures and the end of a run
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("ERROR: %0t %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    int total = failures + l2.failures;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  task automatic abort(string message);
    fail(message);
    finish_bench();
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    abort("watchdog: the run did not finish");
  end

  // Cycle count and port checks
  longint unsigned core_cycle = 0;
  bit              ports_known = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n && prim_ready !== 1'b0)
      fail("prim_ready high during core reset");
    if (!core_rst_n && axi_bready !== 1'b0)
      fail("axi_bready high during core reset");
    if (ports_known && core_rst_n && $isunknown({prim_ready, axi_awvalid, axi_wvalid, axi_bready}))
      fail("unknown value on a core port");
  end

  // AHB-Lite response checks. The binner answers its own data phases only, each with zero wait states
  // (one is allowed on a COMMAND write) and OKAY, or with the two-cycle ERROR. Outside them it must
  // show a ready OKAY, also in reset.
  logic ahb_error_first = 1'b0;
  logic ahb_own_phase = 1'b0;
  logic ahb_own_command = 1'b0;
  int   ahb_own_waits = 0;

  always @(posedge fabric_clk) begin
    if (ports_known) begin
      if ($isunknown({ahb_readyout, ahb_resp}) || (fabric_rst_n && $isunknown(irq)))
        fail("unknown value on an AHB port");
      else if (!ahb_own_phase && !ahb_error_first && !(ahb_readyout && !ahb_resp))
        fail($sformatf("response readyout %0d resp %0d outside a data phase of the binner", ahb_readyout,
                       ahb_resp));
      else if (ahb_error_first && !(ahb_resp && ahb_readyout))
        fail("ERROR response shorter than two cycles");
      else if (!ahb_error_first && ahb_resp && ahb_readyout)
        fail("ERROR response without its first cycle");
      else if (ahb_own_phase && !ahb_readyout && !ahb_resp && (!ahb_own_command || ahb_own_waits > 0))
        fail($sformatf("wait state %0d in a data phase (COMMAND write %0d)", ahb_own_waits + 1, ahb_own_command));
    end
    ahb_error_first <= !ahb_readyout && ahb_resp;
    if (ahb_ready) begin
      ahb_own_phase <= ahb_sel && ahb_trans[1];
      ahb_own_command <= ahb_write && (ahb_addr == REG_COMMAND);
      ahb_own_waits <= 0;
    end else begin
      ahb_own_waits <= ahb_own_waits + 1;
    end
  end

  // Inputs change a short time after the clock edge, so that they never race the design's flops.
  localparam real DRIVE_SKEW_NS = 0.05;

  // AHB master
  logic        ahb_edge_response;
  logic [31:0] ahb_edge_data;
  real         ahb_edge_time;

  task automatic ahb_wait_ready();
    int cycles = 0;
    do begin
      @(posedge fabric_clk);
      cycles++;
      if (cycles > 1000)
        abort("AHB transfer never completed");
    end while (ahb_ready !== 1'b1);
    ahb_edge_response = bus_resp;
    ahb_edge_data = bus_rdata;
    ahb_edge_time = $realtime;
    #(DRIVE_SKEW_NS);
  endtask

  // Every access goes through one process, because Verilator copies a task into each place that calls it.
  bit          ahb_go = 1'b0;
  bit          ahb_done = 1'b0;
  bit          ahb_busy = 1'b0;
  bit          ahb_pair;
  bit          ahb_request_write;
  logic [2:0]  ahb_request_size;
  logic [1:0]  ahb_request_trans = 2'b10;
  int          ahb_request_lead = 0;
  logic [11:0] ahb_request_address [2];
  logic [31:0] ahb_request_data [2];
  logic [31:0] ahb_result_data;
  logic        ahb_result_response [2];
  real         ahb_result_time;

  // Back-to-back transfers, each address phase in the data phase of the one before
  localparam int BURST_MAX = 64;
  int          ahb_burst_count = 0;
  bit          ahb_burst_write [BURST_MAX];
  logic [11:0] ahb_burst_address [BURST_MAX];
  logic [31:0] ahb_burst_data [BURST_MAX];
  logic [31:0] ahb_burst_read_data [BURST_MAX];
  logic        ahb_burst_response [BURST_MAX];

  initial begin : ahb_master
    forever begin
      wait (ahb_go);
      ahb_go = 1'b0;
      #(DRIVE_SKEW_NS);
      if (ahb_request_lead > 0) begin
        // A transfer to the other slave goes first, so the binner's address phase waits out its wait states
        other_waits = ahb_request_lead - 1;
        other_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_write = 1'b1;
        ahb_addr = 12'h0;
        ahb_wait_ready();
        other_sel = 1'b0;
      end
      if (ahb_burst_count > 0) begin
        ahb_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_size = 3'd2;
        for (int i = 0; i <= ahb_burst_count; i++) begin
          if (i < ahb_burst_count) begin
            ahb_addr = ahb_burst_address[i];
            ahb_write = ahb_burst_write[i];
          end else begin
            ahb_sel = 1'b0;
            ahb_trans = 2'b00;
          end
          if (i > 0)
            ahb_wdata = ahb_burst_write[i - 1] ? ahb_burst_data[i - 1] : 32'h0;
          ahb_wait_ready();
          if (i > 0) begin
            ahb_burst_read_data[i - 1] = ahb_edge_data;
            ahb_burst_response[i - 1] = ahb_edge_response;
          end
        end
        ahb_done = 1'b1;
        continue;
      end
      ahb_sel = 1'b1;
      ahb_trans = ahb_request_trans;
      ahb_addr = ahb_request_address[0];
      ahb_write = ahb_request_write;
      ahb_size = ahb_request_size;
      ahb_wait_ready();
      if (ahb_pair) begin
        // Second address phase in the first one's data phase
        ahb_addr = ahb_request_address[1];
        ahb_wdata = ahb_request_data[0];
        ahb_wait_ready();
        ahb_result_response[0] = ahb_edge_response;
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        ahb_wdata = ahb_request_data[1];
        ahb_wait_ready();
        ahb_result_response[1] = ahb_edge_response;
      end else begin
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        ahb_wdata = ahb_request_write ? ahb_request_data[0] : 32'h0;
        ahb_wait_ready();
        ahb_result_data = ahb_edge_data;
        ahb_result_response[0] = ahb_edge_response;
        ahb_result_time = ahb_edge_time;
      end
      ahb_done = 1'b1;
    end
  end

  task automatic ahb_call(input bit pair);
    ahb_pair = pair;
    ahb_done = 1'b0;
    ahb_go = 1'b1;
    wait (ahb_done);
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_claim();
    while (ahb_busy)
      @(posedge fabric_clk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output logic response);
    ahb_claim();
    ahb_request_write = write;
    ahb_request_size = size;
    ahb_request_address[0] = address;
    ahb_request_data[0] = data;
    ahb_call(1'b0);
    read_data = ahb_result_data;
    response = ahb_result_response[0];
  endtask

  // A transfer behind one to the other slave with lead - 1 wait states, or with another HTRANS
  task automatic ahb_access_shaped(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int lead, input logic [1:0] trans, output logic [31:0] read_data,
                                   output logic response);
    ahb_claim();
    ahb_request_write = write;
    ahb_request_size = 3'd2;
    ahb_request_address[0] = address;
    ahb_request_data[0] = data;
    ahb_request_lead = lead;
    ahb_request_trans = trans;
    ahb_call(1'b0);
    ahb_request_lead = 0;
    ahb_request_trans = 2'b10;
    read_data = ahb_result_data;
    response = ahb_result_response[0];
  endtask

  task automatic ahb_write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                                input logic [11:0] second_address, input logic [31:0] second_data,
                                output logic first_response, output logic second_response);
    ahb_claim();
    ahb_request_write = 1'b1;
    ahb_request_size = 3'd2;
    ahb_request_address[0] = first_address;
    ahb_request_address[1] = second_address;
    ahb_request_data[0] = first_data;
    ahb_request_data[1] = second_data;
    ahb_call(1'b1);
    first_response = ahb_result_response[0];
    second_response = ahb_result_response[1];
  endtask

  // The caller fills the burst arrays after its claim
  task automatic ahb_burst(input int count);
    ahb_burst_count = count;
    ahb_call(1'b0);
    ahb_burst_count = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic response;
    ahb_access(1'b1, address, data, 3'd2, ignored, response);
    if (response !== 1'b0)
      fail($sformatf("write of %h to register %h answered ERROR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic response;
    ahb_access(1'b0, address, 32'h0, 3'd2, data, response);
    if (response !== 1'b0)
      fail($sformatf("read of register %h answered ERROR", address));
  endtask

  task automatic write_expect_error(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] ignored;
    logic response;
    ahb_access(1'b1, address, data, 3'd2, ignored, response);
    if (response !== 1'b1)
      fail($sformatf("%s: expected ERROR", what));
  endtask

  // A STATUS read with the edge that ended its data phase
  task automatic read_status_timed(output logic [31:0] status, output real edge_time);
    read_register(REG_STATUS, status);
    edge_time = ahb_result_time;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int limit, input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls > limit)
        abort($sformatf("%s: STATUS bit %0d never became %0d (STATUS %h)", what, bit_index, level, status));
    end while (status[bit_index] !== level);
  endtask

  task automatic wait_irq_status(input logic [31:0] bits, input int limit, input string what,
                                 output logic [31:0] irq_status);
    int polls = 0;
    do begin
      read_register(REG_IRQ_STATUS, irq_status);
      polls++;
      if (polls > limit)
        abort($sformatf("%s: IRQ_STATUS %h never showed %h", what, irq_status, bits));
    end while ((irq_status & bits) != bits);
  endtask

  task automatic wait_idle(input string what);
    wait_status(STATUS_IDLE, 1'b1, 3000, what);
    wait_status(STATUS_COMMAND_BUSY, 1'b0, 100, what);
  endtask

  // Cases from tests/cases
  logic [127:0] prim_buffer [0:4095];
  logic [31:0]  bin_buffer [0:32767];

  int           case_count = 0;
  string        case_name [MAX_CASES];
  int           case_width [MAX_CASES];
  int           case_height [MAX_CASES];
  int           case_size [MAX_CASES];
  int           case_first [MAX_CASES];
  logic [127:0] case_words [$];
  int           case_bin_start [$];
  int           case_bin_count [$];
  int           case_bins [$];

  function automatic int find_case(string name);
    for (int i = 0; i < case_count; i++)
      if (case_name[i] == name)
        return i;
    return -1;
  endfunction

  task automatic load_case(input string name, output int id);
    int position;
    id = find_case(name);
    if (id >= 0)
      return;
    $readmemh({"tests/cases/", name, ".prims.hex"}, prim_buffer);
    $readmemh({"tests/cases/", name, ".bins.hex"}, bin_buffer);
    if ($isunknown(bin_buffer[2]) || bin_buffer[2] > 4096 || case_count == MAX_CASES)
      abort($sformatf("case %s cannot be read", name));
    id = case_count;
    case_count++;
    case_name[id] = name;
    case_width[id] = int'(bin_buffer[0]);
    case_height[id] = int'(bin_buffer[1]);
    case_size[id] = int'(bin_buffer[2]);
    case_first[id] = case_words.size();
    position = 3;
    for (int p = 0; p < case_size[id]; p++) begin
      int count = int'(bin_buffer[position]);
      position++;
      case_words.push_back(prim_buffer[p]);
      case_bin_start.push_back(case_bins.size());
      case_bin_count.push_back(count);
      for (int k = 0; k < count; k++) begin
        case_bins.push_back(int'(bin_buffer[position]));
        position++;
      end
    end
    if ($isunknown(prim_buffer[case_size[id] - 1]) || $isunknown(bin_buffer[position - 1]))
      abort($sformatf("case %s is shorter than its header says", name));
  endtask

  // Frame state as the bench set it up
  logic [6:0]  frame_width;
  logic [6:0]  frame_height;
  logic [39:0] frame_pool_base;
  logic [23:0] frame_pool_blocks;
  logic [39:0] frame_hdr_base;
  logic [11:0] frame_attributes;
  logic [7:0]  frame_tag = 8'h00;
  int          frame_accepted;
  int          stream_position;
  int          errors_at_start;
  int unsigned expected_entries [2048][$];

  // Primitive stream state
  bit              stream_abort = 1'b0;
  int              window_first = -1;
  int              window_last = -1;
  longint unsigned window_start_cycle;
  longint unsigned window_end_cycle;
  longint unsigned window_start_beats;
  longint unsigned window_end_beats;
  longint unsigned window_appends;
  longint unsigned first_accept_cycle;
  real             last_accept_time;

  function automatic logic [127:0] stream_word(int id, int position);
    logic [127:0] word = case_words[case_first[id] + position % case_size[id]];
    word[127:96] = {frame_tag, 24'(frame_accepted)};
    return word;
  endfunction

  function automatic void record_accept(int id, int position, logic [127:0] word);
    int global = case_first[id] + position % case_size[id];
    for (int k = 0; k < case_bin_count[global]; k++)
      expected_entries[case_bins[case_bin_start[global] + k]].push_back(word[127:96]);
    if (frame_accepted == 0)
      first_accept_cycle = core_cycle;
    last_accept_time = $realtime;
    if (position == window_first) begin
      window_start_cycle = core_cycle;
      window_start_beats = l2.w_count;
      window_appends = 0;
    end
    if (position >= window_first && position < window_last)
      window_appends += longint'(case_bin_count[global]);
    if (position == window_last) begin
      window_end_cycle = core_cycle;
      window_end_beats = l2.w_count;
    end
    frame_accepted++;
  endfunction

  // The primitive port is driven by one process. A stream offers count primitives of a case,
  // one a cycle unless gaps are asked for, and an unwanted offer holds one primitive at the port
  // and fails if it is taken.
  bit    stream_go = 1'b0;
  bit    stream_done = 1'b1;
  bit    stream_unwanted;
  int    stream_case;
  int    stream_count;
  int    stream_gap_percent;
  string stream_what;

  initial begin : prim_driver
    forever begin
      wait (stream_go);
      stream_go = 1'b0;
      if (stream_unwanted) begin
        #(DRIVE_SKEW_NS);
        prim_valid = 1'b1;
        prim_data = stream_word(stream_case, 0);
        for (int i = 0; i < stream_count; i++) begin
          @(posedge core_clk);
          if (prim_ready === 1'b1) begin
            fail($sformatf("%s: a primitive was accepted", stream_what));
            break;
          end
        end
      end else begin
        for (int i = 0; i < stream_count && !stream_abort; i++) begin
          logic [127:0] word;
          word = stream_word(stream_case, stream_position);
          #(DRIVE_SKEW_NS);
          prim_valid = 1'b1;
          prim_data = word;
          do
            @(posedge core_clk);
          while (prim_ready !== 1'b1 && !stream_abort);
          if (stream_abort)
            break;
          record_accept(stream_case, stream_position, word);
          stream_position++;
          if (stream_gap_percent > 0 && $urandom_range(99) < stream_gap_percent) begin
            #(DRIVE_SKEW_NS);
            prim_valid = 1'b0;
            repeat ($urandom_range(1, 6))
              @(posedge core_clk);
          end
        end
      end
      #(DRIVE_SKEW_NS);
      prim_valid = 1'b0;
      stream_done = 1'b1;
    end
  end

  task automatic start_prims(input int id, input int count, input int gap_percent = 0);
    wait (stream_done);
    stream_unwanted = 1'b0;
    stream_case = id;
    stream_count = count;
    stream_gap_percent = gap_percent;
    stream_done = 1'b0;
    stream_go = 1'b1;
  endtask

  task automatic start_unwanted(input int id, input int cycles, input string what);
    wait (stream_done);
    stream_unwanted = 1'b1;
    stream_case = id;
    stream_count = cycles;
    stream_what = what;
    stream_done = 1'b0;
    stream_go = 1'b1;
  endtask

  task automatic wait_prims();
    wait (stream_done);
  endtask

  task automatic send_prims(input int id, input int count, input int gap_percent = 0);
    start_prims(id, count, gap_percent);
    wait_prims();
  endtask

  task automatic offer_unwanted(input int id, input int cycles, input string what);
    start_unwanted(id, cycles, what);
    wait_prims();
  endtask

  // Frame set-up, start and flush
  task automatic setup_frame(input int id, input logic [39:0] pool_base, input int pool_blocks,
                             input logic [39:0] hdr_base, input logic [11:0] attributes);
    frame_width = 7'(case_width[id]);
    frame_height = 7'(case_height[id]);
    frame_pool_base = {pool_base[39:6], 6'd0};
    frame_pool_blocks = 24'(pool_blocks);
    frame_hdr_base = {hdr_base[39:6], 6'd0};
    frame_attributes = attributes;
    write_register(REG_GRID, {9'd0, frame_height, 9'd0, frame_width});
    write_register(REG_POOL_BASE_LO, frame_pool_base[31:0]);
    write_register(REG_POOL_BASE_HI, {24'd0, frame_pool_base[39:32]});
    write_register(REG_POOL_BLOCKS, {8'd0, frame_pool_blocks});
    write_register(REG_HDR_BASE_LO, frame_hdr_base[31:0]);
    write_register(REG_HDR_BASE_HI, {24'd0, frame_hdr_base[39:32]});
    write_register(REG_AXI_ATTR, {20'd0, frame_attributes});
  endtask

  function automatic void prepare_frame();
    for (int b = 0; b < 2048; b++)
      expected_entries[b].delete();
    frame_tag++;
    frame_accepted = 0;
    stream_position = 0;
    window_first = -1;
    window_last = -1;
    l2.new_frame();
    l2.expected_attributes = frame_attributes;
    errors_at_start = l2.errors_sent;
  endfunction

  task automatic start_frame();
    prepare_frame();
    write_register(REG_IRQ_STATUS, 32'hf);
    write_register(REG_COMMAND, 32'h1);
    wait_status(STATUS_RUNNING, 1'b1, 200, "start");
  endtask

  bit          check_go = 1'b0;
  bit          check_done = 1'b0;
  bit          check_allow_drops;
  logic [31:0] check_irq_status;

  initial begin : frame_checker
    forever begin
      wait (check_go);
      check_go = 1'b0;
      check_frame(check_irq_status, check_allow_drops);
      check_done = 1'b1;
    end
  end

  task automatic flush_frame(input bit allow_drops = 1'b0);
    write_register(REG_COMMAND, 32'h2);
    finish_frame(IRQ_DONE, allow_drops);
  endtask

  // Waits for DONE, and any other interrupt bits asked for, then checks the image
  task automatic finish_frame(input logic [31:0] bits, input bit allow_drops = 1'b0);
    wait_irq_status(bits, 20000, "flush", check_irq_status);
    check_allow_drops = allow_drops;
    check_done = 1'b0;
    check_go = 1'b1;
    wait (check_done);
    write_register(REG_IRQ_STATUS, 32'hf);
  endtask

  task automatic run_frame(input int id, input int count, input int gap_percent = 0,
                           input int pool_blocks = HEAD_BLOCKS + 8192);
    setup_frame(id, 40'h12_3400_0000, pool_blocks, 40'h80_0001_0000, 12'h523);
    start_frame();
    send_prims(id, count, gap_percent);
    flush_frame();
  endtask

  // Image check: walks every list from its head block and compares it with the cases
  logic [15:0] expected_mask [bit [35:0]];
  int          owner [int];

  function automatic logic [39:0] pool_address(int block, int beat);
    return frame_pool_base + 40'(block) * 40'd64 + 40'(beat) * 40'd16;
  endfunction

  function automatic logic [31:0] read_l2(logic [39:0] address, string what);
    logic complete;
    logic [31:0] value = l2.read_word(address, complete);
    if (!complete)
      fail($sformatf("%s: word at %h not written in this frame", what, address));
    return value;
  endfunction

  function automatic void expect_beat(int block, int beat, logic [15:0] mask, int bin);
    bit [35:0] key = pool_address(block, beat) >> 4;
    expected_mask[key] = mask;
    if (l2.writer_id.exists(key) && l2.writer_id[key] != 4'(bin % 8))
      fail($sformatf("bin %0d block %0d beat %0d written with awid %0d", bin, block, beat, l2.writer_id[key]));
  endfunction

  task automatic check_frame(input logic [31:0] irq_status, input bit allow_drops);
    longint unsigned stored = 0;
    longint unsigned dropped = 0;
    int links = 0;
    int errors;
    logic [31:0] value;
    logic [31:0] status;

    expected_mask.delete();
    owner.delete();
    if (l2.outstanding != 0 || l2.address_queue.size() != 0 || l2.data_queue.size() != 0)
      fail($sformatf("frame done with %0d writes outstanding, %0d AW and %0d W unpaired",
                     l2.outstanding, l2.address_queue.size(), l2.data_queue.size()));

    // Every header is written, four to a beat
    for (int beat = 0; beat < 512; beat++)
      expected_mask[(frame_hdr_base >> 4) + 36'(beat)] = 16'hffff;

    for (int b = 0; b < 2048; b++) begin
      int n = expected_entries[b].size();
      logic [31:0] header = read_l2(frame_hdr_base + 40'(4 * b), $sformatf("header %0d", b));
      int tail_block = int'(header[23:0]);
      int tail_beat = int'(header[25:24]);
      int tail_fill = int'(header[27:26]);
      int block = b;
      int block_index = 0;
      int count;
      string where;

      if (n == 0) begin
        if (header != 0)
          fail($sformatf("bin %0d has no entry but header %h", b, header));
        continue;
      end
      if (header[31] != 1'b1 || header[30:28] != 3'd0 || (tail_beat == 3 && tail_fill == 3)) begin
        fail($sformatf("bin %0d with %0d entries has header %h", b, n, header));
        continue;
      end

      // Full blocks up to the tail block
      owner[b] = b;
      while (block != tail_block) begin
        logic [31:0] link;
        where = $sformatf("bin %0d block %0d", b, block);
        if (15 * (block_index + 1) > n) begin
          fail($sformatf("%s: list longer than its %0d entries (header %h)", where, n, header));
          break;
        end
        for (int j = 0; j < 15; j++) begin
          int beat = (j < 12) ? j / 4 : 3;
          int word = (j < 12) ? j % 4 : j - 12;
          value = read_l2(pool_address(block, beat) + 40'(4 * word), where);
          if (value != expected_entries[b][15 * block_index + j])
            fail($sformatf("%s entry %0d is %h, expected %h", where, 15 * block_index + j, value,
                           expected_entries[b][15 * block_index + j]));
        end
        for (int beat = 0; beat < 4; beat++)
          expect_beat(block, beat, 16'hffff, b);
        link = read_l2(pool_address(block, 3) + 40'd12, where);
        links++;
        if (link < HEAD_BLOCKS || link >= frame_pool_blocks) begin
          fail($sformatf("%s links to block %0d outside the pool", where, link));
          break;
        end
        if (owner.exists(int'(link))) begin
          fail($sformatf("%s links to block %0d, already used by bin %0d", where, link, owner[int'(link)]));
          break;
        end
        owner[int'(link)] = b;
        block = int'(link);
        block_index++;
      end
      if (block != tail_block)
        continue;

      // Tail block and the list length it implies
      count = 15 * block_index + 4 * tail_beat + tail_fill;
      where = $sformatf("bin %0d tail block %0d", b, block);
      if (count > n || (count < n && !(allow_drops && count % 15 == 14))) begin
        fail($sformatf("%s: header %h gives %0d entries, expected %0d", where, header, count, n));
        continue;
      end
      for (int j = 15 * block_index; j < count; j++) begin
        int offset = j - 15 * block_index;
        int beat = (offset < 12) ? offset / 4 : 3;
        int word = (offset < 12) ? offset % 4 : offset - 12;
        value = read_l2(pool_address(block, beat) + 40'(4 * word), where);
        if (value != expected_entries[b][j])
          fail($sformatf("%s entry %0d is %h, expected %h", where, j, value, expected_entries[b][j]));
      end
      for (int beat = 0; beat < tail_beat; beat++)
        expect_beat(block, beat, 16'hffff, b);
      if (tail_fill > 0)
        expect_beat(block, tail_beat, 16'((1 << (4 * tail_fill)) - 1), b);
      stored += longint'(count);
      dropped += longint'(n - count);
    end

    // Nothing written beyond the lists and headers, and each beat once
    foreach (l2.written_mask[key]) begin
      if (!expected_mask.exists(key))
        fail($sformatf("stray write to %h (mask %h)", {key, 4'h0}, l2.written_mask[key]));
      else if (l2.written_mask[key] != expected_mask[key])
        fail($sformatf("beat %h written with mask %h, expected %h", {key, 4'h0}, l2.written_mask[key],
                       expected_mask[key]));
      if (l2.write_count[key] != 1)
        fail($sformatf("beat %h written %0d times", {key, 4'h0}, l2.write_count[key]));
    end
    foreach (expected_mask[key])
      if (!l2.written_mask.exists(key))
        fail($sformatf("beat %h never written", {key, 4'h0}));
    foreach (l2.writer_id[key])
      if (key >= (frame_hdr_base >> 4) && key < (frame_hdr_base >> 4) + 512 && l2.writer_id[key] != 4'd8)
        fail($sformatf("header beat %h written with awid %0d", {key, 4'h0}, l2.writer_id[key]));

    // Counters and status
    expect_register(REG_PRIMS, 32'(frame_accepted), "PRIMS");
    expect_register(REG_APPENDS, 32'(stored), "APPENDS");
    expect_register(REG_DROPPED, 32'(dropped), "DROPPED");
    errors = l2.errors_sent - errors_at_start;
    expect_register(REG_AXI_ERRORS, (errors > 32'hffff) ? 32'hffff : 32'(errors), "AXI_ERRORS");
    read_register(REG_BLOCKS, value);
    if (value[23:0] != 24'(((HEAD_BLOCKS + links + 8) < frame_pool_blocks) ? HEAD_BLOCKS + links + 8
                                                                              : frame_pool_blocks))
      fail($sformatf("BLOCKS %0d with %0d links in a pool of %0d", value[23:0], links, frame_pool_blocks));
    if (dropped > 0 && !allow_drops)
      fail($sformatf("%0d appends dropped", dropped));
    read_register(REG_STATUS, status);
    if (status[3:0] != 4'b0001)
      fail($sformatf("STATUS %h after the frame, expected idle", status));
    if (status[STATUS_AXI_ERROR] != (l2.errors_sent != errors_at_start)
        || ((irq_status & IRQ_AXI_ERROR) != 0) != (l2.errors_sent != errors_at_start))
      fail($sformatf("STATUS %h and IRQ_STATUS %h against %0d error responses", status, irq_status,
                     l2.errors_sent - errors_at_start));
    if (dropped > 0 && (!status[STATUS_OVERFLOW] || (irq_status & IRQ_OVERFLOW) == 0))
      fail($sformatf("STATUS %h and IRQ_STATUS %h after %0d drops", status, irq_status, dropped));
    if (HEAD_BLOCKS + links + 8 < frame_pool_blocks && (status[STATUS_OVERFLOW] || (irq_status & IRQ_OVERFLOW) != 0))
      fail($sformatf("STATUS %h and IRQ_STATUS %h show overflow without exhaustion", status, irq_status));
    $display("frame %0d: %0d primitives, %0d entries stored, %0d dropped, %0d links, %0d beats written",
             frame_tag, frame_accepted, stored, dropped, links, l2.written_mask.size());
  endtask

  // Reset helpers
  task automatic pulse_core_reset(input real length_ns);
    #(DRIVE_SKEW_NS);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input real length_ns);
    #(DRIVE_SKEW_NS);
    fabric_rst_n = 1'b0;
    #(length_ns);
    fabric_rst_n = 1'b1;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_fabric_cycles(input int cycles);
    repeat (cycles)
      @(posedge fabric_clk);
  endtask

  function automatic void restore_l2();
    l2.aw_ready_percent = 100;
    l2.w_ready_percent = 100;
    l2.b_latency_min = 4;
    l2.b_latency_max = 4;
    l2.error_interval = 0;
  endfunction

  // Rates over the measurement window
  function automatic longint unsigned per_kcycle(longint unsigned amount);
    longint unsigned cycles = window_end_cycle - window_start_cycle;
    return (cycles == 0) ? 0 : (1000 * amount) / cycles;
  endfunction

  function automatic void set_window(int first, int last);
    window_first = first;
    window_last = last;
  endfunction

  // Cycles until APPENDS reaches the frame's total, from the first acceptance
  task automatic wait_appends(input longint unsigned total, output longint unsigned cycles);
    logic [31:0] value;
    int polls = 0;
    do begin
      read_register(REG_APPENDS, value);
      polls++;
      if (polls > 20000)
        abort("APPENDS never reached the expected count");
    end while (value < total);
    cycles = core_cycle - first_accept_cycle;
  endtask

  function automatic longint unsigned expected_appends();
    longint unsigned total = 0;
    for (int b = 0; b < 2048; b++)
      total += longint'(expected_entries[b].size());
    return total;
  endfunction

  `include "binner_tests.svh"
  `include "drop_tests.svh"

  // Run selection. Each run sits in its own process to keep the generated code of each one small.
  string test_names [12] = '{"workload", "sprites", "large", "axi", "exhaustion", "geometry", "frames", "ahb_errors", "commands", "reset_core", "reset_fabric", "reset_min"};
  int    selected = 0;
  bit    test_finished = 1'b0;

  initial begin : run_workload
    wait (selected == 1);
    test_workload();
    test_finished = 1'b1;
  end

  initial begin : run_sprites
    wait (selected == 2);
    test_sprites();
    test_finished = 1'b1;
  end

  initial begin : run_large
    wait (selected == 3);
    test_large();
    test_finished = 1'b1;
  end

  initial begin : run_axi
    wait (selected == 4);
    test_axi();
    test_axi_error_limit();
    test_finished = 1'b1;
  end

  initial begin : run_exhaustion
    wait (selected == 5);
    test_exhaustion();
    test_pool_used_at_start();
    test_overflow_in_frame();
    test_finished = 1'b1;
  end

  initial begin : run_geometry
    wait (selected == 6);
    test_geometry();
    test_finished = 1'b1;
  end

  initial begin : run_frames
    wait (selected == 7);
    test_frames();
    test_latency();
    test_macro_duty();
    test_finished = 1'b1;
  end

  initial begin : run_ahb_errors
    wait (selected == 8);
    test_ahb_errors();
    test_finished = 1'b1;
  end

  initial begin : run_commands
    wait (selected == 9);
    test_commands();
    test_refused_timing();
    test_finished = 1'b1;
  end

  initial begin : run_reset_core
    wait (selected == 10);
    test_reset_core();
    test_first_beat();
    test_finished = 1'b1;
  end

  initial begin : run_reset_fabric
    wait (selected == 11);
    test_reset_fabric();
    test_finished = 1'b1;
  end

  initial begin : run_reset_min
    wait (selected == 12);
    test_reset_min();
    test_finished = 1'b1;
  end

  initial begin : main
    string test;
    int seed = 1;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    #30.0;
    core_rst_n = 1'b1;
    #7.3;
    fabric_rst_n = 1'b1;
    wait_fabric_cycles(4);
    ports_known = 1'b1;

    foreach (test_names[i])
      if (test_names[i] == test)
        selected = i + 1;
    if (selected == 0)
      abort($sformatf("unknown test %s", test));
    wait (test_finished);
    run_drop_tests(test);
    finish_bench();
  end

endmodule
