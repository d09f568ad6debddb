module wave_out
  import xpc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            pass_done,
  input  logic [LANES-1:0][ACC_WIDTH-1:0] sums,
  output logic [63:0]                     elec_out_data,
  output logic [2:0]                      elec_out_beat,
  output logic                            elec_out_valid,
  output logic                            clip_toggle
);

  logic [LANES-1:0][15:0] codes;
  logic                   low_beat;
  logic                   high_beat;
  logic [1:0]             pass;
  logic [LANES-1:0]       lane_overflow;
  logic [LANES/4-1:0]     codes_clk;
  logic                   beat_load;
  logic [1:0]             beat_clk;
  logic [31:0]            data_low;
  logic [31:0]            data_high;

  // codes of four lanes behind each gate, loaded at the end of a pass
  for (genvar group = 0; group < LANES / 4; group++) begin : g_codes_gate
    xpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (pass_done),
      .test_enable (scan_en),
      .gated_clk   (codes_clk[group])
    );
  end

  // round, drop 15 fraction bits, saturate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [25:0] rounded;
    logic [24:0] scaled;
    logic        overflow;
    logic        round_carry;
    logic [15:0] code;

    assign rounded = sums[lane][39:14] + 26'd1;
    assign scaled = rounded[25:1];
    assign overflow = (scaled[24:15] != {10{scaled[24]}});

    // The clip flag is decided from the sum bits alone, off the rounding adder's carry chain, so its
    // copy in the frozen layout stays shallow. The rounding carry reaches the code bits only when the
    // fraction below them is all ones.
    assign round_carry = (sums[lane][29:14] == '1);
    assign lane_overflow[lane] = round_carry ? (sums[lane][39:31] != '1) : (sums[lane][39:30] != {10{sums[lane][39]}});

    always_ff @(posedge codes_clk[lane / 4]) begin
      if (overflow) begin
        code <= {scaled[24], {15{~scaled[24]}}};
      end else begin
        code <= scaled[15:0];
      end
    end

    assign codes[lane] = code;
  end

  // clip event, once for each pass that saturates a code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_toggle <= 1'b0;
    end else if (pass_done && lane_overflow != '0) begin
      clip_toggle <= ~clip_toggle;
    end
  end

  // two beats a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_beat <= 1'b0;
      high_beat <= 1'b0;
      pass <= 2'd0;
      elec_out_valid <= 1'b0;
    end else begin
      low_beat <= pass_done;
      high_beat <= low_beat;
      elec_out_valid <= low_beat | high_beat;
      if (high_beat) begin
        pass <= pass + 2'd1;
      end
    end
  end

  // output registers on two gates, the low half alone and the high half with the beat index
  assign beat_load = low_beat | high_beat;

  for (genvar half = 0; half < 2; half++) begin : g_beat_gate
    xpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_load),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[half])
    );
  end

  always_ff @(posedge beat_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      data_low <= '0;
    end else if (high_beat) begin
      data_low <= codes[5:4];
    end else begin
      data_low <= codes[1:0];
    end
  end

  always_ff @(posedge beat_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      data_high <= '0;
      elec_out_beat <= 3'd0;
    end else begin
      if (high_beat) begin
        data_high <= codes[7:6];
      end else begin
        data_high <= codes[3:2];
      end
      elec_out_beat <= {pass, high_beat};
    end
  end

  assign elec_out_data = {data_high, data_low};

endmodule
