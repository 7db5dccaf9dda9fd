// L2 side of the binner's AXI4 write port: memory, response timing and protocol checks
module l2_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  typedef bit [35:0] beat_address_t;

  // Knobs set by the bench
  int          aw_ready_percent = 100;
  int          w_ready_percent = 100;
  int          b_latency_min = 4;
  int          b_latency_max = 4;
  int          error_interval = 0;
  logic [11:0] expected_attributes = '0;
  int          outstanding_limit = 128;

  // Memory and the current frame's write record
  logic [127:0]  memory [beat_address_t];
  logic [15:0]   written_mask [beat_address_t];
  int            write_count [beat_address_t];
  logic [3:0]    writer_id [beat_address_t];

  // Counts since time zero
  longint unsigned aw_count;
  longint unsigned w_count;
  longint unsigned b_count;
  longint unsigned paired;
  int              errors_sent;
  int              outstanding;
  int              outstanding_max;
  int              w_lead_max;
  int              failures;

  typedef struct packed {
    logic [39:0] address;
    logic [3:0]  id;
  } address_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strobe;
  } data_t;

  typedef struct packed {
    longint unsigned due;
    logic [3:0]      id;
    logic [1:0]      response;
  } response_t;

  address_t  address_queue[$];
  data_t     data_queue[$];
  response_t response_queue[$];
  longint unsigned cycle;
  longint unsigned last_due;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("ERROR: %0t l2: %s", $realtime, message);
  endfunction

  function automatic void new_frame();
    written_mask.delete();
    write_count.delete();
    writer_id.delete();
  endfunction

  function automatic logic [31:0] read_word(logic [39:0] byte_address, output logic complete);
    beat_address_t beat = byte_address[39:4];
    int word = int'(byte_address[3:2]);
    complete = written_mask.exists(beat) && written_mask[beat][4*word +: 4] == 4'hf;
    if (!memory.exists(beat))
      return 32'hdead_beef;
    return memory[beat][32*word +: 32];
  endfunction

  function automatic logic [15:0] mask_of(beat_address_t beat);
    return written_mask.exists(beat) ? written_mask[beat] : 16'h0000;
  endfunction

  function automatic void store(address_t request, data_t beat_data);
    beat_address_t beat = request.address[39:4];
    logic [127:0] old_data = memory.exists(beat) ? memory[beat] : '0;
    for (int i = 0; i < 16; i++)
      if (beat_data.strobe[i])
        old_data[8*i +: 8] = beat_data.data[8*i +: 8];
    memory[beat] = old_data;
    written_mask[beat] = mask_of(beat) | beat_data.strobe;
    write_count[beat] = write_count.exists(beat) ? write_count[beat] + 1 : 1;
    writer_id[beat] = request.id;
  endfunction

  function automatic logic [1:0] next_response();
    paired++;
    if (error_interval != 0 && paired % longint'(error_interval) == 0) begin
      errors_sent++;
      case (errors_sent % 3)
        1: return 2'b10;
        2: return 2'b11;
        default: return 2'b01;
      endcase
    end
    return 2'b00;
  endfunction

  function automatic logic [127:0] strobe_bits(logic [15:0] strobe);
    logic [127:0] bits;
    for (int i = 0; i < 16; i++)
      bits[8*i +: 8] = {8{strobe[i]}};
    return bits;
  endfunction

  // Address and data checks
  always @(posedge clk) begin
    if (rst_n && awvalid) begin
      if (awlen != 8'd0)
        fail($sformatf("awlen %0d", awlen));
      if (awsize != 3'd4)
        fail($sformatf("awsize %0d", awsize));
      if (awburst != 2'b01)
        fail($sformatf("awburst %0d", awburst));
      if (awlock != 1'b0)
        fail("awlock set");
      if (awaddr[3:0] != 4'd0)
        fail($sformatf("unaligned awaddr %h", awaddr));
      if (awid > 4'd8)
        fail($sformatf("awid %0d", awid));
      if ({awqos, 1'b0, awprot, awcache} != expected_attributes)
        fail($sformatf("cache %h prot %h qos %h against AXI_ATTR %h", awcache, awprot, awqos, expected_attributes));
    end
    if (rst_n && wvalid && wlast !== 1'b1)
      fail("wlast low");
    if (rst_n && wvalid && (wdata & ~strobe_bits(wstrb)) != '0)
      fail($sformatf("bytes without strobes are not zero: wdata %h wstrb %h", wdata, wstrb));
  end

  // Valid and payload held until ready
  logic         aw_waiting;
  logic         w_waiting;
  logic         b_waiting;
  logic [3:0]   held_awid;
  logic [39:0]  held_awaddr;
  logic [127:0] held_wdata;
  logic [15:0]  held_wstrb;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (awvalid !== 1'b0 || wvalid !== 1'b0)
        fail("valid during core reset");
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
    end else begin
      if (aw_waiting && (!awvalid || awid != held_awid || awaddr != held_awaddr))
        fail("AW dropped or changed before awready");
      if (w_waiting && (!wvalid || wdata != held_wdata || wstrb != held_wstrb))
        fail("W dropped or changed before wready");
      if ($isunknown(awvalid) || $isunknown(wvalid) || $isunknown(bready))
        fail("unknown AXI valid or ready");
      aw_waiting <= awvalid && !awready;
      w_waiting <= wvalid && !wready;
      held_awid <= awid;
      held_awaddr <= awaddr;
      held_wdata <= wdata;
      held_wstrb <= wstrb;
    end
  end

  // Transfers, pairing and responses
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      // The L2 side is reset with the core, so everything outstanding is dropped.
      address_queue.delete();
      data_queue.delete();
      response_queue.delete();
      outstanding = 0;
      last_due = 0;
      bvalid <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      if (awvalid && awready) begin
        address_queue.push_back('{address: awaddr, id: awid});
        aw_count++;
        outstanding++;
        if (outstanding > outstanding_max)
          outstanding_max = outstanding;
        if (outstanding > outstanding_limit)
          fail($sformatf("%0d writes outstanding", outstanding));
      end
      if (wvalid && wready) begin
        data_queue.push_back('{data: wdata, strobe: wstrb});
        w_count++;
      end
      if (data_queue.size() - address_queue.size() > w_lead_max)
        w_lead_max = data_queue.size() - address_queue.size();
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        address_t request;
        data_t beat_data;
        longint unsigned due;
        request = address_queue.pop_front();
        beat_data = data_queue.pop_front();
        due = cycle + longint'(b_latency_min) + longint'($urandom_range(b_latency_max - b_latency_min));
        store(request, beat_data);
        if (due < last_due)
          due = last_due;
        last_due = due;
        response_queue.push_back('{due: due, id: request.id, response: next_response()});
      end

      if (bvalid && bready) begin
        b_count++;
        outstanding--;
        bvalid <= 1'b0;
      end
      if ((!bvalid || bready) && response_queue.size() > 0 && response_queue[0].due <= cycle) begin
        response_t response;
        response = response_queue.pop_front();
        bvalid <= 1'b1;
        bid <= response.id;
        bresp <= response.response;
      end

      awready <= ($urandom_range(99) < aw_ready_percent);
      wready <= ($urandom_range(99) < w_ready_percent);
    end
  end

  initial begin
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    awready = 1'b0;
    wready = 1'b0;
    cycle = 0;
    last_due = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    paired = 0;
    errors_sent = 0;
    outstanding = 0;
    outstanding_max = 0;
    w_lead_max = 0;
    failures = 0;
  end

endmodule
