// Release 1.3 logic that differs from release 1.2, in terms of the release 1.2 netlist's own signals
//
// Inputs ending in _n come from a flop's QN and carry the register inverted. irq_old and rdata_4_old are the
// release 1.2 drivers of irq and ahb_rdata[4], which the new outputs replace. The three new registers are
// spare flops outside this module: their next state leaves as *_d and their QN comes back as *_n.
module release_1_3_logic (
  input  wire       phase_valid_n,
  input  wire       phase_write_n,
  input  wire       ready_n,
  input  wire       resp_n,
  input  wire       phase_index_n_0,
  input  wire       phase_index_n_1,
  input  wire       phase_index_n_2,
  input  wire       phase_index_n_3,
  input  wire       phase_index_n_4,
  input  wire       snapshot_seen_n,
  input  wire       status_valid_n,
  input  wire       overflow_n,
  input  wire       fabric_rst,
  input  wire       wdata_4,
  input  wire       irq_old,
  input  wire       rdata_4_old,
  input  wire       drop_n,
  input  wire       enable_4_n,
  input  wire       last_overflow_n,
  output wire       drop_d,
  output wire       enable_4_d,
  output wire       last_overflow_d,
  output wire       irq_new,
  output wire       rdata_4_new
);

  wire [4:0] phase_index = ~{phase_index_n_4, phase_index_n_3, phase_index_n_2, phase_index_n_1, phase_index_n_0};
  wire drop = ~drop_n;
  wire enable_4 = ~enable_4_n;
  wire last_overflow = ~last_overflow_n;
  wire status_valid = ~status_valid_n;
  wire overflow = ~overflow_n;

  // Register writes, as the base decodes them
  wire write_done = ~phase_valid_n & ~phase_write_n & ~ready_n & resp_n & ~fabric_rst;
  wire select_status = phase_index == 5'd3;
  wire select_enable = phase_index == 5'd4;

  // DROP, its enable and the last snapshot's OVERFLOW
  wire rise = status_valid & ~snapshot_seen_n & overflow & ~last_overflow;
  wire clear = write_done & select_status & wdata_4;
  assign drop_d = ~fabric_rst & ((drop & ~clear) | rise);
  assign enable_4_d = ~fabric_rst & ((write_done & select_enable) ? wdata_4 : enable_4);
  assign last_overflow_d = ~fabric_rst & (status_valid ? overflow : last_overflow);

  // Outputs
  assign irq_new = irq_old | (drop & enable_4);
  assign rdata_4_new = rdata_4_old | (resp_n & ((select_status & drop) | (select_enable & enable_4)));

endmodule
