module wave_hist
  import xpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   write_enable,
  input  logic                   write_half,
  input  logic [7:0]             write_addr,
  input  logic [63:0]            write_data,
  input  logic                   read_enable,
  input  logic [7:0]             read_addr,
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
    xpc_sram_2p256x32 u_sram (
      .clk      (clk),
      .a_enable (write_enable & (write_half == 1'(bank / 2))),
      .a_addr   (write_addr),
      .a_wdata  (write_data[32 * (bank % 2) +: 32]),
      .b_enable (read_enable),
      .b_addr   (read_addr),
      .b_rdata  (read_word[2 * bank +: 2])
    );
  end

  always_ff @(posedge clk) begin
    capture <= read_word;
  end

  // next window from three aligned words, element i is window position i + 5
  always_ff @(posedge clk) begin
    if (stage_load[0]) begin
      staging[2:0] <= capture[7:5];
    end
    if (stage_load[1]) begin
      staging[10:3] <= capture[7:0];
    end
    if (stage_load[2]) begin
      staging[14:11] <= capture[3:0];
    end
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
