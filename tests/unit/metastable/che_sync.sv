// Synchronizer model whose first stage resolves either way when its input changes near the edge.
`timescale 1ps/1ps

module che_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int WINDOW_PS = 150;

  logic [STAGES-1:0][WIDTH-1:0] stage;
  logic [WIDTH-1:0]             d_before;
  logic [WIDTH-1:0]             d_last;
  time                          change_time [WIDTH];

  initial begin
    d_last = '0;
    d_before = '0;
    for (int b = 0; b < WIDTH; b++) begin
      change_time[b] = 0;
    end
  end

  always @(d) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (d[b] !== d_last[b]) begin
        d_before[b] = d_last[b];
        change_time[b] = $time;
      end
    end
    d_last = d;
  end

  // a bit that changed within the window before the edge takes its old or new value at random
  always @(posedge clk) begin
    logic [WIDTH-1:0] sampled;
    for (int b = 0; b < WIDTH; b++) begin
      if ($time - change_time[b] < WINDOW_PS && $urandom_range(0, 1) == 0) begin
        sampled[b] = d_before[b];
      end else begin
        sampled[b] = d[b];
      end
    end
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], sampled};
    end
  end

  assign q = stage[STAGES-1];

endmodule
