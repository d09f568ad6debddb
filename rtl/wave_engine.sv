module wave_engine
  import xpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] elec_in_data,
  input  logic        elec_in_valid,
  output logic        elec_in_ready,
  output logic [63:0] elec_out_data,
  output logic [2:0]  elec_out_beat,
  output logic        elec_out_valid,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [10:0] cmd_addr,
  input  logic [15:0] cmd_data,
  output logic [4:0]  status
);

  logic                            start_ok;
  logic                            frame_done;
  logic [5:0]                      frame_slot;
  logic                            write_enable;
  logic                            write_half;
  logic [7:0]                      write_addr;
  logic [63:0]                     write_data;
  logic                            coef_read;
  logic [7:0]                      coef_addr;
  logic                            hist_read;
  logic [7:0]                      hist_addr;
  logic [2:0]                      stage_load;
  logic                            window_load;
  logic                            window_mask;
  logic                            lane_enable;
  logic [1:0]                      lane_first;
  logic                            pass_done;
  logic                            lane_clk;
  logic [LANES-1:0][15:0]          samples;
  logic [LANES-1:0][15:0]          coefs;
  logic [LANES-1:0][ACC_WIDTH-1:0] sums;

  wave_in u_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .elec_in_data  (elec_in_data),
    .elec_in_valid (elec_in_valid),
    .elec_in_ready (elec_in_ready),
    .start_ok      (start_ok),
    .frame_done    (frame_done),
    .frame_slot    (frame_slot),
    .write_enable  (write_enable),
    .write_half    (write_half),
    .write_addr    (write_addr),
    .write_data    (write_data)
  );

  wave_seq u_seq (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_done  (frame_done),
    .frame_slot  (frame_slot),
    .start_ok    (start_ok),
    .coef_read   (coef_read),
    .coef_addr   (coef_addr),
    .hist_read   (hist_read),
    .hist_addr   (hist_addr),
    .stage_load  (stage_load),
    .window_load (window_load),
    .window_mask (window_mask),
    .lane_enable (lane_enable),
    .lane_first  (lane_first),
    .pass_done   (pass_done)
  );

  wave_hist u_hist (
    .clk          (clk),
    .write_enable (write_enable),
    .write_half   (write_half),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (hist_read),
    .read_addr    (hist_addr),
    .stage_load   (stage_load),
    .window_load  (window_load),
    .window_mask  (window_mask),
    .samples      (samples)
  );

  wave_coef u_coef (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .read_enable (coef_read),
    .read_addr   (coef_addr),
    .frame_start (frame_done),
    .coefs       (coefs),
    .status      (status[3:0])
  );

  // lanes stop while the engine is idle
  xpc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wave_lane u_lane (
      .clk    (lane_clk),
      .sample (samples[lane]),
      .coef   (coefs[lane]),
      .first  (lane_first[lane / 4]),
      .acc    (sums[lane])
    );
  end

  wave_out u_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_done      (pass_done),
    .sums           (sums),
    .elec_out_data  (elec_out_data),
    .elec_out_beat  (elec_out_beat),
    .elec_out_valid (elec_out_valid),
    .clip_toggle    (status[4])
  );

endmodule
