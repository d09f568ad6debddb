`timescale 1ns/1ps

module occ_tb;

  // clk_wave's period is the speed grade's, given by the simulation script
  localparam real WAVE_PERIOD = `XPC_WAVE_PERIOD;
  localparam real TONE_PERIOD = 8.0;
  localparam real RING_PERIOD = 40.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int PHASES = 16;

  logic clk_wave = 1'b0;
  logic clk_tone = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_occ_wave = 1'b0;
  logic scan_occ_tone = 1'b0;

  wire wave_root;
  wire tone_root;
  wire ring_root;

  always #(WAVE_PERIOD / 2.0) clk_wave = ~clk_wave;
  always #(TONE_PERIOD / 2.0) clk_tone = ~clk_tone;
  always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;

  // design under test
`ifdef NETLIST
  logic [63:0] zero64 = 64'd0;

  xpc dut (
    .clk_wave      (clk_wave),
    .clk_tone      (clk_tone),
    .clk_ring      (clk_ring),
    .clk_scan      (clk_scan),
    .rst_wave_n    (1'b1),
    .rst_tone_n    (1'b1),
    .rst_ring_n    (1'b1),
    .tone_in_data  (zero64),
    .tone_in_valid (1'b0),
    .elec_in_data  (zero64),
    .elec_in_valid (1'b0),
    .ring_in       (8'd0),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_occ_wave (scan_occ_wave),
    .scan_occ_tone (scan_occ_tone),
    .scan_in       (8'd0)
  );

  assign wave_root = `WAVE_ROOT;
  assign tone_root = `TONE_ROOT;
  assign ring_root = `RING_ROOT;
`else
  xpc_clocks dut (
    .clk_wave      (clk_wave),
    .clk_tone      (clk_tone),
    .clk_ring      (clk_ring),
    .clk_scan      (clk_scan),
    .rst_wave_n    (1'b1),
    .rst_tone_n    (1'b1),
    .rst_ring_n    (1'b1),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_occ_wave (scan_occ_wave),
    .scan_occ_tone (scan_occ_tone),
    .wave_clk      (wave_root),
    .tone_clk      (tone_root),
    .ring_clk      (ring_root),
    .wave_rst_n    (),
    .tone_rst_n    (),
    .ring_rst_n    ()
  );
`endif

  // pulse counting and width checks
  // A full pulse is at least 90% of its source's half period, high and low,
  // so a shortened pulse at a switch shows as a width error.
  bit check_widths = 1'b0;
  int errors = 0;
  int ring_pulses = 0;

  occ_root_monitor #(.NAME("clk_wave"), .MIN_WIDTH(0.9 * WAVE_PERIOD / 2.0)) wave_monitor (
    .root         (wave_root),
    .check_widths (check_widths)
  );

  occ_root_monitor #(.NAME("clk_tone"), .MIN_WIDTH(0.9 * TONE_PERIOD / 2.0)) tone_monitor (
    .root         (tone_root),
    .check_widths (check_widths)
  );

  always @(posedge ring_root) ring_pulses = ring_pulses + 1;

  task automatic clear_counts;
    wave_monitor.pulses = 0;
    tone_monitor.pulses = 0;
    ring_pulses = 0;
  endtask

  task automatic expect_counts(input string phase, input int wave, input int tone, input int ring);
    if (wave_monitor.pulses != wave || tone_monitor.pulses != tone || ring_pulses != ring) begin
      $display("OCC FAIL: %s: clk_wave root %0d pulses (want %0d), clk_tone root %0d (want %0d), clk_ring root %0d (want %0d)",
               phase, wave_monitor.pulses, wave, tone_monitor.pulses, tone, ring_pulses, ring);
      errors = errors + 1;
    end
  endtask

  task automatic scan_pulses(input int count);
    repeat (count) begin
      #(SCAN_PERIOD / 2.0) clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0) clk_scan = 1'b0;
    end
  endtask

  // waits for a rising edge of the chosen functional clock, then the given
  // fraction of its period
  task automatic align(input bit tone, input int phase);
    if (tone) begin
      @(posedge clk_tone);
      #(TONE_PERIOD * phase / PHASES);
    end else begin
      @(posedge clk_wave);
      #(WAVE_PERIOD * phase / PHASES);
    end
  endtask

  int fall_phase;
  int rise_phase;
  bit tone_domain;
  int shift_wave;
  int shift_tone;

  initial begin
    // functional mode
    #(10 * WAVE_PERIOD);
    clear_counts();
    check_widths = 1'b1;
    #(400.0);
    // 400 ns hold 400 / WAVE_PERIOD clk_wave pulses, within one either way
    if (wave_monitor.pulses < $rtoi(400.0 / WAVE_PERIOD) - 1 || wave_monitor.pulses > $rtoi(400.0 / WAVE_PERIOD) + 1 || tone_monitor.pulses < 49 || tone_monitor.pulses > 51 || ring_pulses < 9 || ring_pulses > 11) begin
      $display("OCC FAIL: functional mode: %0d, %0d and %0d root pulses in 400 ns", wave_monitor.pulses, tone_monitor.pulses, ring_pulses);
      errors = errors + 1;
    end

    // enter test mode; scan_mode is static, so its own change is not judged
    check_widths = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    #(4 * SCAN_PERIOD);
    check_widths = 1'b1;

    // capture in each domain, with scan_en falling and rising at every
    // phase of the functional clock
    for (int step = 0; step < 2 * PHASES; step++) begin
      tone_domain = step[0];
      fall_phase = step / 2;
      rise_phase = (step * 7 + 3) % PHASES;

      clear_counts();
      scan_pulses(8);
      #(SCAN_PERIOD / 4.0);
      expect_counts($sformatf("shift before capture %0d", step), 8, 8, 8);

      scan_occ_wave = ~tone_domain;
      scan_occ_tone = tone_domain;
      align(tone_domain, fall_phase);
      clear_counts();
      scan_en = 1'b0;
      #(20 * TONE_PERIOD);
      shift_wave = tone_domain ? 0 : 2;
      shift_tone = tone_domain ? 2 : 0;
      expect_counts($sformatf("capture %0d (%s, scan_en falling at phase %0d/%0d)", step, tone_domain ? "clk_tone" : "clk_wave", fall_phase, PHASES),
                    shift_wave, shift_tone, 0);

      // a slow capture pulse for the ring domain only
      clear_counts();
      scan_pulses(1);
      expect_counts($sformatf("ring capture %0d", step), 0, 0, 1);

      align(tone_domain, rise_phase);
      clear_counts();
      scan_en = 1'b1;
      #(SCAN_PERIOD / 4.0);
      scan_occ_wave = 1'b0;
      scan_occ_tone = 1'b0;
      scan_pulses(4);
      #(SCAN_PERIOD / 4.0);
      expect_counts($sformatf("shift after capture %0d (scan_en rising at phase %0d/%0d)", step, rise_phase, PHASES), 4, 4, 4);
    end

    // no capture request: the gate stays shut
    clear_counts();
    align(1'b0, 5);
    scan_en = 1'b0;
    #(20 * TONE_PERIOD);
    expect_counts("capture without request", 0, 0, 0);
    scan_en = 1'b1;

    errors = errors + wave_monitor.errors + tone_monitor.errors;
    if (errors == 0) begin
      $display("OCC PASS: %0d captures checked", 2 * PHASES);
    end else begin
      $display("OCC FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200000.0);
    $display("OCC FAIL: watchdog");
    $finish;
  end

endmodule
