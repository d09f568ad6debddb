module xpc (
  input  logic        clk_wave,
  input  logic        clk_tone,
  input  logic        clk_ring,
  input  logic        clk_scan,
  input  logic        rst_wave_n,
  input  logic        rst_tone_n,
  input  logic        rst_ring_n,
  input  logic [63:0] tone_in_data,
  input  logic        tone_in_valid,
  output logic        tone_in_ready,
  output logic [63:0] elec_out_data,
  output logic [2:0]  elec_out_beat,
  output logic        elec_out_valid,
  input  logic [63:0] elec_in_data,
  input  logic        elec_in_valid,
  output logic        elec_in_ready,
  output logic [63:0] tone_out_data,
  output logic        tone_out_valid,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        scan_occ_wave,
  input  logic        scan_occ_tone,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        wave_clk;
  logic        tone_clk;
  logic        ring_clk;
  logic        wave_rst_n;
  logic        tone_rst_n;
  logic        ring_rst_n;

  logic        wave_req_valid;
  logic [28:0] wave_req_payload;
  logic        wave_busy;
  logic        wave_dropped;
  logic [4:0]  wave_status_ring;
  logic        wave_reset_ring_n;
  logic        wave_cmd_valid;
  logic [28:0] wave_cmd_payload;
  logic [4:0]  wave_status;

  logic        tone_req_valid;
  logic [27:0] tone_req_payload;
  logic        tone_busy;
  logic        tone_dropped;
  logic [5:0]  tone_status_ring;
  logic        tone_reset_ring_n;
  logic        tone_cmd_valid;
  logic [27:0] tone_cmd_payload;
  logic [5:0]  tone_status;

  // the chains are stitched in the layout
  assign scan_out = 8'h00;

  xpc_clocks u_clocks (
    .clk_wave      (clk_wave),
    .clk_tone      (clk_tone),
    .clk_ring      (clk_ring),
    .clk_scan      (clk_scan),
    .rst_wave_n    (rst_wave_n),
    .rst_tone_n    (rst_tone_n),
    .rst_ring_n    (rst_ring_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_occ_wave (scan_occ_wave),
    .scan_occ_tone (scan_occ_tone),
    .wave_clk      (wave_clk),
    .tone_clk      (tone_clk),
    .ring_clk      (ring_clk),
    .wave_rst_n    (wave_rst_n),
    .tone_rst_n    (tone_rst_n),
    .ring_rst_n    (ring_rst_n)
  );

  // electrode engine
  wave_engine u_wave (
    .clk            (wave_clk),
    .rst_n          (wave_rst_n),
    .scan_en        (scan_en),
    .elec_in_data   (elec_in_data),
    .elec_in_valid  (elec_in_valid),
    .elec_in_ready  (elec_in_ready),
    .elec_out_data  (elec_out_data),
    .elec_out_beat  (elec_out_beat),
    .elec_out_valid (elec_out_valid),
    .cmd_valid      (wave_cmd_valid),
    .cmd_op         (wave_cmd_payload[28:27]),
    .cmd_addr       (wave_cmd_payload[26:16]),
    .cmd_data       (wave_cmd_payload[15:0]),
    .status         (wave_status)
  );

  // tone engine
  tone_engine u_tone (
    .clk            (tone_clk),
    .rst_n          (tone_rst_n),
    .scan_en        (scan_en),
    .tone_in_data   (tone_in_data),
    .tone_in_valid  (tone_in_valid),
    .tone_in_ready  (tone_in_ready),
    .tone_out_data  (tone_out_data),
    .tone_out_valid (tone_out_valid),
    .cmd_valid      (tone_cmd_valid),
    .cmd_op         (tone_cmd_payload[27:25]),
    .cmd_addr       (tone_cmd_payload[24:16]),
    .cmd_data       (tone_cmd_payload[15:0]),
    .status         (tone_status)
  );

  // register ring
  ring_node u_ring (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .wave_req_valid   (wave_req_valid),
    .wave_req_payload (wave_req_payload),
    .wave_busy        (wave_busy),
    .wave_dropped     (wave_dropped),
    .wave_status      (wave_status_ring),
    .wave_reset_n     (wave_reset_ring_n),
    .tone_req_valid   (tone_req_valid),
    .tone_req_payload (tone_req_payload),
    .tone_busy        (tone_busy),
    .tone_dropped     (tone_dropped),
    .tone_status      (tone_status_ring),
    .tone_reset_n     (tone_reset_ring_n),
    .scan_mode        (scan_mode)
  );

  ring_bridge #(
    .PAYLOAD (29),
    .STATUS  (5)
  ) ring_wave_bridge (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .far_clk     (wave_clk),
    .far_rst_n   (wave_rst_n),
    .scan_mode   (scan_mode),
    .req_valid   (wave_req_valid),
    .req_payload (wave_req_payload),
    .busy        (wave_busy),
    .dropped     (wave_dropped),
    .cmd_valid   (wave_cmd_valid),
    .cmd_payload (wave_cmd_payload),
    .far_status  (wave_status),
    .ring_status (wave_status_ring),
    .far_reset_ring_n (wave_reset_ring_n)
  );

  ring_bridge #(
    .PAYLOAD (28),
    .STATUS  (6)
  ) ring_tone_bridge (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .far_clk     (tone_clk),
    .far_rst_n   (tone_rst_n),
    .scan_mode   (scan_mode),
    .req_valid   (tone_req_valid),
    .req_payload (tone_req_payload),
    .busy        (tone_busy),
    .dropped     (tone_dropped),
    .cmd_valid   (tone_cmd_valid),
    .cmd_payload (tone_cmd_payload),
    .far_status  (tone_status),
    .ring_status (tone_status_ring),
    .far_reset_ring_n (tone_reset_ring_n)
  );

endmodule
