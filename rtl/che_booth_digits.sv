// Radix-4 Booth digits of a signed multiplier, each as {negate, two, one}.
module che_booth_digits #(
  parameter int Y_WIDTH = 8,                           // multiplier, signed
  parameter int FIRST   = 0,                           // first digit of the range
  parameter int DIGITS  = (Y_WIDTH + 1) / 2 - FIRST
) (
  input  logic [Y_WIDTH-1:0]      y,
  output logic [DIGITS-1:0][2:0]  digits,
  output logic                    negate_before        // negate bit of digit FIRST - 1
);

  localparam int TOP = 2 * (FIRST + DIGITS);

  logic [TOP:0] y_extended;                            // y * 2, sign extended or cut

  always_comb begin
    y_extended[0] = 1'b0;
    for (int b = 1; b <= TOP; b++) begin
      y_extended[b] = (b - 1 < Y_WIDTH) ? y[b-1] : y[Y_WIDTH-1];
    end
  end

  assign negate_before = (FIRST > 0) ? y_extended[2*FIRST] : 1'b0;

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] bits;

    assign bits      = y_extended[2*(FIRST+k)+2:2*(FIRST+k)];
    assign digits[k] = {bits[2], (bits == 3'b100) || (bits == 3'b011), bits[1] ^ bits[0]};
  end

endmodule
