// Behavioural model of the kit's 256 x 128 macro with a plain write

// Clock edges of every instance. The testbench reads the count to check the macro enable's
// duty, which no port shows.
package macro_activity;
  longint unsigned bank_edges = 0;
endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import macro_activity::*;

  logic [127:0] mem [256];

  // The kit's own model ORs a write into the old word. This one writes plainly and returns
  // the old word on a read during a write. With ce low the output goes unknown, so a read
  // result is good only in the cycle right after the read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  always @(posedge clk)
    bank_edges = bank_edges + 1;

endmodule
