module tone_out
  import xpc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [TONE_LANES-1:0][ACC_WIDTH-1:0] acc,
  input  logic                                 write_z,
  input  logic                                 second_pair,
  output logic [63:0]                          tone_out_data,
  output logic                                 tone_out_valid,
  output logic                                 clipped
);

  logic [TONE_LANES-1:0][15:0] z_value;
  logic [31:0]                 first_pair;
  logic [TONE_LANES-1:0]       lane_clipped;

  // round and saturate at 2^15
  for (genvar lane = 0; lane < TONE_LANES; lane++) begin : g_lane
    logic saturated;

    assign saturated = (acc[lane][39:30] != {10{acc[lane][30]}});
    assign lane_clipped[lane] = saturated;

    always_comb begin
      if (!saturated) begin
        z_value[lane] = acc[lane][30:15];
      end else begin
        z_value[lane] = acc[lane][39] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  assign clipped = write_z && lane_clipped != '0;

  // a beat leaves when its second pair of tones completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pair <= '0;
      tone_out_data <= '0;
      tone_out_valid <= 1'b0;
    end else begin
      tone_out_valid <= write_z && second_pair;
      if (write_z && !second_pair) begin
        first_pair <= z_value;
      end
      if (write_z && second_pair) begin
        tone_out_data <= {z_value, first_pair};
      end
    end
  end

endmodule
