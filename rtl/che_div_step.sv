// One radix-4 step of a restoring division, with the divisor's three multiples compared at once.
module che_div_step #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] remainder,       // below the divisor
  input  logic [WIDTH-1:0] divisor,
  input  logic [WIDTH+1:0] divisor_triple,
  output logic [1:0]       digit,
  output logic [WIDTH-1:0] remainder_next
);

  logic [WIDTH+2:0] scaled;
  logic [WIDTH+2:0] minus_one;
  logic [WIDTH+2:0] minus_two;
  logic [WIDTH+2:0] minus_three;

  assign scaled      = {1'b0, remainder, 2'b00};
  assign minus_one   = scaled - {3'b000, divisor};
  assign minus_two   = scaled - {2'b00, divisor, 1'b0};
  assign minus_three = scaled - {1'b0, divisor_triple};

  // LARGEST MULTIPLE THAT FITS
  always_comb begin
    if (!minus_three[WIDTH+2]) begin
      digit          = 2'd3;
      remainder_next = minus_three[WIDTH-1:0];
    end else if (!minus_two[WIDTH+2]) begin
      digit          = 2'd2;
      remainder_next = minus_two[WIDTH-1:0];
    end else if (!minus_one[WIDTH+2]) begin
      digit          = 2'd1;
      remainder_next = minus_one[WIDTH-1:0];
    end else begin
      digit          = 2'd0;
      remainder_next = remainder << 2;
    end
  end

endmodule
