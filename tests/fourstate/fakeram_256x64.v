// Four-state model of the 256 x 64 memory macro for Icarus.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] words [0:255];
  integer    index;

  // An unknown enable, write enable or address spoils the read data and every word that it may
  // have written.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 64'bx;
    end else if (ce_in !== 1'b1 || we_in === 1'bx || we_in === 1'bz || ^addr_in === 1'bx) begin
      rd_out <= 64'bx;
      if (we_in !== 1'b0) begin
        for (index = 0; index < 256; index = index + 1) begin
          words[index] <= 64'bx;
        end
      end
    end else if (we_in) begin
      words[addr_in] <= wd_in;
      rd_out         <= 64'bx;
    end else begin
      rd_out <= words[addr_in];
    end
  end

endmodule
