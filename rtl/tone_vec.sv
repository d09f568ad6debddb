module tone_vec
  import xpc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [TONE_LANES-1:0][ACC_WIDTH-1:0] acc,
  input  logic                               write_y,
  input  logic                               write_p,
  input  logic                               write_g,
  input  logic [2:0]                         write_index,
  input  logic [3:0]                         operand_index,
  input  logic [TONE_LANES-1:0][3:0]         lane_index,
  output logic [TONE_LANES-1:0][16:0]        y_operand,
  output logic [TONE_LANES-1:0][16:0]        g_operand,
  output logic [15:0]                        power,
  output logic                               clipped
);

  logic [TONE_LANES-1:0][16:0] y_value;
  logic [TONE_LANES-1:0][15:0] p_value;
  logic [TONE_LANES-1:0][16:0] g_value;
  logic [TONE_LANES-1:0][15:0] power_bank;
  logic [TONE_LANES-1:0]       lane_clipped;

  // lane l keeps tones 2 k + l
  for (genvar lane = 0; lane < TONE_LANES; lane++) begin : g_lane
    logic [16:0] y [TONES / 2];
    logic [15:0] p [TONES / 2];
    logic [16:0] g [TONES / 2];

    logic y_saturated;
    logic p_saturated;
    logic g_saturated;

    // round and saturate, y at 2^14 and the others at 2^15
    assign y_saturated = (acc[lane][39:30] != {10{acc[lane][30]}});
    assign p_saturated = (acc[lane][39:31] != '0);
    assign g_saturated = (acc[lane][39:31] != {9{acc[lane][31]}});

    always_comb begin
      if (!y_saturated) begin
        y_value[lane] = acc[lane][30:14];
      end else begin
        y_value[lane] = acc[lane][39] ? 17'h10000 : 17'h0ffff;
      end

      if (!p_saturated) begin
        p_value[lane] = acc[lane][30:15];
      end else begin
        p_value[lane] = 16'hffff;
      end

      if (!g_saturated) begin
        g_value[lane] = acc[lane][31:15];
      end else begin
        g_value[lane] = acc[lane][39] ? 17'h10000 : 17'h0ffff;
      end
    end

    assign lane_clipped[lane] = (write_y & y_saturated) | (write_p & p_saturated) | (write_g & g_saturated);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int pair = 0; pair < TONES / 2; pair++) begin
          y[pair] <= '0;
          p[pair] <= '0;
          g[pair] <= '0;
        end
      end else begin
        if (write_y) begin
          y[write_index] <= y_value[lane];
        end
        if (write_p) begin
          p[write_index] <= p_value[lane];
        end
        if (write_g) begin
          g[write_index] <= g_value[lane];
        end
      end
    end

    assign y_operand[lane] = y[lane_index[lane][2:0]];
    assign g_operand[lane] = g[lane_index[lane][2:0]];
    assign power_bank[lane] = p[lane_index[lane][3:1]];
  end

  assign power = power_bank[operand_index[0]];
  assign clipped = lane_clipped != '0;

endmodule
