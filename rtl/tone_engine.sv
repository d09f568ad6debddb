module tone_engine
  import xpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] tone_in_data,
  input  logic        tone_in_valid,
  output logic        tone_in_ready,
  output logic [63:0] tone_out_data,
  output logic        tone_out_valid,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [8:0]  cmd_addr,
  input  logic [15:0] cmd_data,
  output logic [5:0]  status
);

  logic                                 input_stop;
  logic                                 start_allowed;
  logic                                 frame_start;
  logic                                 input_idle;
  logic                                 sequence_busy;
  logic                                 lane_enable;
  logic                                 lane_clk;
  logic                                 read_crosstalk;
  logic                                 read_cubic;
  logic [5:0]                           read_address;
  logic [1:0]                           operand_phase;
  logic [3:0]                           operand_index;
  logic [3:0]                           operand_index_lane0;
  logic [3:0]                           operand_index_lane1;
  logic                                 accumulate_first;
  logic [1:0]                           accumulate_phase;
  logic                                 write_y;
  logic                                 write_p;
  logic                                 write_g;
  logic                                 write_z;
  logic [2:0]                           write_index;
  logic [15:0]                          amplitude;
  logic [15:0]                          power;
  logic [TONE_LANES-1:0][15:0]          coefficient;
  logic [TONE_LANES-1:0][16:0]          y_operand;
  logic [TONE_LANES-1:0][16:0]          g_operand;
  logic [TONE_LANES-1:0][ACC_WIDTH-1:0] acc;
  logic                                 row_clipped;
  logic                                 beat_clipped;
  logic                                 frame_end;
  logic                                 frame_clipped;
  logic                                 clip_toggle;

  tone_in u_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .tone_in_data  (tone_in_data),
    .tone_in_valid (tone_in_valid),
    .tone_in_ready (tone_in_ready),
    .hold          (input_stop),
    .start_allowed (start_allowed),
    .read_index    (operand_index),
    .amplitude     (amplitude),
    .frame_start   (frame_start),
    .idle          (input_idle)
  );

  tone_seq u_seq (
    .clk                 (clk),
    .rst_n               (rst_n),
    .frame_start         (frame_start),
    .start_allowed       (start_allowed),
    .busy                (sequence_busy),
    .lane_enable         (lane_enable),
    .read_crosstalk      (read_crosstalk),
    .read_cubic          (read_cubic),
    .read_address        (read_address),
    .operand_phase       (operand_phase),
    .operand_index       (operand_index),
    .operand_index_lane0 (operand_index_lane0),
    .operand_index_lane1 (operand_index_lane1),
    .accumulate_first    (accumulate_first),
    .accumulate_phase    (accumulate_phase),
    .write_y             (write_y),
    .write_p             (write_p),
    .write_g             (write_g),
    .write_z             (write_z),
    .write_index         (write_index)
  );

  tone_coef u_coef (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .status         (status[4:0]),
    .input_stop     (input_stop),
    .input_idle     (input_idle),
    .sequence_busy  (sequence_busy),
    .read_crosstalk (read_crosstalk),
    .read_cubic     (read_cubic),
    .read_address   (read_address),
    .operand_cubic  (operand_phase[1]),
    .operand_odd    (operand_index[0]),
    .coefficient    (coefficient)
  );

  // lane clock, stopped while idle
  xpc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar lane = 0; lane < TONE_LANES; lane++) begin : g_lane
    tone_lane u_lane (
      .clk              (lane_clk),
      .rst_n            (rst_n),
      .operand_phase    (operand_phase),
      .coefficient      (coefficient[lane]),
      .amplitude        (amplitude),
      .power            (power),
      .y                (y_operand[lane]),
      .g                (g_operand[lane]),
      .first            (accumulate_first),
      .accumulate_phase (accumulate_phase),
      .acc              (acc[lane])
    );
  end

  tone_vec u_vec (
    .clk           (clk),
    .rst_n         (rst_n),
    .acc           (acc),
    .write_y       (write_y),
    .write_p       (write_p),
    .write_g       (write_g),
    .write_index   (write_index),
    .operand_index (operand_index),
    .lane_index    ({operand_index_lane1, operand_index_lane0}),
    .y_operand     (y_operand),
    .g_operand     (g_operand),
    .power         (power),
    .clipped       (row_clipped)
  );

  tone_out u_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .acc            (acc),
    .write_z        (write_z),
    .second_pair    (write_index[0]),
    .tone_out_data  (tone_out_data),
    .tone_out_valid (tone_out_valid),
    .clipped        (beat_clipped)
  );

  // clip event, once for each frame that saturates y, p, g or z
  assign frame_end = write_z && write_index == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_clipped <= 1'b0;
      clip_toggle <= 1'b0;
    end else begin
      if (frame_end) begin
        frame_clipped <= 1'b0;
      end else if (row_clipped || beat_clipped) begin
        frame_clipped <= 1'b1;
      end
      if (frame_end && (frame_clipped || beat_clipped)) begin
        clip_toggle <= ~clip_toggle;
      end
    end
  end

  assign status[5] = clip_toggle;

endmodule
