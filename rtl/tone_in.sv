module tone_in (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [63:0]        tone_in_data,
  input  logic               tone_in_valid,
  output logic               tone_in_ready,
  input  logic               hold,
  input  logic               start_allowed,
  input  logic [3:0]         read_index,
  output logic signed [15:0] amplitude,
  output logic               frame_start,
  output logic               idle
);

  logic [63:0] port_data;
  logic        port_valid;
  logic        offered;
  logic        accept;
  logic [1:0]  beat;
  logic [1:0]  next_beat;
  logic        write_buffer;
  logic [63:0] buffer [2][4];
  logic [63:0] read_word;
  logic        allowed_now;
  logic        allowed_after;
  logic        ready_next;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_valid <= 1'b0;
      offered <= 1'b0;
    end else begin
      port_data <= tone_in_data;
      port_valid <= tone_in_valid;
      offered <= tone_in_ready;
    end
  end

  assign accept = port_valid && offered;

  // beat count and buffer writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      write_buffer <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      beat <= next_beat;
      write_buffer <= write_buffer ^ (accept && beat == 2'd3);
      frame_start <= accept && beat == 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        for (int word = 0; word < 4; word++) begin
          buffer[index][word] <= '0;
        end
      end
    end else if (accept) begin
      buffer[write_buffer][beat] <= port_data;
    end
  end

  // ready is registered, so it must suit both the beat expected now and the
  // one after it, since the beat offered at the coming edge is not yet known
  function automatic logic beat_allowed(input logic [1:0] index, input logic stopped, input logic start);
    case (index)
      2'd0: beat_allowed = !stopped;
      2'd3: beat_allowed = start;
      default: beat_allowed = 1'b1;
    endcase
  endfunction

  assign next_beat = beat + 2'(accept);
  assign allowed_now = beat_allowed(next_beat, hold, start_allowed);
  assign allowed_after = beat_allowed(next_beat + 2'd1, hold, start_allowed);
  assign ready_next = allowed_now && (!tone_in_ready || allowed_after);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_in_ready <= 1'b0;
    end else begin
      tone_in_ready <= ready_next;
    end
  end

  assign idle = beat == 2'd0 && !accept && !tone_in_ready && !frame_start;

  // the frame in the lanes is in the buffer not being written, because the
  // next last beat waits for the scale phase
  assign read_word = buffer[!write_buffer][read_index[3:2]];
  assign amplitude = read_word[16 * read_index[1:0] +: 16];

endmodule
