module tone_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_start,
  output logic       start_allowed,
  output logic       busy,
  output logic       lane_enable,
  output logic       read_crosstalk,
  output logic       read_cubic,
  output logic [5:0] read_address,
  output logic [1:0] operand_phase,
  output logic [3:0] operand_index,
  output logic [3:0] operand_index_lane0,
  output logic [3:0] operand_index_lane1,
  output logic       accumulate_first,
  output logic [1:0] accumulate_phase,
  output logic       write_y,
  output logic       write_p,
  output logic       write_g,
  output logic       write_z,
  output logic [2:0] write_index
);

  localparam logic [1:0] CROSSTALK = 2'd0;
  localparam logic [1:0] SQUARE = 2'd1;
  localparam logic [1:0] CUBIC = 2'd2;
  localparam logic [1:0] SCALE = 2'd3;

  logic            running;
  logic [1:0]      phase;
  logic [6:0]      step;
  logic            phase_end;
  logic            issue_first;
  logic            issue_last;
  logic [2:0]      issue_index;
  logic [6:1]      valid_pipe;
  logic [6:1][1:0] phase_pipe;
  logic [5:1]      first_pipe;
  logic [6:1]      last_pipe;
  logic [6:1][2:0] index_pipe;
  logic [2:1][3:0] select_pipe;
  logic            write_row;

  // phase and step counters
  assign phase_end = phase[0] ? (step[2:0] == 3'd7) : (step == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= CROSSTALK;
      step <= '0;
    end else if (!running) begin
      running <= frame_start;
    end else if (phase_end) begin
      running <= (phase != SCALE) || frame_start;
      phase <= phase + 2'd1;
      step <= '0;
    end else begin
      step <= step + 7'd1;
    end
  end

  // a last beat accepted at the second edge from now starts its frame two
  // cycles later, by which time step 7 of the scale phase has issued
  assign start_allowed = !running || (phase == SCALE && step[2]);

  // memory reads, one word for two cycles
  assign read_crosstalk = running && phase == CROSSTALK && !step[0];
  assign read_cubic = running && phase == CUBIC && !step[0];
  assign read_address = {step[6:4], step[3:1]};

  // issue decode
  assign issue_first = phase[0] || step[3:0] == 4'd0;
  assign issue_last = phase[0] || step[3:0] == 4'd15;
  assign issue_index = phase[0] ? step[2:0] : step[6:4];

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      phase_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      index_pipe <= '0;
      select_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:1], running};
      phase_pipe <= {phase_pipe[5:1], phase};
      first_pipe <= {first_pipe[4:1], issue_first};
      last_pipe <= {last_pipe[5:1], issue_last};
      index_pipe <= {index_pipe[5:1], issue_index};
      select_pipe <= {select_pipe[1], step[3:0]};
    end
  end

  assign busy = running || valid_pipe != '0;
  assign lane_enable = valid_pipe[5:2] != '0;

  // The operand index selects a row of each lane's vector registers, which stand along the south edge. One copy
  // for each lane is placed with that lane's row selects, and keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_index_lane0 <= '0;
    end else begin
      operand_index_lane0 <= select_pipe[1];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_index_lane1 <= '0;
    end else begin
      operand_index_lane1 <= select_pipe[1];
    end
  end

  // operand select
  assign operand_phase = phase_pipe[2];
  assign operand_index = select_pipe[2];

  // accumulate
  assign accumulate_first = first_pipe[5];
  assign accumulate_phase = phase_pipe[5];

  // results
  assign write_row = valid_pipe[6] && last_pipe[6];
  assign write_y = write_row && phase_pipe[6] == CROSSTALK;
  assign write_p = write_row && phase_pipe[6] == SQUARE;
  assign write_g = write_row && phase_pipe[6] == CUBIC;
  assign write_z = write_row && phase_pipe[6] == SCALE;
  assign write_index = index_pipe[6];

endmodule
