// Complex reciprocal conj(z) * 2**24 / |z|**2 of a 16-bit code pair, saturated to 16 bits.
module che_recip #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_z,      // [15:0] I, [31:16] Q
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_c,     // [15:0] I, [31:16] Q
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LATENCY = 14;

  // VALID AND TAG PIPELINE
  logic [LATENCY-1:0]   valid;
  logic [TAG_WIDTH-1:0] tag_delay [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_delay[0] <= in_tag;
    for (int k = 1; k < LATENCY; k++) begin
      tag_delay[k] <= tag_delay[k-1];
    end
  end

  assign out_valid = valid[LATENCY-1];
  assign out_tag   = tag_delay[LATENCY-1];

  // OPERAND PIPELINE
  // z_delay[k] is the operand after k + 1 stages. The products of stages 10 and 11 use it again.
  logic [31:0] z_delay [10];
  logic        zero [13];

  always_ff @(posedge clk) begin
    z_delay[0] <= in_z;
    zero[0]    <= in_z == '0;
    for (int k = 1; k < 10; k++) begin
      z_delay[k] <= z_delay[k-1];
    end
    for (int k = 1; k < 13; k++) begin
      zero[k] <= zero[k-1];
    end
  end

  // STAGE 1, SQUARES
  // With x' = x ^ sign (15 bits), x**2 = x'**2 + sign * (2x' + 1). The folded array of x'**2 has
  // row i = x_i at 2i and x_i x_j at i + j + 1 for j > i; rows i and i + 8 never overlap, so
  // they share a row and each square takes eight rows and the sign row.
  function automatic logic [8:0][31:0] square_rows(input logic [15:0] x);
    logic [14:0] folded;
    folded      = x[14:0] ^ {15{x[15]}};
    square_rows = '0;
    for (int i = 0; i < 15; i++) begin
      square_rows[i % 8][2*i] = folded[i];
      for (int j = i + 1; j < 15; j++) begin
        square_rows[i % 8][i+j+1] = folded[i] & folded[j];
      end
    end
    square_rows[8][15:0] = x[15] ? {folded, 1'b1} : 16'd0;
  endfunction

  logic [31:0] square_sum_i;
  logic [31:0] square_carry_i;
  logic [31:0] square_sum_q;
  logic [31:0] square_carry_q;
  logic [3:0][31:0] squares_1;

  che_csa_tree #(.WIDTH(32), .ROWS(9)) u_tree_square_i (
    .rows (square_rows(in_z[15:0])), .reduced ({square_carry_i, square_sum_i})
  );

  che_csa_tree #(.WIDTH(32), .ROWS(9)) u_tree_square_q (
    .rows (square_rows(in_z[31:16])), .reduced ({square_carry_q, square_sum_q})
  );

  always_ff @(posedge clk) begin
    squares_1 <= {square_sum_i, square_carry_i, square_sum_q, square_carry_q};
  end

  // STAGE 2, ENERGY IN CARRY-SAVE FORM, LOW BYTE
  logic [31:0] energy_sum;
  logic [31:0] energy_carry;
  logic [8:0]  energy_low;
  logic [8:0]  energy_low_2;       // {carry, bits 7 to 0}
  logic [23:0] energy_sum_2;
  logic [23:0] energy_carry_2;

  che_csa_tree #(.WIDTH(32), .ROWS(4)) u_tree_energy (
    .rows (squares_1), .reduced ({energy_carry, energy_sum})
  );

  assign energy_low = 9'(energy_sum[7:0]) + 9'(energy_carry[7:0]);

  always_ff @(posedge clk) begin
    energy_low_2   <= energy_low;
    energy_sum_2   <= energy_sum[31:8];
    energy_carry_2 <= energy_carry[31:8];
  end

  // STAGE 3, ENERGY
  // The low carry enters as bit 0 of both operands.
  logic [24:0] energy_high;
  logic [31:0] energy_3;

  assign energy_high = {energy_sum_2, energy_low_2[8]} + {energy_carry_2, energy_low_2[8]};

  always_ff @(posedge clk) begin
    energy_3 <= {energy_high[24:1], energy_low_2[7:0]};
  end

  // STAGE 4, NORMALIZE
  // Leading zeros by nibble, then within the first nonzero nibble, and one shift by the count.
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [2:0] nibble;
    logic [3:0] top;
    nibble = 3'd7;
    for (int n = 0; n < 8; n++) begin
      if (value[4*n +: 4] != 4'd0) begin
        nibble = 3'(7 - n);
      end
    end
    top           = value[4*(7-nibble) +: 4];
    leading_zeros = {nibble, top[3] ? 2'd0 : (top[2] ? 2'd1 : (top[1] ? 2'd2 : 2'd3))};
  endfunction

  logic [4:0]  lead_count;
  logic [31:0] normalized;
  logic [11:0] mantissa_4;
  logic [4:0]  lead [4:10];         // k, from stage 4 to stage 10

  assign lead_count = leading_zeros(energy_3);
  assign normalized = energy_3 << lead_count;

  always_ff @(posedge clk) begin
    mantissa_4 <= normalized[31:20];
    lead[4]    <= lead_count;
    for (int k = 5; k < 11; k++) begin
      lead[k] <= lead[k-1];
    end
  end

  // STAGE 5, FIRST TWO QUOTIENT BITS
  // For M above 2048 the reciprocal is 2048 + q with q = floor(2**11 * R0 / M), R0 = 4096 - M.
  // The first radix-4 digit d follows from M <= 2**14 / (4 + d) alone, and the remainder
  // 2**14 - (4 + d) * M is formed for all four digits at once, modulo 2**13. M = 2048 gives 4096,
  // one bit more than q holds, and is carried as a flag.
  logic [1:0]       first_digit;
  logic [3:0][12:0] candidate;
  logic [3:0][12:0] candidate_sum;
  logic [3:0][12:0] candidate_carry;
  logic [3:0][2:0][12:0] candidate_rows;
  logic [11:0]      div_remainder [5:9];
  logic [11:0]      div_divisor [5:9];
  logic [13:0]      div_triple [5:9];
  logic [9:0]       div_quotient [5:9];
  logic             is_min [5:10];

  assign first_digit = 2'(mantissa_4 <= 12'd3276) + 2'(mantissa_4 <= 12'd2730) + 2'(mantissa_4 <= 12'd2340);

  assign candidate_rows[0] = {~{mantissa_4[10:0], 2'b00}, 13'd0, 13'd1};
  assign candidate_rows[1] = {~{mantissa_4[10:0], 2'b00}, ~{1'b0, mantissa_4}, 13'd2};
  assign candidate_rows[2] = {~{mantissa_4[10:0], 2'b00}, ~{mantissa_4, 1'b0}, 13'd2};
  assign candidate_rows[3] = {~{mantissa_4[9:0], 3'b000}, {1'b0, mantissa_4}, 13'd1};

  for (genvar d = 0; d < 4; d++) begin : g_candidate
    che_csa_tree #(.WIDTH(13), .ROWS(3)) u_tree (
      .rows (candidate_rows[d]), .reduced ({candidate_carry[d], candidate_sum[d]})
    );

    assign candidate[d] = candidate_sum[d] + candidate_carry[d];
  end

  always_ff @(posedge clk) begin
    div_remainder[5] <= candidate[first_digit][11:0];
    div_quotient[5]  <= 10'(first_digit);
    div_divisor[5]   <= mantissa_4;
    div_triple[5]    <= 14'(mantissa_4) + 14'({mantissa_4, 1'b0});
    is_min[5]        <= mantissa_4 == 12'h800;
  end

  // STAGES 6 TO 9, RADIX-4 STEPS
  for (genvar s = 6; s < 10; s++) begin : g_step
    logic [1:0]  digit;
    logic [11:0] remainder_next;

    che_div_step #(.WIDTH(12)) u_step (
      .remainder      (div_remainder[s-1]),
      .divisor        (div_divisor[s-1]),
      .divisor_triple (div_triple[s-1]),
      .digit          (digit),
      .remainder_next (remainder_next)
    );

    always_ff @(posedge clk) begin
      div_remainder[s] <= remainder_next;
      div_divisor[s]   <= div_divisor[s-1];
      div_triple[s]    <= div_triple[s-1];
      div_quotient[s]  <= {div_quotient[s-1][7:0], digit};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 6; k < 11; k++) begin
      is_min[k] <= is_min[k-1];
    end
  end

  // STAGE 10, LAST QUOTIENT BIT AND PRODUCT DIGITS 1 TO 5
  // r = 2048 + q is seven Booth digits. Digit 0 alone needs the last quotient bit, so the others
  // start beside it. The Q product is taken as ~zQ * r + r, which is -zQ * r.
  logic [12:0]      reciprocal_high;   // r without its last bit
  logic [4:0][2:0]  digits_middle;
  logic             negate_digit_0;
  logic [4:0][28:0] rows_middle_i;
  logic [4:0][28:0] rows_middle_q;
  logic [28:0]      middle_sum_i;
  logic [28:0]      middle_carry_i;
  logic [28:0]      middle_sum_q;
  logic [28:0]      middle_carry_q;
  logic [28:0]      middle_sum_i_10;
  logic [28:0]      middle_carry_i_10;
  logic [28:0]      middle_sum_q_10;
  logic [28:0]      middle_carry_q_10;
  logic [12:0]      reciprocal_high_10;
  logic             last_bit_10;
  logic [28:0]      round_row_10;

  assign reciprocal_high = is_min[9] ? 13'h1000 : {2'b01, div_quotient[9], 1'b0};

  che_booth_digits #(.Y_WIDTH(14), .FIRST(1), .DIGITS(5)) u_digits_middle (
    .y ({1'b0, reciprocal_high}), .digits (digits_middle), .negate_before (negate_digit_0)
  );

  che_booth_rows #(.X_WIDTH(16), .WIDTH(29), .FIRST(1), .DIGITS(5)) u_rows_middle_i (
    .x (z_delay[8][15:0]), .digits (digits_middle), .negate_before (negate_digit_0),
    .rows (rows_middle_i), .negate_last (), .sign_constant ()
  );

  che_booth_rows #(.X_WIDTH(16), .WIDTH(29), .FIRST(1), .DIGITS(5)) u_rows_middle_q (
    .x (~z_delay[8][31:16]), .digits (digits_middle), .negate_before (negate_digit_0),
    .rows (rows_middle_q), .negate_last (), .sign_constant ()
  );

  che_csa_tree #(.WIDTH(29), .ROWS(5)) u_tree_middle_i (
    .rows (rows_middle_i), .reduced ({middle_carry_i, middle_sum_i})
  );

  che_csa_tree #(.WIDTH(29), .ROWS(6)) u_tree_middle_q (
    .rows ({29'(reciprocal_high), rows_middle_q}), .reduced ({middle_carry_q, middle_sum_q})
  );

  // Rounding constant 2**(t-1) with t = 19 - k, none for t <= 0.
  always_ff @(posedge clk) begin
    middle_sum_i_10    <= middle_sum_i;
    middle_carry_i_10  <= middle_carry_i;
    middle_sum_q_10    <= middle_sum_q;
    middle_carry_q_10  <= middle_carry_q;
    reciprocal_high_10 <= reciprocal_high;
    last_bit_10        <= !is_min[9] && ({div_remainder[9], 1'b0} >= {1'b0, div_divisor[9]});
    round_row_10       <= (lead[9] <= 5'd18) ? (29'd1 << (5'd18 - lead[9])) : 29'd0;
  end

  // STAGE 11, PRODUCT DIGITS 0 AND 6, ROUNDING
  // Digit 0's negate bit already sits in digit 1's row. The last quotient bit of +r for Q sits at
  // bit 0 of digit 6's row, below its negate bit at 10. The sign constants start at bit 16 and the
  // last negate bit is bit 12.
  logic [13:0]      reciprocal;
  logic [0:0][2:0]  digit_0;
  logic [0:0][2:0]  digit_6;
  logic             negate_digit_5;
  logic [28:0]      row_0_i;
  logic [28:0]      row_0_q;
  logic [28:0]      row_6_i;
  logic [28:0]      row_6_q;
  logic             negate_6_i;
  logic             negate_6_q;
  logic [28:0]      constant_product;
  logic [28:0]      product_sum_i;
  logic [28:0]      product_carry_i;
  logic [28:0]      product_sum_q;
  logic [28:0]      product_carry_q;
  logic [14:0]      product_low_sum_i_11;
  logic [14:0]      product_low_carry_i_11;
  logic [14:0]      product_low_sum_q_11;
  logic [14:0]      product_low_carry_q_11;
  logic [13:0]      product_sum_i_11;
  logic [13:0]      product_carry_i_11;
  logic [13:0]      product_sum_q_11;
  logic [13:0]      product_carry_q_11;

  assign reciprocal = {1'b0, reciprocal_high_10[12:1], last_bit_10};

  che_booth_digits #(.Y_WIDTH(14), .FIRST(0), .DIGITS(1)) u_digits_0 (
    .y (reciprocal), .digits (digit_0), .negate_before ()
  );

  che_booth_digits #(.Y_WIDTH(14), .FIRST(6), .DIGITS(1)) u_digits_6 (
    .y (reciprocal), .digits (digit_6), .negate_before (negate_digit_5)
  );

  che_booth_rows #(.X_WIDTH(16), .WIDTH(29), .FIRST(0), .DIGITS(1)) u_rows_0_i (
    .x (z_delay[9][15:0]), .digits (digit_0), .negate_before (1'b0), .rows (row_0_i),
    .negate_last (), .sign_constant ()
  );

  che_booth_rows #(.X_WIDTH(16), .WIDTH(29), .FIRST(0), .DIGITS(1)) u_rows_0_q (
    .x (~z_delay[9][31:16]), .digits (digit_0), .negate_before (1'b0), .rows (row_0_q),
    .negate_last (), .sign_constant ()
  );

  che_booth_rows #(.X_WIDTH(16), .WIDTH(29), .FIRST(6), .DIGITS(1)) u_rows_6_i (
    .x (z_delay[9][15:0]), .digits (digit_6), .negate_before (negate_digit_5), .rows (row_6_i),
    .negate_last (negate_6_i), .sign_constant (constant_product)
  );

  che_booth_rows #(.X_WIDTH(16), .WIDTH(29), .FIRST(6), .DIGITS(1)) u_rows_6_q (
    .x (~z_delay[9][31:16]), .digits (digit_6), .negate_before (negate_digit_5), .rows (row_6_q),
    .negate_last (negate_6_q), .sign_constant ()
  );

  che_csa_tree #(.WIDTH(29), .ROWS(6)) u_tree_product_i (
    .rows ({middle_sum_i_10, middle_carry_i_10, constant_product | (29'(negate_6_i) << 12), round_row_10,
            row_0_i, row_6_i}),
    .reduced ({product_carry_i, product_sum_i})
  );

  che_csa_tree #(.WIDTH(29), .ROWS(6)) u_tree_product_q (
    .rows ({middle_sum_q_10, middle_carry_q_10, constant_product | (29'(negate_6_q) << 12), round_row_10,
            row_0_q, row_6_q | 29'(last_bit_10)}),
    .reduced ({product_carry_q, product_sum_q})
  );

  always_ff @(posedge clk) begin
    product_low_sum_i_11   <= product_sum_i[14:0];
    product_low_carry_i_11 <= product_carry_i[14:0];
    product_low_sum_q_11   <= product_sum_q[14:0];
    product_low_carry_q_11 <= product_carry_q[14:0];
    product_sum_i_11       <= product_sum_i[28:15];
    product_carry_i_11     <= product_carry_i[28:15];
    product_sum_q_11       <= product_sum_q[28:15];
    product_carry_q_11     <= product_carry_q[28:15];
  end

  // STAGE 12, LOW CARRY PROPAGATE
  logic [15:0] product_low_i_12;   // {carry, bits 14 to 0}
  logic [15:0] product_low_q_12;
  logic [13:0] product_sum_i_12;
  logic [13:0] product_carry_i_12;
  logic [13:0] product_sum_q_12;
  logic [13:0] product_carry_q_12;
  logic [4:0]  lead_11;
  logic [4:0]  lead_12;

  always_ff @(posedge clk) begin
    product_low_i_12   <= 16'(product_low_sum_i_11) + 16'(product_low_carry_i_11);
    product_low_q_12   <= 16'(product_low_sum_q_11) + 16'(product_low_carry_q_11);
    product_sum_i_12   <= product_sum_i_11;
    product_carry_i_12 <= product_carry_i_11;
    product_sum_q_12   <= product_sum_q_11;
    product_carry_q_12 <= product_carry_q_11;
    lead_11            <= lead[10];
    lead_12            <= lead_11;
  end

  // STAGE 13, HIGH CARRY PROPAGATE
  logic [14:0]        product_high_i;
  logic [14:0]        product_high_q;
  logic signed [28:0] product_i_13;
  logic signed [28:0] product_q_13;
  logic [4:0]         lead_13;

  assign product_high_i = {product_sum_i_12, product_low_i_12[15]} + {product_carry_i_12, product_low_i_12[15]};
  assign product_high_q = {product_sum_q_12, product_low_q_12[15]} + {product_carry_q_12, product_low_q_12[15]};

  always_ff @(posedge clk) begin
    product_i_13 <= {product_high_i[14:1], product_low_i_12[14:0]};
    product_q_13 <= {product_high_q[14:1], product_low_q_12[14:0]};
    lead_13      <= lead_12;
  end

  // STAGE 14, SHIFT AND SATURATE
  // A right shift by 31 - k of the product times 2**12 covers both signs of t = 19 - k.
  function automatic logic [15:0] saturate_16(input logic signed [40:0] value);
    if (value[40:15] == '0 || value[40:15] == '1) begin
      saturate_16 = value[15:0];
    end else begin
      saturate_16 = {value[40], {15{!value[40]}}};
    end
  endfunction

  logic signed [40:0] shifted_i;
  logic signed [40:0] shifted_q;

  assign shifted_i = (41'(product_i_13) <<< 12) >>> (~lead_13);
  assign shifted_q = (41'(product_q_13) <<< 12) >>> (~lead_13);

  always_ff @(posedge clk) begin
    if (zero[12]) begin
      out_c <= {16'h0000, 16'h7fff};
    end else begin
      out_c <= {saturate_16(shifted_q), saturate_16(shifted_i)};
    end
  end

endmodule
