module wave_lane
  import xpc_pkg::*;
(
  input  logic                 clk,
  input  logic [15:0]          sample,
  input  logic [15:0]          coef,
  input  logic                 first,
  output logic [ACC_WIDTH-1:0] acc
);

  localparam int DIGITS = 8;

  logic [16:0]             coef_bits;
  logic [17:0]             multiplicand;
  logic [DIGITS:0][31:0]   rows;
  logic [31:0]             level1_sum [3];
  logic [31:0]             level1_carry [3];
  logic [31:0]             level2_sum [2];
  logic [31:0]             level2_carry [2];
  logic [31:0]             level3_sum;
  logic [31:0]             level3_carry;
  logic [31:0]             final_sum;
  logic [31:0]             final_carry;
  logic [16:0]             low_sum;
  logic [15:0]             partial_sum;
  logic [15:0]             partial_carry;
  logic [16:0]             partial_low;
  logic [31:0]             product;

  function automatic logic [31:0] sum3(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] carry3(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Radix-4 booth rows. A negative row is inverted here, and the one that
  // completes its two's complement is added through the last row.
  assign coef_bits = {coef, 1'b0};
  assign multiplicand = 18'($signed(sample));

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]  code;
    logic        single;
    logic        double;
    logic [17:0] magnitude;
    logic [17:0] row;

    assign code = coef_bits[2 * digit +: 3];
    assign single = code[1] ^ code[0];
    assign double = (code == 3'b011) | (code == 3'b100);
    assign magnitude = single ? multiplicand : (double ? multiplicand << 1 : 18'd0);
    assign row = code[2] ? ~magnitude : magnitude;
    assign rows[digit] = 32'($signed(row)) << (2 * digit);
    assign rows[DIGITS][2 * digit] = code[2];
    assign rows[DIGITS][2 * digit + 1] = 1'b0;
  end

  assign rows[DIGITS][31:2 * DIGITS] = '0;

  // carry-save tree, nine rows to two
  for (genvar group = 0; group < 3; group++) begin : g_level1
    assign level1_sum[group] = sum3(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    assign level1_carry[group] = carry3(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
  end

  assign level2_sum[0] = sum3(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = carry3(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = sum3(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = carry3(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level3_sum = sum3(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = carry3(level2_sum[0], level2_carry[0], level2_sum[1]);

  // last carry-save level
  assign final_sum = sum3(level3_sum, level3_carry, level2_carry[1]);
  assign final_carry = carry3(level3_sum, level3_carry, level2_carry[1]);

  // The low half of the carry-propagate add is done ahead of the first register bank, where the carry-save
  // tree leaves about 2.7 ns of the 6.666 ns period unused, so the bank holds the low product bits with their
  // carry and the upper halves of the sum and carry.
  assign low_sum = {1'b0, final_sum[15:0]} + {1'b0, final_carry[15:0]};

  always_ff @(posedge clk) begin
    partial_sum <= final_sum[31:16];
    partial_carry <= final_carry[31:16];
    partial_low <= low_sum;
  end

  always_ff @(posedge clk) begin
    product <= {partial_sum + partial_carry + 16'(partial_low[16]), partial_low[15:0]};
  end

  // The first product of an electrode loads the accumulator. The select sits
  // after the adder, so the widely fanned-out first flag is off the carry path.
  always_ff @(posedge clk) begin
    if (first) begin
      acc <= ACC_WIDTH'($signed(product));
    end else begin
      acc <= acc + ACC_WIDTH'($signed(product));
    end
  end

endmodule
