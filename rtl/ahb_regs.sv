// AHB-Lite register file in the fabric domain.
// Every address phase is sampled in flops without reset together with the reset itself, and the
// response for its data phase is decided there and held in the readyout and response flops. A
// COMMAND write takes one wait state so that a word with both command bits set can still be
// answered with ERROR from a flop. Status and counters are read from the last status snapshot, and
// IRQ_STATUS.DROP is set when OVERFLOW rises from one snapshot to the next.

module ahb_regs (
  input  logic         clk,
  input  logic         rst,

  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,
  output logic         irq,

  output logic         command_launch,
  output logic [118:0] command_word,
  input  logic         command_busy,
  input  logic         command_done,
  input  logic         command_refused,
  input  logic         core_in_reset,

  input  logic         status_valid,
  input  logic [142:0] status_word
);

  // Register word indices
  localparam logic [4:0] INDEX_ID          = 5'd0;
  localparam logic [4:0] INDEX_COMMAND     = 5'd1;
  localparam logic [4:0] INDEX_STATUS      = 5'd2;
  localparam logic [4:0] INDEX_IRQ_STATUS  = 5'd3;
  localparam logic [4:0] INDEX_IRQ_ENABLE  = 5'd4;
  localparam logic [4:0] INDEX_GRID        = 5'd5;
  localparam logic [4:0] INDEX_POOL_LO     = 5'd6;
  localparam logic [4:0] INDEX_POOL_HI     = 5'd7;
  localparam logic [4:0] INDEX_POOL_BLOCKS = 5'd8;
  localparam logic [4:0] INDEX_HDR_LO      = 5'd9;
  localparam logic [4:0] INDEX_HDR_HI      = 5'd10;
  localparam logic [4:0] INDEX_AXI_ATTR    = 5'd11;
  localparam logic [4:0] INDEX_PRIMS       = 5'd12;
  localparam logic [4:0] INDEX_APPENDS     = 5'd13;
  localparam logic [4:0] INDEX_DROPPED     = 5'd14;
  localparam logic [4:0] INDEX_BLOCKS      = 5'd15;
  localparam logic [4:0] INDEX_AXI_ERRORS  = 5'd16;

  // Identification: the device code is fixed, and the revision byte comes from tie cells
  localparam logic [23:0] ID_DEVICE   = 24'h42494E;
  localparam logic [7:0]  ID_REVISION = 8'h02;

  logic [4:0]  address_index;
  logic [7:0]  id_revision;
  logic        address_mapped;
  logic        address_command;
  logic        address_setup;
  logic        address_valid;
  logic        address_error;

  logic        phase_valid_q;
  logic        phase_write_q;
  logic [4:0]  phase_index_q;
  logic        ready_q;
  logic        resp_q;

  logic        write_done;
  logic        command_bits_error;

  logic [6:0]  grid_width_q;
  logic [6:0]  grid_height_q;
  logic [39:6] pool_base_q;
  logic [23:0] pool_blocks_q;
  logic [39:6] hdr_base_q;
  logic [3:0]  axi_cache_q;
  logic [2:0]  axi_prot_q;
  logic [3:0]  axi_qos_q;
  logic        command_start_q;
  logic        command_flush_q;

  logic [4:0]  irq_status_q;
  logic [4:0]  irq_enable_q;
  logic [4:0]  irq_set;
  logic        snapshot_seen_q;
  logic        overflow_last_q;
  logic        overflow_rise;
  logic        done_toggle_q;
  logic        frame_done;

  logic [142:0] snapshot;
  logic [31:0]  status_value;
  logic [31:0]  read_value;

  // Address phase decode
  assign address_index   = ahb_addr[6:2];
  assign address_mapped  = (ahb_addr[11:7] == 5'd0) && (ahb_addr[1:0] == 2'd0) && (address_index <= INDEX_AXI_ERRORS);
  assign address_command = (address_index == INDEX_COMMAND);
  assign address_setup   = (address_index >= INDEX_GRID) && (address_index <= INDEX_AXI_ATTR);
  assign address_valid   = ahb_sel && ahb_trans[1];

  // A COMMAND launching at this edge counts as busy for the next address phase
  assign address_error = rst
                      || (ahb_size != 3'b010)
                      || !address_mapped
                      || (ahb_write && (address_command || address_setup) && (command_busy || command_launch))
                      || (ahb_write && address_command && core_in_reset);

  assign command_bits_error = ahb_wdata[0] && ahb_wdata[1];

  // Data phase response, encoded as {ready_q, resp_q}: 10 OKAY, 00 wait, 01 and 11 the two ERROR cycles.
  // These flops have no reset because a transfer sampled during reset must still get its ERROR.
  always_ff @(posedge clk) begin
    if (ahb_ready || rst) begin
      phase_valid_q <= address_valid;
      phase_write_q <= ahb_write;
      phase_index_q <= address_index;
    end
  end

  // Inside the reset the flops return to OKAY whatever HREADY shows, unless a transfer sampled there is
  // still in its ERROR, which then completes with both cycles.
  always_ff @(posedge clk) begin
    if (rst && !phase_valid_q && !address_valid) begin
      ready_q <= 1'b1;
      resp_q  <= 1'b0;
    end else if (!ready_q && resp_q) begin
      ready_q <= 1'b1;
      resp_q  <= 1'b1;
    end else if (ahb_ready) begin
      if (address_valid && address_error) begin
        ready_q <= 1'b0;
        resp_q  <= 1'b1;
      end else if (address_valid && ahb_write && address_command) begin
        ready_q <= 1'b0;
        resp_q  <= 1'b0;
      end else begin
        ready_q <= 1'b1;
        resp_q  <= 1'b0;
      end
    end else if (!ready_q) begin
      ready_q <= !command_bits_error;
      resp_q  <= command_bits_error;
    end
  end

  // The response flops drive the port directly. Any edge inside the reset returns them to OKAY, and a
  // transfer sampled while the synchronized reset is still asserted gets its ERROR after the pin rises.
  assign ahb_readyout = ready_q;
  assign ahb_resp     = resp_q;

  assign write_done     = phase_valid_q && phase_write_q && ready_q && !resp_q && !rst;
  assign command_launch = write_done && (phase_index_q == INDEX_COMMAND) && (ahb_wdata[0] || ahb_wdata[1]);

  // Set-up and command registers have no reset, so a start the core has seen keeps its values
  always_ff @(posedge clk) begin
    if (command_launch) begin
      command_start_q <= ahb_wdata[0];
      command_flush_q <= ahb_wdata[1];
    end
    if (write_done) begin
      case (phase_index_q)
        INDEX_GRID: begin
          grid_width_q  <= ahb_wdata[6:0];
          grid_height_q <= ahb_wdata[22:16];
        end
        INDEX_POOL_LO:
          pool_base_q[31:6] <= ahb_wdata[31:6];
        INDEX_POOL_HI:
          pool_base_q[39:32] <= ahb_wdata[7:0];
        INDEX_POOL_BLOCKS:
          pool_blocks_q <= ahb_wdata[23:0];
        INDEX_HDR_LO:
          hdr_base_q[31:6] <= ahb_wdata[31:6];
        INDEX_HDR_HI:
          hdr_base_q[39:32] <= ahb_wdata[7:0];
        INDEX_AXI_ATTR: begin
          axi_cache_q <= ahb_wdata[3:0];
          axi_prot_q  <= ahb_wdata[6:4];
          axi_qos_q   <= ahb_wdata[11:8];
        end
        default: ;
      endcase
    end
  end

  assign command_word = {axi_qos_q, axi_prot_q, axi_cache_q, hdr_base_q, pool_blocks_q, pool_base_q,
                         grid_height_q, grid_width_q, command_flush_q, command_start_q};

  // Snapshot tracking, forgotten while the core is in reset so its cleared done toggle raises nothing
  assign frame_done = status_valid && snapshot_seen_q && (status_word[4] != done_toggle_q);

  always_ff @(posedge clk) begin
    if (rst || core_in_reset)
      snapshot_seen_q <= 1'b0;
    else if (status_valid)
      snapshot_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      done_toggle_q <= 1'b0;
    else if (status_valid)
      done_toggle_q <= status_word[4];
  end

  // A rise of OVERFLOW counts only against a snapshot that arrived after both resets
  assign overflow_rise = status_valid && snapshot_seen_q && status_word[5] && !overflow_last_q;

  always_ff @(posedge clk) begin
    if (rst)
      overflow_last_q <= 1'b0;
    else if (status_valid)
      overflow_last_q <= status_word[5];
  end

  // Interrupts, a new event wins over a clear in the same cycle
  assign irq_set = {overflow_rise, frame_done && status_word[6], frame_done && status_word[5],
                    command_done && command_refused, frame_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status_q <= 5'd0;
      irq_enable_q <= 5'd0;
    end else begin
      if (write_done && (phase_index_q == INDEX_IRQ_STATUS))
        irq_status_q <= (irq_status_q & ~ahb_wdata[4:0]) | irq_set;
      else
        irq_status_q <= irq_status_q | irq_set;
      if (write_done && (phase_index_q == INDEX_IRQ_ENABLE))
        irq_enable_q <= ahb_wdata[4:0];
    end
  end

  assign irq = |(irq_status_q & irq_enable_q);

  // ID revision
  tie_value #(
    .WIDTH(8),
    .VALUE(ID_REVISION)
  ) u_id_revision (
    .value(id_revision)
  );

  // Read data
  assign snapshot = snapshot_seen_q ? status_word : '0;

  assign status_value = {24'd0, core_in_reset, snapshot[6], snapshot[5], command_busy, snapshot[3:0]};

  always_comb begin
    case (phase_index_q)
      INDEX_ID:          read_value = {ID_DEVICE, id_revision};
      INDEX_STATUS:      read_value = status_value;
      INDEX_IRQ_STATUS:  read_value = {27'd0, irq_status_q};
      INDEX_IRQ_ENABLE:  read_value = {27'd0, irq_enable_q};
      INDEX_GRID:        read_value = {9'd0, grid_height_q, 9'd0, grid_width_q};
      INDEX_POOL_LO:     read_value = {pool_base_q[31:6], 6'd0};
      INDEX_POOL_HI:     read_value = {24'd0, pool_base_q[39:32]};
      INDEX_POOL_BLOCKS: read_value = {8'd0, pool_blocks_q};
      INDEX_HDR_LO:      read_value = {hdr_base_q[31:6], 6'd0};
      INDEX_HDR_HI:      read_value = {24'd0, hdr_base_q[39:32]};
      INDEX_AXI_ATTR:    read_value = {20'd0, axi_qos_q, 1'b0, axi_prot_q, axi_cache_q};
      INDEX_PRIMS:       read_value = snapshot[38:7];
      INDEX_APPENDS:     read_value = snapshot[70:39];
      INDEX_DROPPED:     read_value = snapshot[102:71];
      INDEX_BLOCKS:      read_value = {8'd0, snapshot[126:103]};
      INDEX_AXI_ERRORS:  read_value = {16'd0, snapshot[142:127]};
      default:           read_value = 32'd0;
    endcase
  end

  // An ERROR response carries zero read data
  assign ahb_rdata = resp_q ? 32'd0 : read_value;

endmodule
