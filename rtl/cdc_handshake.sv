// Four-phase handshake between two asynchronous clock domains.
// The source raises a request with its data held stable, and the destination copies the data
// when the synchronized request rises, shows it for one cycle and returns a response with the
// acknowledge. The source also watches the destination reset and drops an open request when it
// sees it, so a destination reset never leaves a request behind that fires once it is released.
// The source's done event comes in the cycle in which the fall of the acknowledge has crossed back,
// and its busy output falls at the edge that ends that cycle, so that an event raised from done and
// the fall of busy happen at the same edge.

module cdc_handshake #(
  parameter int DATA_WIDTH     = 1,
  parameter int RESPONSE_WIDTH = 1,
  parameter bit SNAPSHOT       = 1'b0
) (
  input  logic                      src_clk,
  input  logic                      src_rst,
  input  logic                      src_valid,
  input  logic [DATA_WIDTH-1:0]     src_data,
  output logic                      src_busy,
  output logic                      src_done,
  output logic [RESPONSE_WIDTH-1:0] src_response,
  output logic                      src_peer_reset,

  input  logic                      dst_clk,
  input  logic                      dst_rst,
  output logic                      dst_valid,
  output logic [DATA_WIDTH-1:0]     dst_data,
  input  logic [RESPONSE_WIDTH-1:0] dst_response
);

  logic                      request_q;
  logic                      request_sync;
  logic                      acknowledge_q;
  logic                      acknowledge_sync;
  logic                      launch;
  logic                      complete;
  logic                      handshake_busy;
  logic                      done_pending_q;
  logic                      arrive;
  logic [DATA_WIDTH-1:0]     held_data;
  logic [RESPONSE_WIDTH-1:0] response_q;

  // Source side
  sync_cell u_acknowledge_sync (
    .clk(src_clk),
    .rst(src_rst),
    .d  (acknowledge_q),
    .q  (acknowledge_sync)
  );

  // Keeps sampling through our own reset, so the view is current as soon as it ends
  sync_cell u_peer_reset_sync (
    .clk(src_clk),
    .rst(1'b0),
    .d  (dst_rst),
    .q  (src_peer_reset)
  );

  // A new request may start as soon as the acknowledge has fallen; the done event's cycle only holds busy
  assign handshake_busy = request_q || acknowledge_sync;
  assign src_busy       = handshake_busy || done_pending_q;
  assign launch         = src_valid && !src_rst && !handshake_busy && !src_peer_reset;
  assign complete       = request_q && acknowledge_sync;
  assign src_done       = done_pending_q && !acknowledge_sync;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request_q      <= 1'b0;
      done_pending_q <= 1'b0;
    end else begin
      if (complete)
        done_pending_q <= 1'b1;
      else if (!acknowledge_sync)
        done_pending_q <= 1'b0;
      if (launch)
        request_q <= 1'b1;
      else if (complete || src_peer_reset)
        request_q <= 1'b0;
    end
  end

  // The destination holds its response register while the acknowledge is up
  always_ff @(posedge src_clk) begin
    if (complete)
      src_response <= response_q;
  end

  // Held data
  if (SNAPSHOT) begin : gen_snapshot
    logic [DATA_WIDTH-1:0] snapshot_q;

    always_ff @(posedge src_clk) begin
      if (launch)
        snapshot_q <= src_data;
    end

    assign held_data = snapshot_q;
  end else begin : gen_direct
    assign held_data = src_data;
  end

  // Destination side
  sync_cell u_request_sync (
    .clk(dst_clk),
    .rst(dst_rst),
    .d  (request_q),
    .q  (request_sync)
  );

  assign arrive = request_sync && !acknowledge_q && !dst_valid;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge_q <= 1'b0;
      dst_valid     <= 1'b0;
    end else begin
      dst_valid <= arrive;
      if (dst_valid)
        acknowledge_q <= 1'b1;
      else if (!request_sync)
        acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (arrive)
      dst_data <= held_data;
    if (dst_valid)
      response_q <= dst_response;
  end

endmodule
