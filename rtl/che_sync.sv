// Multi-flop synchronizer for level signals entering a clock domain.
module che_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // FIRST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage[0] <= '0;
    end else begin
      stage[0] <= d;
    end
  end

  // REMAINING STAGES
  for (genvar i = 1; i < STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage[i] <= '0;
      end else begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
