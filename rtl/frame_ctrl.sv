// After reset the controller clears every bank word, then waits in IDLE for START.
// An accepted START copies the set-up fields, restarts the allocator and waits for
// the spares before primitives are taken. FLUSH stops the input, waits until the
// pipeline has drained, walks all 256 entries of the banks to write partial beats
// and headers, and waits for the last response before the frame is marked done.

module frame_ctrl
  import binner_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  cmd_valid,
  input  logic                  cmd_start,
  input  logic                  cmd_flush,
  input  logic [6:0]            cmd_width,
  input  logic [6:0]            cmd_height,
  input  logic [39:6]           cmd_pool_base,
  input  logic [23:0]           cmd_pool_blocks,
  input  logic [39:6]           cmd_hdr_base,
  input  logic [3:0]            cmd_axi_cache,
  input  logic [2:0]            cmd_axi_prot,
  input  logic [3:0]            cmd_axi_qos,
  output logic                  cmd_refused,

  output logic [6:0]            cfg_width,
  output logic [6:0]            cfg_height,
  output logic [4:0]            cfg_row_entries,
  output logic [39:6]           cfg_pool_base,
  output logic [23:0]           cfg_pool_blocks,
  output logic [39:6]           cfg_hdr_base,
  output logic [3:0]            cfg_axi_cache,
  output logic [2:0]            cfg_axi_prot,
  output logic [3:0]            cfg_axi_qos,

  output logic                  accept,
  output logic                  tails_invalidate,
  output logic                  alloc_start,
  input  logic                  spares_ready,
  input  logic                  queue_empty,
  input  logic                  front_idle,
  input  logic [BANKS-1:0]      bank_idle,

  output logic                  walk_read,
  output logic                  walk_clear,
  output logic                  walk_flush,
  output logic [7:0]            walk_index,
  output logic                  walk_words_valid,
  input  logic [BANKS-1:0]      beat_ready,
  input  logic                  hdr_space,
  input  logic                  flush_empty,
  input  logic                  axi_idle,

  input  logic                  prim_accepted,
  input  logic [BANKS-1:0]      append_count,
  input  logic [BANKS-1:0]      drop,
  input  logic                  b_error,

  output logic                  status_idle,
  output logic                  status_running,
  output logic                  status_flushing,
  output logic                  status_clearing,
  output logic                  status_overflow,
  output logic                  status_axi_error,
  output logic                  done_toggle,
  output logic [31:0]           prims,
  output logic [31:0]           appends,
  output logic [31:0]           dropped,
  output logic [15:0]           axi_errors
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    REFILL,
    RUN,
    DRAIN,
    WALK,
    WAIT,
    DONE
  } state_t;

  state_t     state_q;
  logic [7:0] index_q;
  logic       clear_phase_q;
  logic       start_q;
  logic       invalidate_q;
  logic       drained_q;

  // Commands
  logic [5:0]  grid_rows;
  logic [4:0]  grid_columns;
  logic [10:0] grid_entries;
  logic        grid_legal;
  logic        start_accepted;
  logic        flush_accepted;

  assign grid_rows    = 6'((cmd_height + 7'd1) >> 1);
  assign grid_columns = 5'((cmd_width + 7'd3) >> 2);
  assign grid_entries = grid_rows * grid_columns;
  assign grid_legal   = (cmd_width != 7'd0) & (cmd_width <= 7'd64) & (cmd_height != 7'd0) & (cmd_height <= 7'd64)
                      & (grid_entries <= 11'd256);

  assign start_accepted = cmd_valid & cmd_start & (state_q == IDLE) & grid_legal;
  assign flush_accepted = cmd_valid & cmd_flush & (state_q == RUN);
  assign cmd_refused    = cmd_valid & ~start_accepted & ~flush_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_width       <= 7'd0;
      cfg_height      <= 7'd0;
      cfg_row_entries <= 5'd0;
      cfg_pool_base   <= '0;
      cfg_pool_blocks <= 24'd0;
      cfg_hdr_base    <= '0;
      cfg_axi_cache   <= 4'd0;
      cfg_axi_prot    <= 3'd0;
      cfg_axi_qos     <= 4'd0;
    end else if (start_accepted) begin
      cfg_width       <= cmd_width;
      cfg_height      <= cmd_height;
      cfg_row_entries <= grid_columns;
      cfg_pool_base   <= cmd_pool_base;
      cfg_pool_blocks <= cmd_pool_blocks;
      cfg_hdr_base    <= cmd_hdr_base;
      cfg_axi_cache   <= cmd_axi_cache;
      cfg_axi_prot    <= cmd_axi_prot;
      cfg_axi_qos     <= cmd_axi_qos;
    end
  end

  // Sequence
  logic drained;
  logic walk_step;
  logic finished;

  assign drained   = queue_empty & front_idle & (&bank_idle);
  assign walk_step = (state_q == WALK) & ~clear_phase_q & ~invalidate_q & (&beat_ready) & hdr_space;
  assign finished  = flush_empty & axi_idle & hdr_space & (&bank_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q       <= CLEAR;
      index_q       <= 8'd0;
      clear_phase_q <= 1'b0;
      start_q       <= 1'b0;
      invalidate_q  <= 1'b0;
      drained_q     <= 1'b0;
    end else begin
      start_q      <= start_accepted;
      invalidate_q <= 1'b0;
      drained_q    <= drained;

      case (state_q)
        CLEAR: begin
          index_q <= index_q + 8'd1;
          if (index_q == 8'd255) begin
            state_q <= IDLE;
          end
        end

        IDLE: begin
          if (start_accepted) begin
            state_q      <= REFILL;
            invalidate_q <= 1'b1;
          end
        end

        // The first cycle still sees the old spares, because the allocator empties them at its end
        REFILL: begin
          if (spares_ready & ~start_q) begin
            state_q <= RUN;
          end
        end

        RUN: begin
          if (flush_accepted) begin
            state_q <= DRAIN;
          end
        end

        // Idle must hold for two cycles, so that an item handed between two units
        // in the cycle of the check is not missed
        DRAIN: begin
          if (drained & drained_q) begin
            state_q      <= WALK;
            invalidate_q <= 1'b1;
          end
        end

        WALK: begin
          if (walk_step) begin
            clear_phase_q <= 1'b1;
          end else if (clear_phase_q) begin
            clear_phase_q <= 1'b0;
            index_q       <= index_q + 8'd1;
            if (index_q == 8'd255) begin
              state_q <= WAIT;
            end
          end
        end

        WAIT: begin
          if (finished) begin
            state_q <= DONE;
          end
        end

        DONE: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign accept           = state_q == RUN;
  assign tails_invalidate = invalidate_q;
  assign alloc_start      = start_q;
  assign walk_read        = walk_step;
  assign walk_clear       = (state_q == CLEAR) | ((state_q == WALK) & clear_phase_q);
  assign walk_flush       = state_q == WALK;
  assign walk_index       = index_q;
  assign walk_words_valid = (state_q == WALK) & clear_phase_q;

  // Status
  assign status_idle      = (state_q == IDLE) | (state_q == DONE);
  assign status_running   = (state_q == REFILL) | (state_q == RUN);
  assign status_flushing  = (state_q == DRAIN) | (state_q == WALK) | (state_q == WAIT);
  assign status_clearing  = state_q == CLEAR;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_toggle <= 1'b0;
    end else if (state_q == DONE) begin
      done_toggle <= ~done_toggle;
    end
  end

  // Frame counters
  logic             prim_q;
  logic [BANKS-1:0] append_q;
  logic [BANKS-1:0] drop_q;
  logic             b_error_q;
  logic [3:0]       append_sum;
  logic [3:0]       drop_sum;

  always_comb begin
    append_sum = 4'd0;
    drop_sum   = 4'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      append_sum = append_sum + 4'(append_q[bank]);
      drop_sum   = drop_sum + 4'(drop_q[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prim_q           <= 1'b0;
      append_q         <= '0;
      drop_q           <= '0;
      b_error_q        <= 1'b0;
      prims            <= 32'd0;
      appends          <= 32'd0;
      dropped          <= 32'd0;
      axi_errors       <= 16'd0;
      status_overflow  <= 1'b0;
      status_axi_error <= 1'b0;
    end else begin
      prim_q    <= prim_accepted;
      append_q  <= append_count;
      drop_q    <= drop;
      b_error_q <= b_error;
      if (start_accepted) begin
        prims            <= 32'd0;
        appends          <= 32'd0;
        dropped          <= 32'd0;
        axi_errors       <= 16'd0;
        status_overflow  <= 1'b0;
        status_axi_error <= 1'b0;
      end else begin
        prims      <= prims + 32'(prim_q);
        appends    <= appends + 32'(append_sum);
        dropped    <= dropped + 32'(drop_sum);
        if (axi_errors != 16'hFFFF) begin
          axi_errors <= axi_errors + 16'(b_error_q);
        end
        if (|drop_q) begin
          status_overflow <= 1'b1;
        end
        if (b_error_q) begin
          status_axi_error <= 1'b1;
        end
      end
    end
  end

endmodule
