`timescale 1ns/1ps

module scan_tb;

  // CHAIN_LENGTHS, CHAIN_INVERTED and domain_resets, written for the netlist under test
  `include `SCAN_CHAINS

  logic clk_wave = 1'b0;
  logic clk_tone = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic [7:0] scan_in = 8'hff;

  wire elec_in_ready;
  wire [63:0] elec_out_data;
  wire [2:0] elec_out_beat;
  wire elec_out_valid;
  wire tone_in_ready;
  wire [63:0] tone_out_data;
  wire tone_out_valid;
  wire [7:0] ring_out;
  wire [7:0] scan_out;

  // The functional clocks keep running, since the tester may leave its oscillators on during shift.
  // clk_wave's period is the speed grade's, given by the simulation script
  always #(`XPC_WAVE_PERIOD / 2.0) clk_wave = ~clk_wave;
  always #4.0 clk_tone = ~clk_tone;
  always #20.0 clk_ring = ~clk_ring;
  always #20.0 clk_scan = ~clk_scan;

  xpc dut (
    .clk_wave       (clk_wave),
    .clk_tone       (clk_tone),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_wave_n     (1'b1),
    .rst_tone_n     (1'b1),
    .rst_ring_n     (1'b1),
    .tone_in_data   (64'd0),
    .tone_in_valid  (1'b0),
    .tone_in_ready  (tone_in_ready),
    .elec_out_data  (elec_out_data),
    .elec_out_beat  (elec_out_beat),
    .elec_out_valid (elec_out_valid),
    .elec_in_data   (64'd0),
    .elec_in_valid  (1'b0),
    .elec_in_ready  (elec_in_ready),
    .tone_out_data  (tone_out_data),
    .tone_out_valid (tone_out_valid),
    .ring_in        (8'd0),
    .ring_out       (ring_out),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_occ_wave  (1'b0),
    .scan_occ_tone  (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Every chain is first filled with ones, then flushed with 0011. Bit k of the stream enters on
  // rising edge k + 1, so a chain of length L shows it at scan_out after rising edge k + L.
  int longest = 0;
  int fill = 0;
  int total_shifts = 0;
  int cycle = 0;

  function automatic logic stream(int k);
    if (k < 0) return 1'bx;
    if (k < fill) return 1'b1;
    return ((k - fill) % 4) >= 2;
  endfunction

  function automatic int length(int chain);
    return CHAIN_LENGTHS[16 * chain +: 16];
  endfunction

  int mismatches [8];
  int flush_seen [8];
  int total_mismatches = 0;
  int reset_events = 0;
  bit checking = 1'b0;
  logic expected;
  logic seen;

  // no domain flop may see its reset while the synchronizers shift
  always @(domain_resets) begin
    if (checking && domain_resets !== '1) begin
      if (reset_events < 5) $display("SCAN FAIL: domain reset asserted in shift at %0.3f ns", $realtime);
      reset_events = reset_events + 1;
    end
  end

  always @(posedge clk_scan) cycle <= cycle + 1;

  // sample after the rising edge, then set the next bit while the clock is low
  always @(negedge clk_scan) begin
    for (int chain = 0; chain < 8; chain++) begin
      if (length(chain) == 0 || cycle < length(chain)) continue;
      expected = stream(cycle - length(chain)) ^ CHAIN_INVERTED[chain];
      seen = scan_out[chain];
      if (seen !== expected) begin
        if (mismatches[chain] < 3) begin
          $display("SCAN FAIL: chain %0d after %0d shifts: scan_out %b, expected %b", chain, cycle, seen, expected);
        end
        mismatches[chain] = mismatches[chain] + 1;
      end
      if (flush_seen[chain] < 0 && cycle >= fill && seen === CHAIN_INVERTED[chain]) flush_seen[chain] = cycle - fill;
    end
    scan_in <= {8{stream(cycle)}};
  end

  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      mismatches[chain] = 0;
      flush_seen[chain] = -1;
      if (length(chain) > longest) longest = length(chain);
    end
    fill = longest + 8;
    total_shifts = fill + longest + 16;
    #1.0;
    checking = 1'b1;
    if (domain_resets !== '1) begin
      $display("SCAN FAIL: domain reset asserted at the start of shift");
      reset_events = reset_events + 1;
    end

    wait (cycle == total_shifts);
    @(negedge clk_scan);
    #1.0;

    for (int chain = 0; chain < 8; chain++) begin
      if (length(chain) == 0) continue;
      $display("SCAN chain %0d: length %0d, flush after %0d shifts, %0d mismatches", chain, length(chain), flush_seen[chain], mismatches[chain]);
      total_mismatches = total_mismatches + mismatches[chain];
    end
    $display("SCAN resets: %0d domain reset events in %0d shifts", reset_events, total_shifts);
    if (reset_events == 0 && total_mismatches == 0) begin
      $display("SCAN PASS: 0011 flush through every traced chain in %0d shifts", total_shifts);
    end else begin
      $display("SCAN FAIL: %0d mismatches, %0d reset events", total_mismatches, reset_events);
    end
    $finish;
  end

endmodule
