`timescale 1ns/1ps

module xcheck_tb;

  logic clk_wave = 1'b0;
  logic clk_tone = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_wave_n = 1'b0;
  logic rst_tone_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [63:0] elec_in_data = 64'd0;
  logic elec_in_valid = 1'b0;
  logic [63:0] tone_in_data = 64'd0;
  logic tone_in_valid = 1'b0;
  logic [7:0] ring_in = 8'd0;

  wire elec_in_ready;
  wire [63:0] elec_out_data;
  wire [2:0] elec_out_beat;
  wire elec_out_valid;
  wire tone_in_ready;
  wire [63:0] tone_out_data;
  wire tone_out_valid;
  wire [7:0] ring_out;
  wire [7:0] scan_out;

  // clk_wave's period is the speed grade's, given by the simulation script
  always #(`XPC_WAVE_PERIOD / 2.0) clk_wave = ~clk_wave;
  always #4.0 clk_tone = ~clk_tone;
  always #20.0 clk_ring = ~clk_ring;

  xpc dut (
    .clk_wave       (clk_wave),
    .clk_tone       (clk_tone),
    .clk_ring       (clk_ring),
    .clk_scan       (1'b0),
    .rst_wave_n     (rst_wave_n),
    .rst_tone_n     (rst_tone_n),
    .rst_ring_n     (rst_ring_n),
    .tone_in_data   (tone_in_data),
    .tone_in_valid  (tone_in_valid),
    .tone_in_ready  (tone_in_ready),
    .elec_out_data  (elec_out_data),
    .elec_out_beat  (elec_out_beat),
    .elec_out_valid (elec_out_valid),
    .elec_in_data   (elec_in_data),
    .elec_in_valid  (elec_in_valid),
    .elec_in_ready  (elec_in_ready),
    .tone_out_data  (tone_out_data),
    .tone_out_valid (tone_out_valid),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_occ_wave  (1'b0),
    .scan_occ_tone  (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  wire [8:0] controls = {elec_in_ready, elec_out_valid, tone_in_ready, tone_out_valid, ring_out[7:4], scan_out[0]};

  int errors = 0;
  bit judging = 1'b0;

  // every control output known from the end of reset on
  always @(negedge clk_wave) begin
    if (judging && ($isunknown(controls) || $isunknown(elec_out_beat) || $isunknown(elec_out_data) || $isunknown(tone_out_data) || $isunknown(ring_out))) begin
      if (errors < 10) $display("XCHECK FAIL: unknown output at %0.3f ns: controls %b beat %b", $realtime, controls, elec_out_beat);
      errors = errors + 1;
    end
  end

  // The clip bits reach ring_out only in a status reply, so each read below carries the status
  // register, bits 12 and 13 among them, through the four-state check.
  logic [7:0] reply [4];

  task automatic status_read;
    @(posedge clk_ring);
    #0.5 ring_in = 8'h90;
    for (int i = 0; i < 4; i++) begin
      @(posedge clk_ring);
      #0.5 ring_in = 8'h00;
      reply[i] = ring_out;
    end
    $display("XCHECK status read at %0.0f ns: ring_out %h %h %h %h", $realtime, reply[0], reply[1], reply[2], reply[3]);
    if (reply[0] !== 8'h90) begin
      $display("XCHECK FAIL: status read header not forwarded");
      errors = errors + 1;
    end
  endtask

  initial begin
    // minimum reset length with every clock running
    #160.0;
    rst_wave_n = 1'b1;
    rst_tone_n = 1'b1;
    rst_ring_n = 1'b1;
    #130.0;
    judging = 1'b1;
    status_read();

    // idle, then a frame on each input with valid held, then idle
    #2000.0;
    @(posedge clk_wave);
    #0.5 elec_in_valid = 1'b1;
    @(posedge clk_tone);
    #0.5 tone_in_valid = 1'b1;
    #3000.0;
    elec_in_valid = 1'b0;
    tone_in_valid = 1'b0;
    #6000.0;
    status_read();

    if (errors == 0) begin
      $display("XCHECK PASS: control and data outputs known for %0.0f ns after reset", $realtime - 290.0);
    end else begin
      $display("XCHECK FAIL: %0d cycles with unknown outputs", errors);
    end
    $finish;
  end

endmodule
