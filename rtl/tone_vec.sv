module tone_vec
  import xpc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [TONE_LANES-1:0][ACC_WIDTH-1:0] acc,
  input  logic                               write_y,
  input  logic                               write_p,
  input  logic                               write_g,
  input  logic [2:0]                         write_index,
  input  logic [3:0]                         operand_index,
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
  logic [TONES/2-1:0]          y_clk;
  logic [TONES/2-1:0]          p_clk;
  logic [TONES/2-1:0]          g_clk;

  // one gate a pair for each of y, p and g, over the word of both lanes
  for (genvar pair = 0; pair < TONES / 2; pair++) begin : g_pair
    xpc_clock_gate u_y_gate (
      .clk         (clk),
      .enable      (write_y && write_index == 3'(pair)),
      .test_enable (scan_en),
      .gated_clk   (y_clk[pair])
    );

    xpc_clock_gate u_p_gate (
      .clk         (clk),
      .enable      (write_p && write_index == 3'(pair)),
      .test_enable (scan_en),
      .gated_clk   (p_clk[pair])
    );

    xpc_clock_gate u_g_gate (
      .clk         (clk),
      .enable      (write_g && write_index == 3'(pair)),
      .test_enable (scan_en),
      .gated_clk   (g_clk[pair])
    );
  end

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

    for (genvar pair = 0; pair < TONES / 2; pair++) begin : g_entry
      logic [16:0] y_word;
      logic [15:0] p_word;
      logic [16:0] g_word;

      always_ff @(posedge y_clk[pair] or negedge rst_n) begin
        if (!rst_n) begin
          y_word <= '0;
        end else begin
          y_word <= y_value[lane];
        end
      end

      always_ff @(posedge p_clk[pair] or negedge rst_n) begin
        if (!rst_n) begin
          p_word <= '0;
        end else begin
          p_word <= p_value[lane];
        end
      end

      always_ff @(posedge g_clk[pair] or negedge rst_n) begin
        if (!rst_n) begin
          g_word <= '0;
        end else begin
          g_word <= g_value[lane];
        end
      end

      assign y[pair] = y_word;
      assign p[pair] = p_word;
      assign g[pair] = g_word;
    end

    assign y_operand[lane] = y[operand_index[2:0]];
    assign g_operand[lane] = g[operand_index[2:0]];
    assign power_bank[lane] = p[operand_index[3:1]];
  end

  assign power = power_bank[operand_index[0]];
  assign clipped = lane_clipped != '0;

endmodule
