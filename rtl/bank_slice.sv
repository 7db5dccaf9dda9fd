// One tail-state bank: an eight-hit FIFO, four write-through tail registers and a 256 x 128
// bin-word macro. A head hit whose bin is in a tail register is merged and written to the macro
// in the same cycle. Any other bin is read in one cycle and merged and written in the next, and
// then replaces the least recently used tail register. Full beats leave on beat_*, and the frame
// walks read, flush and clear the words through the same macro port.

module bank_slice #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         hit_valid,
  input  logic [7:0]   hit_index,
  input  logic [31:0]  hit_entry,
  output logic         hit_ready,

  input  logic         spare_valid,
  input  logic [23:0]  spare_block,
  output logic         spare_take,
  input  logic         alloc_exhausted,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [23:0]  beat_block,
  output logic [1:0]   beat_index,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_strb,

  input  logic         walk_read,
  input  logic         walk_clear,
  input  logic         walk_flush,
  input  logic [7:0]   walk_index,
  output logic [127:0] walk_word,

  input  logic         tails_invalidate,
  output logic         idle,
  output logic         append_count,
  output logic         drop
);

  localparam int DEPTH = 8;
  localparam int TAILS = 4;
  localparam int WORD = 125;

  // Order bit of tail registers low < high, set while low is the older of the two
  function automatic int pair(int low, int high);
    return low * (5 - low) / 2 + high - 1;
  endfunction

  logic                  gclk;
  logic                  gate_enable;

  logic [DEPTH-1:0][39:0] slot_q;
  logic [DEPTH-1:0][39:0] slot_shift;
  logic [DEPTH-1:0][39:0] slot_next;
  logic [3:0]            queue_count;
  logic [3:0]            queue_next;
  logic [3:0]            write_slot;
  logic                  hit_ready_q;

  logic                  head_valid;
  logic [7:0]            head_index;
  logic [31:0]           head_entry;

  logic [TAILS-1:0]      tail_valid_q;
  logic [7:0]            tail_index_q [TAILS];
  logic [WORD-1:0]       tail_word_q [TAILS];
  logic [5:0]            order_q;
  logic [TAILS-1:0]      older [TAILS];
  logic [TAILS-1:0]      victim;
  logic [TAILS-1:0]      tail_hit;
  logic                  hit_any;
  logic [WORD-1:0]       tail_select;
  logic [TAILS-1:0]      tail_load;

  logic                  reading_q;
  logic                  flush_pending_q;
  logic [127:0]          read_word;

  logic [WORD-1:0]       base;
  logic [31:0]           base_entry0;
  logic [31:0]           base_entry1;
  logic [31:0]           base_entry2;
  logic [23:0]           base_block;
  logic [1:0]            base_fill;
  logic [1:0]            base_beat;
  logic                  base_started;
  logic [WORD-1:0]       merged;

  logic                  merging;
  logic                  link;
  logic                  complete;
  logic                  spare_missing;
  logic                  store;
  logic                  pop;
  logic                  read_issue;
  logic                  flush_beat;

  logic                  macro_gclk;
  logic                  macro_ce;
  logic                  macro_we;
  logic [7:0]            macro_addr;
  logic [127:0]          macro_wdata;

  // Slice clock gate
  assign head_valid = queue_count != 4'd0;
  assign gate_enable = rst || hit_valid || head_valid || walk_read || walk_clear || flush_pending_q || tails_invalidate;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Hit FIFO
  // Slot 0 is the head, so the tail compare starts at a flop. A pop shifts every slot down.
  assign head_index = slot_q[0][39:32];
  assign head_entry = slot_q[0][31:0];
  assign write_slot = queue_count - {3'd0, pop};
  assign queue_next = queue_count + {3'd0, hit_valid} - {3'd0, pop};
  assign slot_shift = pop ? (slot_q >> 40) : slot_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      slot_next[i] = (hit_valid && write_slot == 4'(i)) ? {hit_index, hit_entry} : slot_shift[i];
  end

  always_ff @(posedge gclk) begin
    slot_q <= slot_next;
  end

  // Ready resets high, because the gate closes as soon as reset ends and the empty FIFO
  // has every slot free.
  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_count <= 4'd0;
      hit_ready_q <= 1'b1;
    end else begin
      queue_count <= queue_next;
      hit_ready_q <= (queue_next <= 4'd4);
    end
  end

  assign hit_ready = hit_ready_q;
  assign idle = !head_valid;

  // Tail compare
  always_comb begin
    tail_select = '0;
    for (int i = 0; i < TAILS; i++) begin
      tail_hit[i] = tail_valid_q[i] && tail_index_q[i] == head_index;
      tail_select = tail_select | (tail_word_q[i] & {WORD{tail_hit[i]}});
    end
  end

  assign hit_any = |tail_hit;

  // LRU order and victim
  always_comb begin
    for (int i = 0; i < TAILS; i++) begin
      for (int j = 0; j < TAILS; j++) begin
        if (i < j)
          older[i][j] = order_q[pair(i, j)];
        else if (i > j)
          older[i][j] = !order_q[pair(j, i)];
        else
          older[i][j] = 1'b1;
      end
    end
    for (int i = 0; i < TAILS; i++)
      victim[i] = &older[i];
  end

  // Base word
  // The macro word read last cycle wins over the tail registers, which cannot hold that bin.
  assign base = (reading_q || flush_pending_q) ? read_word[WORD-1:0] : tail_select;
  assign base_entry0 = base[31:0];
  assign base_entry1 = base[63:32];
  assign base_entry2 = base[95:64];
  assign base_block = base[119:96];
  assign base_fill = base[121:120];
  assign base_beat = base[123:122];
  assign base_started = base[124];

  // Append rules
  // A cleared word has fill 0 and beat 0, so only the block needs the started bit. Staged
  // entries at or above the fill are stale and are never read.
  assign link = base_beat == 2'd3 && base_fill == 2'd2;
  assign complete = base_fill == 2'd3 || link;

  assign merged[31:0] = base_fill == 2'd0 ? head_entry : base_entry0;
  assign merged[63:32] = base_fill == 2'd1 ? head_entry : base_entry1;
  assign merged[95:64] = base_fill == 2'd2 ? head_entry : base_entry2;
  assign merged[119:96] = link ? spare_block : base_started ? base_block : {13'd0, head_index, 3'(BANK)};
  assign merged[121:120] = complete ? 2'd0 : base_fill + 2'd1;
  assign merged[123:122] = complete ? base_beat + 2'd1 : base_beat;
  assign merged[124] = 1'b1;

  // Head control
  // Walks come only while the FIFO is empty, so they never meet a head on the macro port.
  assign merging = head_valid && (reading_q || hit_any);
  assign spare_missing = link && !spare_valid;
  assign store = merging && !spare_missing && !(complete && !beat_ready);
  assign drop = merging && spare_missing && alloc_exhausted;
  assign pop = store || drop;
  assign read_issue = head_valid && !reading_q && !hit_any;

  assign append_count = store;
  assign spare_take = store && link;

  // Tail registers
  // After a read the victim always takes the word, merged or not, because the macro output
  // is gone next cycle. A stalled head then finds its bin in the victim.
  always_comb begin
    for (int i = 0; i < TAILS; i++)
      tail_load[i] = reading_q ? victim[i] : (store && tail_hit[i]);
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < TAILS; i++) begin
      if (tail_load[i]) begin
        tail_index_q[i] <= head_index;
        tail_word_q[i] <= store ? merged : base;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || tails_invalidate)
      tail_valid_q <= '0;
    else
      tail_valid_q <= tail_valid_q | tail_load;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      order_q <= 6'b111111;
    end else begin
      for (int i = 0; i < TAILS; i++)
        for (int j = 0; j < TAILS; j++)
          if (i < j)
            order_q[pair(i, j)] <= tail_load[j] || (order_q[pair(i, j)] && !tail_load[i]);
    end
  end

  // Read and walk flags
  always_ff @(posedge gclk) begin
    if (rst) begin
      reading_q <= 1'b0;
      flush_pending_q <= 1'b0;
    end else begin
      reading_q <= read_issue;
      flush_pending_q <= walk_read && walk_flush;
    end
  end

  // Beat output
  assign flush_beat = flush_pending_q && base_started && base_fill != 2'd0;
  assign beat_valid = flush_beat || (merging && complete && !spare_missing);
  assign beat_block = base_block;
  assign beat_index = base_beat;

  always_comb begin
    if (flush_pending_q) begin
      beat_data = {32'd0,
                   base_fill > 2'd2 ? base_entry2 : 32'd0,
                   base_fill > 2'd1 ? base_entry1 : 32'd0,
                   base_entry0};
      beat_strb = {4'd0, {4{base_fill > 2'd2}}, {4{base_fill > 2'd1}}, 4'hf};
    end else begin
      beat_data = {link ? {8'd0, spare_block} : head_entry,
                   link ? head_entry : base_entry2,
                   base_entry1,
                   base_entry0};
      beat_strb = 16'hffff;
    end
  end

  // Bin-word macro
  assign macro_ce = walk_read || walk_clear || read_issue || store;
  assign macro_we = walk_clear || store;
  assign macro_addr = (walk_read || walk_clear) ? walk_index : head_index;
  assign macro_wdata = walk_clear ? 128'd0 : {3'd0, merged};

  // The macro draws clock energy on every edge, so it is clocked only when accessed. Its output
  // then holds between reads, which is safe because a read is used only in the next cycle.
  clock_gate u_macro_gate (
    .clk        (clk),
    .enable     (rst || macro_ce),
    .test_enable(scan_en),
    .gclk       (macro_gclk)
  );

  sram_bank u_sram (
    .clk  (macro_gclk),
    .ce   (macro_ce),
    .we   (macro_we),
    .addr (macro_addr),
    .wdata(macro_wdata),
    .rdata(read_word)
  );

  assign walk_word = read_word;

  // Interface checks
  // The walker's in-flight hits and the frame walk rules keep these from happening.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(hit_valid && queue_count == 4'(DEPTH) && !pop));
      assert (!((walk_read || walk_clear) && head_valid));
      assert (!(flush_beat && !beat_ready));
    end
  end

endmodule
