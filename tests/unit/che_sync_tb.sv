// Synchronizer chains of two and three stages against a shift-register model.
`timescale 1ps/1ps

module che_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] d = '0;
  logic [3:0] q3;
  logic [0:0] q2;
  int errors = 0;

  always #500 clk = ~clk;

  che_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_sync3 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q3)
  );

  che_sync u_sync2 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d[0:0]),
    .q     (q2)
  );

  // MODEL
  logic [2:0][3:0] chain3 = '0;
  logic [1:0]      chain2 = '0;

  int cycle = 0;
  int flip = -1;

  // +flip=N inverts the expected value once, to show that a wrong output fails the run
  always @(posedge clk) begin
    cycle++;
    if (q3 !== (chain3[2] ^ {4{cycle == flip}}) || q2 !== chain2[1]) begin
      errors++;
      if (errors <= 10) $display("FAIL %0t ps: q3 %h, q2 %b, against the chain %h, %b", $time, q3, q2, chain3[2], chain2[1]);
    end
    if (!rst_n) begin
      chain3 <= '0;
      chain2 <= '0;
    end else begin
      chain3 <= {chain3[1:0], d};
      chain2 <= {chain2[0], d[0]};
    end
  end

  // inputs change away from the edges, resets at random
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("flip=%d", flip)) flip = -1;
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #100 rst_n = 1'b1;
    for (int i = 0; i < 20000; i++) begin
      @(posedge clk);
      #($urandom_range(50, 900));
      d = 4'($urandom());
      if ($urandom_range(0, 99) == 0) begin
        rst_n = 1'b0;
      end else if (!rst_n && $urandom_range(0, 3) == 0) begin
        rst_n = 1'b1;
      end
    end
    @(posedge clk);
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL che_sync: %0d errors", errors);
    end
    $display("UNIT PASS che_sync");
    $finish;
  end

endmodule
