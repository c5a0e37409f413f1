// Radix-4 Booth partial product rows of a signed multiplicand for a range of multiplier digits.
module che_booth_rows #(
  parameter int X_WIDTH = 16,                          // multiplicand, signed
  parameter int WIDTH   = 24,                          // row width, the product is modulo 2**WIDTH
  parameter int FIRST   = 0,                           // first digit of the range
  parameter int DIGITS  = 4
) (
  input  logic [X_WIDTH-1:0]           x,
  input  logic [DIGITS-1:0][2:0]       digits,          // {negate, two, one}
  input  logic                         negate_before,   // negate bit of digit FIRST - 1
  output logic [DIGITS-1:0][WIDTH-1:0] rows,
  output logic                         negate_last,     // weight 2**(2 * (FIRST + DIGITS - 1))
  output logic [WIDTH-1:0]             sign_constant    // for every digit from 0 to the last of the range
);

  // A row holds d * x as its inverted value plus a negate bit. Its sign bit is stored inverted and
  // the 2**(X_WIDTH + 2k) that this adds is taken back by the sign constant, so no row needs a sign
  // extension. The negate bit of a digit sits in the two free bits below the next digit's row, so
  // the first row of a range also carries the one of the digit before it. The caller places the
  // last negate bit and the constant.
  function automatic logic [WIDTH-1:0] constant_sum();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < FIRST + DIGITS; k++) begin
      if (X_WIDTH + 2 * k < WIDTH) begin
        total = total - (WIDTH'(1) << (X_WIDTH + 2 * k));
      end
    end
    return total;
  endfunction

  assign negate_last   = digits[DIGITS-1][2];
  assign sign_constant = constant_sum();

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    localparam int D = FIRST + k;

    logic             negate;
    logic             negate_previous;
    logic [X_WIDTH:0] magnitude;
    logic [X_WIDTH:0] value;
    logic [WIDTH-1:0] row;

    assign negate          = digits[k][2];
    assign negate_previous = (k == 0) ? negate_before : digits[(k == 0) ? 0 : k-1][2];
    assign magnitude       = digits[k][0] ? {x[X_WIDTH-1], x} : (digits[k][1] ? {x, 1'b0} : '0);
    assign value           = magnitude ^ {(X_WIDTH + 1){negate}};

    always_comb begin
      row = '0;
      for (int b = 0; b <= X_WIDTH; b++) begin
        if (2 * D + b < WIDTH) begin
          row[2*D+b] = (b == X_WIDTH) ? !value[b] : value[b];
        end
      end
    end

    if (D == 0) begin : g_alone
      assign rows[k] = row;
    end else begin : g_negate
      assign rows[k] = row | (WIDTH'(negate_previous) << (2 * D - 2));
    end
  end

endmodule
