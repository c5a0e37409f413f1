// Equalizer lane: complex product of a sample and its coefficient, rounded to the slicer's scale.
module che_lane #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sample_valid,
  input  logic [31:0]          sample_y,      // [15:0] I, [31:16] Q
  input  logic [31:0]          sample_coef,   // [15:0] I, [31:16] Q
  input  logic [TAG_WIDTH-1:0] sample_tag,
  output logic                 result_valid,
  output logic [23:0]          result_x,      // [11:0] xI, [23:12] xQ
  output logic [TAG_WIDTH-1:0] result_tag
);

  localparam int LATENCY = 3;

  // CLOCK GATE
  logic gated_clk;
  logic gate_enable;
  logic valid_product;
  logic valid_sum;

  // The gate stays open in reset so that the valid flops behind it are cleared.
  assign gate_enable = !rst_n || sample_valid || valid_product || valid_sum || result_valid;

  che_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // CARRY-SAVE ADDITION
  // Three rows in, a sum row and a carry row out, modulo 2**33.
  function automatic logic [65:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [32:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Nine rows reduced to two in four levels.
  function automatic logic [65:0] reduce(input logic [32:0] rows [9]);
    logic [65:0] level1 [3];
    logic [65:0] level2 [2];
    logic [65:0] level3;
    level1[0] = compress(rows[0], rows[1], rows[2]);
    level1[1] = compress(rows[3], rows[4], rows[5]);
    level1[2] = compress(rows[6], rows[7], rows[8]);
    level2[0] = compress(level1[0][32:0], level1[0][65:33], level1[1][32:0]);
    level2[1] = compress(level1[1][65:33], level1[2][32:0], level1[2][65:33]);
    level3    = compress(level2[0][32:0], level2[0][65:33], level2[1][32:0]);
    return compress(level3[32:0], level3[65:33], level2[1][65:33]);
  endfunction

  // OPERANDS
  // Eight 16 x 8 products: the coefficient components times the low (unsigned) and high (signed)
  // bytes of the sample components. Products 0 to 3 take low bytes and 4 to 7 high bytes.
  logic [15:0] multiplicand [8];
  logic [7:0]  multiplier [8];

  assign multiplicand[0] = sample_coef[15:0];
  assign multiplicand[1] = sample_coef[31:16];
  assign multiplicand[2] = sample_coef[15:0];
  assign multiplicand[3] = sample_coef[31:16];
  assign multiplicand[4] = sample_coef[15:0];
  assign multiplicand[5] = sample_coef[31:16];
  assign multiplicand[6] = sample_coef[15:0];
  assign multiplicand[7] = sample_coef[31:16];

  assign multiplier[0] = sample_y[7:0];
  assign multiplier[1] = sample_y[23:16];
  assign multiplier[2] = sample_y[23:16];
  assign multiplier[3] = sample_y[7:0];
  assign multiplier[4] = sample_y[15:8];
  assign multiplier[5] = sample_y[31:24];
  assign multiplier[6] = sample_y[31:24];
  assign multiplier[7] = sample_y[15:8];

  // STAGE 1, PARTIAL PRODUCTS
  // Every row is kept unsigned by inverting the bit that carries a negative weight, and a constant
  // ninth row makes the two rows left by each product sum to the product plus 2**23. The rows can
  // then be widened with zeros in the next stage. Each of rows 0 to 6 (and row 7 of a low byte)
  // reads 2**15 too high, and the negated row 7 of a high byte reads 2**15 - 1 too high.
  localparam logic [32:0] PRODUCT_OFFSET = 33'd1 << 23;
  localparam logic [32:0] ROW_BIAS       = 33'd1 << 15;
  localparam logic [32:0] LOW_CONSTANT   = PRODUCT_OFFSET - 33'd255 * ROW_BIAS;
  localparam logic [32:0] HIGH_CONSTANT  = PRODUCT_OFFSET - 33'd127 * ROW_BIAS - (ROW_BIAS - 33'd1) * 33'd128;

  logic [23:0]          product_sum [8];
  logic [23:0]          product_carry [8];
  logic [TAG_WIDTH-1:0] tag_product;

  for (genvar p = 0; p < 8; p++) begin : g_product
    logic [32:0] rows [9];
    logic [65:0] reduced;

    for (genvar k = 0; k < 8; k++) begin : g_row
      logic [15:0] selected;
      assign selected = multiplier[p][k] ? multiplicand[p] : 16'd0;

      if (p >= 4 && k == 7) begin : g_sign_row
        assign rows[k] = 33'({selected[15], ~selected[14:0]}) << k;
      end else begin : g_plain_row
        assign rows[k] = 33'({~selected[15], selected[14:0]}) << k;
      end
    end

    assign rows[8] = (p >= 4) ? HIGH_CONSTANT : LOW_CONSTANT;
    assign reduced = reduce(rows);

    always_ff @(posedge gated_clk) begin
      product_sum[p]   <= reduced[23:0];
      product_carry[p] <= reduced[56:33];
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_product <= sample_tag;
  end

  // STAGE 2, SUMS
  // Negated rows are inverted and take their +1 from the constant row. The product offsets
  // cancel for xI and are removed by the constant row for xQ, which also adds the rounding 2**15.
  localparam logic [32:0] ROUNDING       = 33'd1 << 15;
  localparam logic [32:0] CONSTANT_I     = ROUNDING + 33'd4;
  localparam logic [32:0] CONSTANT_Q     = ROUNDING - 33'd514 * PRODUCT_OFFSET;

  logic [32:0]          rows_i [9];
  logic [32:0]          rows_q [9];
  logic [65:0]          reduced_i;
  logic [65:0]          reduced_q;
  logic [16:0]          low_i;
  logic [16:0]          low_q;
  logic [16:0]          high_sum_i;
  logic [16:0]          high_sum_q;
  logic [16:0]          high_carry_i;
  logic [16:0]          high_carry_q;
  logic                 carry_in_i;
  logic                 carry_in_q;
  logic [TAG_WIDTH-1:0] tag_sum;

  assign rows_i[0] = 33'(product_sum[0]);
  assign rows_i[1] = 33'(product_carry[0]);
  assign rows_i[2] = ~33'(product_sum[1]);
  assign rows_i[3] = ~33'(product_carry[1]);
  assign rows_i[4] = 33'(product_sum[4]) << 8;
  assign rows_i[5] = 33'(product_carry[4]) << 8;
  assign rows_i[6] = ~(33'(product_sum[5]) << 8);
  assign rows_i[7] = ~(33'(product_carry[5]) << 8);
  assign rows_i[8] = CONSTANT_I;

  assign rows_q[0] = 33'(product_sum[2]);
  assign rows_q[1] = 33'(product_carry[2]);
  assign rows_q[2] = 33'(product_sum[3]);
  assign rows_q[3] = 33'(product_carry[3]);
  assign rows_q[4] = 33'(product_sum[6]) << 8;
  assign rows_q[5] = 33'(product_carry[6]) << 8;
  assign rows_q[6] = 33'(product_sum[7]) << 8;
  assign rows_q[7] = 33'(product_carry[7]) << 8;
  assign rows_q[8] = CONSTANT_Q;

  assign reduced_i = reduce(rows_i);
  assign reduced_q = reduce(rows_q);

  // Only the carry out of bits [15:0] is needed from the low half.
  assign low_i = 17'(reduced_i[15:0]) + 17'(reduced_i[48:33]);
  assign low_q = 17'(reduced_q[15:0]) + 17'(reduced_q[48:33]);

  always_ff @(posedge gated_clk) begin
    high_sum_i   <= reduced_i[32:16];
    high_sum_q   <= reduced_q[32:16];
    high_carry_i <= reduced_i[65:49];
    high_carry_q <= reduced_q[65:49];
    carry_in_i   <= low_i[16];
    carry_in_q   <= low_q[16];
    tag_sum      <= tag_product;
  end

  // STAGE 3, ROUND AND SATURATE
  logic [16:0] rounded_i;
  logic [16:0] rounded_q;
  logic [11:0] x_i;
  logic [11:0] x_q;

  assign rounded_i = high_sum_i + high_carry_i + 17'(carry_in_i);
  assign rounded_q = high_sum_q + high_carry_q + 17'(carry_in_q);

  always_comb begin
    if (rounded_i[16:11] == 6'b000000 || rounded_i[16:11] == 6'b111111) begin
      x_i = rounded_i[11:0];
    end else begin
      x_i = {rounded_i[16], {11{!rounded_i[16]}}};
    end

    if (rounded_q[16:11] == 6'b000000 || rounded_q[16:11] == 6'b111111) begin
      x_q = rounded_q[11:0];
    end else begin
      x_q = {rounded_q[16], {11{!rounded_q[16]}}};
    end
  end

  always_ff @(posedge gated_clk) begin
    result_x   <= {x_q, x_i};
    result_tag <= tag_sum;
  end

  // VALID PIPELINE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      valid_sum     <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      valid_product <= sample_valid;
      valid_sum     <= valid_product;
      result_valid  <= valid_sum;
    end
  end

endmodule
