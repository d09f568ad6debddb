module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic        wave_req_valid,
  output logic [28:0] wave_req_payload,
  input  logic        wave_busy,
  input  logic        wave_dropped,
  input  logic [4:0]  wave_status,
  input  logic        wave_reset_n,
  output logic        tone_req_valid,
  output logic [27:0] tone_req_payload,
  input  logic        tone_busy,
  input  logic        tone_dropped,
  input  logic [5:0]  tone_status,
  input  logic        tone_reset_n,
  input  logic        scan_mode
);

  localparam logic [2:0] OPCODE_STATUS = 3'd1;
  localparam logic [2:0] OPCODE_WAVE_WRITE = 3'd2;
  localparam logic [2:0] OPCODE_TONE_WRITE = 3'd3;
  localparam logic [2:0] OPCODE_COMMAND = 3'd4;

  localparam logic [3:0] COMMAND_TONE_FIRST = 4'h3;
  localparam logic [3:0] COMMAND_TONE_LAST = 4'h7;
  localparam logic [3:0] COMMAND_CLEAR_ERRORS = 4'h8;

  logic [1:0]  expected;
  logic [2:0]  opcode;
  logic [2:0]  header_low;
  logic [7:0]  address_low;
  logic [7:0]  data_high;
  logic [7:0]  status_low;
  logic        wave_dropped_sticky;
  logic        tone_dropped_sticky;
  logic        overrun_sticky;
  logic        elec_clip_late;
  logic        elec_clip_seen;
  logic        tone_clip_late;
  logic        tone_clip_seen;
  logic        elec_clipped;
  logic        tone_clipped;
  logic        undefined_sticky;

  logic        header;
  logic [2:0]  header_opcode;
  logic [1:0]  header_expected;
  logic        last_byte;
  logic        command;
  logic [3:0]  command_code;
  logic        wave_write;
  logic        tone_write;
  logic        wave_command;
  logic        tone_command;
  logic        clear_errors;
  logic        undefined_header;
  logic        wave_packet;
  logic        tone_packet;
  logic        refused;
  logic        status_high_next;
  logic        status_low_next;
  logic [15:0] status;
  logic [1:0]  wave_op;
  logic [2:0]  tone_op;
  logic        elec_clip_change;
  logic        tone_clip_change;

  // byte in ring_out, as received
  // expected counts the packet bytes still due before this byte, so 0 means
  // this byte is a header or idle.
  assign header = (expected == 2'd0) & ring_out[7];
  assign header_opcode = ring_out[6:4];

  always_comb begin
    case (header_opcode)
      OPCODE_STATUS: header_expected = 2'd2;
      OPCODE_WAVE_WRITE: header_expected = 2'd3;
      OPCODE_TONE_WRITE: header_expected = 2'd3;
      default: header_expected = 2'd0;
    endcase
  end

  assign last_byte = (expected == 2'd1);
  assign command = header & (header_opcode == OPCODE_COMMAND);
  assign command_code = ring_out[3:0];

  // packet decode
  assign wave_write = last_byte & (opcode == OPCODE_WAVE_WRITE);
  assign tone_write = last_byte & (opcode == OPCODE_TONE_WRITE);
  assign wave_command = command & (command_code < COMMAND_TONE_FIRST);
  assign tone_command = command & (command_code >= COMMAND_TONE_FIRST) & (command_code <= COMMAND_TONE_LAST);
  assign clear_errors = command & (command_code == COMMAND_CLEAR_ERRORS);

  // reserved opcodes and command codes above CLEAR_ERRORS
  assign undefined_header = header & ((header_opcode == 3'd0) | (header_opcode > OPCODE_COMMAND) |
                                      ((header_opcode == OPCODE_COMMAND) & (command_code > COMMAND_CLEAR_ERRORS)));

  assign wave_packet = wave_write | wave_command | clear_errors;
  assign tone_packet = tone_write | tone_command | clear_errors;

  // CLEAR_ERRORS is refused whole when either handshake is busy
  assign refused = (wave_packet & wave_busy) | (tone_packet & tone_busy);

  assign wave_req_valid = wave_packet & ~refused;
  assign tone_req_valid = tone_packet & ~refused;

  // requests
  always_comb begin
    if (wave_write) begin
      wave_op = 2'd0;
    end else if (clear_errors) begin
      wave_op = 2'd3;
    end else if (command_code == 4'h0) begin
      wave_op = 2'd1;
    end else begin
      wave_op = 2'd2;
    end
  end

  always_comb begin
    if (tone_write) begin
      tone_op = 3'd0;
    end else begin
      case (command_code)
        4'h3: tone_op = 3'd2;
        4'h4: tone_op = 3'd3;
        4'h7: tone_op = 3'd4;
        4'h8: tone_op = 3'd5;
        default: tone_op = 3'd1;
      endcase
    end
  end

  // Commands take the page (ELEC_SELECT_1) and the memory (TONE_CLEAR_CUBIC)
  // from bit 1 of their code. Address and data are left as they are otherwise.
  assign wave_req_payload = {wave_op, header_low, address_low, data_high, ring_out[7:1], wave_write ? ring_out[0] : ring_out[1]};
  assign tone_req_payload = {tone_op, tone_write ? header_low[0] : ring_out[1], address_low, data_high, ring_out};

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 2'd0;
    end else if (header) begin
      expected <= header_expected;
    end else if (expected != 2'd0) begin
      expected <= expected - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      opcode <= header_opcode;
      header_low <= ring_out[2:0];
    end

    if (expected == 2'd3) begin
      address_low <= ring_out;
    end

    if (expected == 2'd2) begin
      data_high <= ring_out;
    end
  end

  // status reply
  assign status = {1'b0, undefined_sticky, tone_clipped, elec_clipped, tone_status[4], overrun_sticky, tone_dropped_sticky, wave_dropped_sticky, tone_status[3:0], wave_status[3:0]};
  assign status_high_next = header & (header_opcode == OPCODE_STATUS);
  assign status_low_next = (expected == 2'd2) & (opcode == OPCODE_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out <= 8'h00;
    end else if (status_high_next) begin
      ring_out <= status[15:8];
    end else if (status_low_next) begin
      ring_out <= status_low;
    end else begin
      ring_out <= ring_in;
    end
  end

  always_ff @(posedge clk) begin
    if (status_high_next) begin
      status_low <= status[7:0];
    end
  end

  // sticky ring bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_dropped_sticky <= 1'b0;
      tone_dropped_sticky <= 1'b0;
      overrun_sticky <= 1'b0;
      undefined_sticky <= 1'b0;
    end else begin
      if (wave_dropped) begin
        wave_dropped_sticky <= 1'b1;
      end else if (clear_errors & ~refused) begin
        wave_dropped_sticky <= 1'b0;
      end

      if (tone_dropped) begin
        tone_dropped_sticky <= 1'b1;
      end else if (clear_errors & ~refused) begin
        tone_dropped_sticky <= 1'b0;
      end

      if (refused) begin
        overrun_sticky <= 1'b1;
      end else if (clear_errors) begin
        overrun_sticky <= 1'b0;
      end

      if (undefined_header) begin
        undefined_sticky <= 1'b1;
      end else if (clear_errors & ~refused) begin
        undefined_sticky <= 1'b0;
      end
    end
  end

  // clip events
  // The copies of the toggles follow them in every reset. Their extra stage
  // lets an engine reset reach this side before the toggle change it makes,
  // so no reset sets a clip bit.
  always_ff @(posedge clk) begin
    elec_clip_late <= wave_status[4];
    elec_clip_seen <= elec_clip_late;
    tone_clip_late <= tone_status[5];
    tone_clip_seen <= tone_clip_late;
  end

  // After shift the copies hold scan bits until the ring clock has run, so a
  // change is not taken in scan mode.
  assign elec_clip_change = (elec_clip_late ^ elec_clip_seen) & wave_reset_n & ~scan_mode;
  assign tone_clip_change = (tone_clip_late ^ tone_clip_seen) & tone_reset_n & ~scan_mode;

  // clip bits clear when the reply loads them, and a change at that edge sets them again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elec_clipped <= 1'b0;
      tone_clipped <= 1'b0;
    end else begin
      elec_clipped <= elec_clip_change | (elec_clipped & ~status_high_next);
      tone_clipped <= tone_clip_change | (tone_clipped & ~status_high_next);
    end
  end

endmodule
