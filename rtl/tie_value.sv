// Constant word from kit tie cells, so that a metal-only change can set any bit

// Every bit has a tie-high and a tie-low cell of its own. The bit's load is wired to the one that gives the
// value, and the other stays beside it unconnected, so a later change only moves the load to the other net.
module tie_value #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  for (genvar index = 0; index < WIDTH; index++) begin : gen_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_L u_high (
      .H(high)
    );

    (* keep *) TIELOx1_ASAP7_75t_L u_low (
      .L(low)
    );

    assign value[index] = VALUE[index] ? high : low;
  end

endmodule
