module wave_hist
  import xpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   write_enable,
  input  logic                   write_half,
  input  logic [7:0]             write_addr,
  input  logic [63:0]            write_data,
  input  logic                   read_enable,
  input  logic [7:0]             read_addr,
  input  logic                   capture_load,
  input  logic [2:0]             stage_load,
  input  logic                   window_load,
  input  logic                   window_mask,
  output logic [LANES-1:0][15:0] samples
);

  localparam int WINDOW = LANES + NEIGHBOURS - 1;

  logic [7:0][15:0]        read_word;
  logic [7:0][15:0]        capture;
  logic [WINDOW-1:0][15:0] staging;
  logic [WINDOW-1:0][15:0] window;

  // frame ring, two electrodes a macro
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic             capture_clk;
    logic [1:0][15:0] captured;

    xpc_sram_2p256x32 u_sram (
      .clk      (clk),
      .a_enable (write_enable & (write_half == 1'(bank / 2))),
      .a_addr   (write_addr),
      .a_wdata  (write_data[32 * (bank % 2) +: 32]),
      .b_enable (read_enable),
      .b_addr   (read_addr),
      .b_rdata  (read_word[2 * bank +: 2])
    );

    // capture in the cycle after a read, since the macro holds its output until the next one
    xpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_load),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= read_word[2 * bank +: 2];
    end

    assign capture[2 * bank +: 2] = captured;
  end

  // next window from three aligned words, element i is window position i + 5
  // staging groups, one gate each: first element, length, first capture word
  localparam int STAGE_FIRST [4] = '{0, 3, 7, 11};
  localparam int STAGE_LENGTH [4] = '{3, 4, 4, 4};
  localparam int STAGE_SOURCE [4] = '{5, 0, 4, 0};

  for (genvar group = 0; group < 4; group++) begin : g_stage
    logic                                stage_clk;
    logic [STAGE_LENGTH[group]-1:0][15:0] words;

    // the middle load of eight words takes groups 1 and 2
    xpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[(group + 1) / 2]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      words <= capture[STAGE_SOURCE[group] +: STAGE_LENGTH[group]];
    end

    assign staging[STAGE_FIRST[group] +: STAGE_LENGTH[group]] = words;
  end

  // Masked taps load zeros, so no history from before the reset reaches a lane.
  always_ff @(posedge clk) begin
    if (window_load) begin
      window <= window_mask ? '0 : staging;
    end else begin
      window <= {16'd0, window[WINDOW-1:1]};
    end
  end

  assign samples = window[LANES-1:0];

endmodule
