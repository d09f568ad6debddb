module wave_coef
  import xpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cmd_valid,
  input  logic [1:0]             cmd_op,
  input  logic [10:0]            cmd_addr,
  input  logic [15:0]            cmd_data,
  input  logic                   read_enable,
  input  logic [7:0]             read_addr,
  input  logic                   frame_start,
  output logic [LANES-1:0][15:0] coefs,
  output logic [3:0]             status
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_SELECT = 2'd2;
  localparam logic [1:0] OP_CLEAR_ERROR = 2'd3;

  logic                  selected_page;
  logic                  pending;
  logic                  busy;
  logic                  error;
  logic                  read_page;
  logic                  read_valid;
  logic [2:1]            page_step;
  logic [2:1]            valid_step;
  logic                  clearing;
  logic [7:0]            clear_addr;
  logic                  write_go;
  logic [7:0]            write_addr;
  logic [15:0]           write_data;
  logic [7:0]            write_lanes;
  logic [1:0][1:0][63:0] read_word;
  logic [1:0][1:0][63:0] capture;
  logic                  boundary;
  logic                  refused;
  logic                  do_write;
  logic                  do_clear;
  logic                  do_select;
  logic                  clear_end;
  logic                  apply;
  logic                  page_next;
  logic                  pending_next;
  logic                  clearing_next;

  // commands
  assign boundary = ~read_enable | frame_start;
  assign refused = cmd_valid & (cmd_op != OP_CLEAR_ERROR) & busy;
  assign do_write = cmd_valid & (cmd_op == OP_WRITE) & ~busy;
  assign do_clear = cmd_valid & (cmd_op == OP_CLEAR) & ~busy;
  assign do_select = cmd_valid & (cmd_op == OP_SELECT) & ~busy;
  assign clear_end = clearing & (clear_addr == 8'd255);
  assign apply = (do_select | pending) & boundary;
  assign page_next = do_select ? cmd_data[0] : selected_page;
  assign pending_next = (do_select | pending) & ~boundary;
  assign clearing_next = do_clear | (clearing & ~clear_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_page <= 1'b0;
      pending <= 1'b0;
      clearing <= 1'b0;
      busy <= 1'b0;
      error <= 1'b0;
      read_page <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      selected_page <= page_next;
      pending <= pending_next;
      clearing <= clearing_next;
      busy <= pending_next | clearing_next;
      if (cmd_valid & (cmd_op == OP_CLEAR_ERROR)) begin
        error <= 1'b0;
      end else if (refused) begin
        error <= 1'b1;
      end
      if (apply) begin
        read_page <= page_next;
        read_valid <= 1'b1;
      end
    end
  end

  assign status = {error, busy, read_page, read_valid};

  // Ring writes go to the macro in the cycle they arrive, so a reset just
  // after the command cannot lose a write that the handshake has delivered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= 8'd0;
    end else if (do_clear) begin
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  assign write_go = do_write | clearing;
  assign write_addr = clearing ? clear_addr : {cmd_addr[10:9], ~cmd_addr[2:0], cmd_addr[5:3]};
  assign write_data = clearing ? 16'd0 : cmd_data;
  assign write_lanes = clearing ? 8'hff : 8'd1 << cmd_addr[8:6];

  // page p is macros C(2p) for lanes 0 to 3 and C(2p + 1) for lanes 4 to 7
  for (genvar macro_page = 0; macro_page < 2; macro_page++) begin : g_page
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic        active;
      logic [63:0] mask;

      assign active = (read_page == 1'(macro_page));

      for (genvar field = 0; field < 4; field++) begin : g_field
        assign mask[16 * field +: 16] = {16{write_lanes[4 * half + field]}};
      end

      xpc_sram_1p256x64 u_sram (
        .clk    (clk),
        .enable (active ? read_enable : write_go & (|write_lanes[4 * half +: 4])),
        .write  (~active),
        .addr   (active ? read_addr : write_addr),
        .wdata  ({4{write_data}}),
        .wmask  (mask),
        .rdata  (read_word[macro_page][half])
      );
    end
  end

  always_ff @(posedge clk) begin
    capture <= read_word;
  end

  // page select one stage after the capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_step <= '0;
      valid_step <= '0;
    end else begin
      page_step <= {page_step[1], read_page};
      valid_step <= {valid_step[1], read_valid};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!valid_step[2]) begin
        coefs[lane] <= 16'd0;
      end else if (page_step[2]) begin
        coefs[lane] <= capture[1][lane / 4][16 * (lane % 4) +: 16];
      end else begin
        coefs[lane] <= capture[0][lane / 4][16 * (lane % 4) +: 16];
      end
    end
  end

endmodule
