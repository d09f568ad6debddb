module ring_bridge #(
  parameter int PAYLOAD = 29,
  parameter int STATUS = 4
) (
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               far_clk,
  input  logic               far_rst_n,
  input  logic               scan_mode,
  input  logic               req_valid,
  input  logic [PAYLOAD-1:0] req_payload,
  output logic               busy,
  output logic               dropped,
  output logic               cmd_valid,
  output logic [PAYLOAD-1:0] cmd_payload,
  input  logic [STATUS-1:0]  far_status,
  output logic [STATUS-1:0]  ring_status,
  output logic               far_reset_ring_n
);

  logic               ring_side_rst_n;
  logic               request;
  logic [PAYLOAD-1:0] payload;
  logic               acknowledge_ring;
  logic               outstanding;
  logic [1:0]         outstanding_recent;
  logic               ring_reset_far_n;
  logic               far_side_rst_n;
  logic               request_far;
  logic               request_late;
  logic               acknowledge;
  logic               request_new;

  // ring side
  xpc_reset_sync u_far_reset_ring (
    .clk       (ring_clk),
    .rst_in_n  (far_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (far_reset_ring_n)
  );

  assign ring_side_rst_n = ring_rst_n & far_reset_ring_n;

  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      request <= 1'b0;
    end else if (req_valid) begin
      request <= ~request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (req_valid) begin
      payload <= req_payload;
    end
  end

  xpc_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_side_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  assign outstanding = request ^ acknowledge_ring;
  assign busy = outstanding | ~far_reset_ring_n;

  // A far reset clears the far acknowledge, which can look like a return up to
  // one ring cycle before the reset itself arrives here, and it can clear a
  // request in the edge that makes it. The last two cycles of requests are
  // kept outside the bridge reset, so such a request is still reported as
  // dropped.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      outstanding_recent <= 2'b00;
    end else begin
      outstanding_recent <= {outstanding_recent[0], outstanding | req_valid};
    end
  end

  assign dropped = ~far_reset_ring_n & (|outstanding_recent);

  // far side
  xpc_reset_sync u_ring_reset_far (
    .clk       (far_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_reset_far_n)
  );

  assign far_side_rst_n = far_rst_n & ring_reset_far_n;

  xpc_sync u_request_sync (
    .clk   (far_clk),
    .rst_n (far_side_rst_n),
    .d     (request),
    .q     (request_far)
  );

  // A ring reset clears the request bit, and the synchronized ring reset can
  // reach this side one cycle after that change. The extra stage makes the
  // reset arrive first, so the change never makes a command.
  always_ff @(posedge far_clk or negedge far_side_rst_n) begin
    if (!far_side_rst_n) begin
      request_late <= 1'b0;
      acknowledge <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      request_late <= request_far;
      acknowledge <= request_late;
      cmd_valid <= request_new;
    end
  end

  assign request_new = request_late ^ acknowledge;

  // payload is held on the ring side until the acknowledge returns
  always_ff @(posedge far_clk) begin
    if (request_new) begin
      cmd_payload <= payload;
    end
  end

  // status
  // The status synchronizers are never reset, so a status read straight after
  // a ring reset already shows the engines.
  for (genvar bit_index = 0; bit_index < STATUS; bit_index++) begin : g_status
    xpc_sync u_status_sync (
      .clk   (ring_clk),
      .rst_n (1'b1),
      .d     (far_status[bit_index]),
      .q     (ring_status[bit_index])
    );
  end

endmodule
