// Single-port 256 x 64 memory macro, held idle in test mode.
module che_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_enable;

  // Callers drive every pin from their own registers, so no flop is added here.
  assign macro_enable = chip_enable & ~test_mode;

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
