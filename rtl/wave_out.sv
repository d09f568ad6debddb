module wave_out
  import xpc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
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

  // round, drop 15 fraction bits, saturate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [25:0] rounded;
    logic [24:0] scaled;
    logic        overflow;
    logic        round_carry;

    assign rounded = sums[lane][39:14] + 26'd1;
    assign scaled = rounded[25:1];
    assign overflow = (scaled[24:15] != {10{scaled[24]}});

    // The clip flag is decided from the sum bits alone, off the rounding adder's carry chain, so its
    // copy in the frozen layout stays shallow. The rounding carry reaches the code bits only when the
    // fraction below them is all ones.
    assign round_carry = (sums[lane][29:14] == '1);
    assign lane_overflow[lane] = round_carry ? (sums[lane][39:31] != '1) : (sums[lane][39:30] != {10{sums[lane][39]}});

    always_ff @(posedge clk) begin
      if (pass_done) begin
        if (overflow) begin
          codes[lane] <= {scaled[24], {15{~scaled[24]}}};
        end else begin
          codes[lane] <= scaled[15:0];
        end
      end
    end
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
      elec_out_data <= 64'd0;
      elec_out_beat <= 3'd0;
      elec_out_valid <= 1'b0;
    end else begin
      low_beat <= pass_done;
      high_beat <= low_beat;
      elec_out_valid <= low_beat | high_beat;
      if (low_beat) begin
        elec_out_data <= codes[3:0];
        elec_out_beat <= {pass, 1'b0};
      end
      if (high_beat) begin
        elec_out_data <= codes[7:4];
        elec_out_beat <= {pass, 1'b1};
        pass <= pass + 2'd1;
      end
    end
  end

endmodule
