module tone_coef
  import xpc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cmd_valid,
  input  logic [2:0]                   cmd_op,
  input  logic [8:0]                   cmd_addr,
  input  logic [15:0]                  cmd_data,
  output logic [4:0]                   status,
  output logic                         input_stop,
  input  logic                         input_idle,
  input  logic                         sequence_busy,
  input  logic                         read_crosstalk,
  input  logic                         read_cubic,
  input  logic [5:0]                   read_address,
  input  logic                         operand_cubic,
  input  logic                         operand_odd,
  output logic [TONE_LANES-1:0][15:0]  coefficient
);

  localparam logic [2:0] WRITE = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] HOLD = 3'd2;
  localparam logic [2:0] RELEASE = 3'd3;
  localparam logic [2:0] LOAD_DONE = 3'd4;
  localparam logic [2:0] CLEAR_ERROR = 3'd5;

  logic        hold;
  logic        hold_request;
  logic        held;
  logic        valid;
  logic        error;
  logic        clearing;
  logic        clear_memory;
  logic [5:0]  clear_address;
  logic        change_allowed;
  logic        write_request;
  logic        clear_request;
  logic        load_request;
  logic        release_request;
  logic        write_now;
  logic        release_now;
  logic        refused;
  logic        memory_write;
  logic [5:0]  address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        crosstalk_enable;
  logic        cubic_enable;
  logic [63:0] crosstalk_rdata;
  logic [63:0] cubic_rdata;
  logic [63:0] crosstalk_word;
  logic [63:0] cubic_word;
  logic [63:0] word;

  // requests
  assign change_allowed = held && !clearing;
  assign write_request = cmd_valid && cmd_op == WRITE;
  assign clear_request = cmd_valid && cmd_op == CLEAR;
  assign load_request = cmd_valid && cmd_op == LOAD_DONE;
  assign release_request = cmd_valid && cmd_op == RELEASE;
  assign hold_request = cmd_valid && cmd_op == HOLD;
  assign write_now = write_request && change_allowed;
  assign release_now = release_request && !clearing;
  assign refused = ((write_request || clear_request || load_request) && !change_allowed) || (release_request && clearing);

  // hold, valid and error bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      held <= 1'b0;
      valid <= 1'b0;
      error <= 1'b0;
    end else begin
      if (release_now) begin
        hold <= 1'b0;
      end else if (hold_request) begin
        hold <= 1'b1;
      end

      if (release_now) begin
        held <= 1'b0;
      end else if (hold && input_idle && !sequence_busy) begin
        held <= 1'b1;
      end

      if (load_request && change_allowed) begin
        valid <= 1'b1;
      end

      if (refused) begin
        error <= 1'b1;
      end else if (cmd_valid && cmd_op == CLEAR_ERROR) begin
        error <= 1'b0;
      end
    end
  end

  // memory clear, one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_memory <= 1'b0;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= clear_address != 6'd63;
      clear_address <= clear_address + 6'd1;
    end else if (clear_request && change_allowed) begin
      clearing <= 1'b1;
      clear_memory <= cmd_addr[8];
    end
  end

  assign status = {hold, error, clearing, held, valid};

  // the port sees a hold in the cycle it arrives, because its ready is a
  // register and would otherwise let one more first beat in
  assign input_stop = hold || hold_request;

  // memory ports, shared by both macros
  assign memory_write = write_now || clearing;
  assign crosstalk_enable = read_crosstalk || (write_now && !cmd_addr[8]) || (clearing && !clear_memory);
  assign cubic_enable = read_cubic || (write_now && cmd_addr[8]) || (clearing && clear_memory);

  always_comb begin
    if (clearing) begin
      address = clear_address;
      write_data = '0;
      write_mask = '1;
    end else if (write_now) begin
      address = {cmd_addr[7:5], cmd_addr[3:1]};
      write_data = {4{cmd_data}};
      write_mask = 64'hffff << {cmd_addr[4], cmd_addr[0], 4'd0};
    end else begin
      address = read_address;
      write_data = '0;
      write_mask = '0;
    end
  end

  xpc_sram_1p64x64 u_crosstalk (
    .clk    (clk),
    .enable (crosstalk_enable),
    .write  (memory_write),
    .addr   (address),
    .wdata  (write_data),
    .wmask  (write_mask),
    .rdata  (crosstalk_rdata)
  );

  xpc_sram_1p64x64 u_cubic (
    .clk    (clk),
    .enable (cubic_enable),
    .write  (memory_write),
    .addr   (address),
    .wdata  (write_data),
    .wmask  (write_mask),
    .rdata  (cubic_rdata)
  );

  // capture every cycle, since the macro holds its output between reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crosstalk_word <= '0;
      cubic_word <= '0;
    end else begin
      crosstalk_word <= crosstalk_rdata;
      cubic_word <= cubic_rdata;
    end
  end

  // lane l takes row 2 r + l, the odd column in the second cycle
  assign word = operand_cubic ? cubic_word : crosstalk_word;

  always_comb begin
    for (int lane = 0; lane < TONE_LANES; lane++) begin
      if (!valid) begin
        coefficient[lane] = '0;
      end else if (operand_odd) begin
        coefficient[lane] = word[32 * lane + 16 +: 16];
      end else begin
        coefficient[lane] = word[32 * lane +: 16];
      end
    end
  end

endmodule
