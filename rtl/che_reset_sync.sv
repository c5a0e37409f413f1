// Reset synchronizer: deasserts the reset two clock edges after its input rises.
module che_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // No reset pins here, because the ASAP7 scan flops have none.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Test mode drives the reset straight from its pin
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
