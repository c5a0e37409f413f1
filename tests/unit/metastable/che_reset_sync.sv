// Reset synchronizer model whose first flop resolves either way when its input changes near the edge.
`timescale 1ps/1ps

module che_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  localparam int WINDOW_PS = 150;

  logic stage1;
  logic stage2;
  logic previous;
  logic last = 1'b0;
  time  change_time = 0;

  always @(rst_n_in) begin
    if (rst_n_in !== last) begin
      previous = last;
      change_time = $time;
    end
    last = rst_n_in;
  end

  always @(posedge clk) begin
    if ($time - change_time < WINDOW_PS && $urandom_range(0, 1) == 0) begin
      stage1 <= previous;
    end else begin
      stage1 <= rst_n_in;
    end
    stage2 <= stage1;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
