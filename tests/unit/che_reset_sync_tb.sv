// Reset synchronizer: two-edge release, and the test-mode bypass.
`timescale 1ps/1ps

module che_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;
  int errors = 0;
  int releases = 0;

  always #500 clk = ~clk;

  che_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  logic [1:0] history = '0;
  int cycle = 0;
  int flip = -1;

  // +flip=N inverts the expected value once, to show that a wrong output fails the run
  always @(posedge clk) begin
    cycle++;
    history <= {history[0], rst_n_in};
    if (!test_mode && rst_n_out !== (history[1] ^ (cycle == flip))) begin
      errors++;
      if (errors <= 10) $display("FAIL %0t ps: output %b, expected %b", $time, rst_n_out, history[1]);
    end
    if (!test_mode && history == 2'b01 && rst_n_out !== 1'b0) begin
      errors++;
      $display("FAIL %0t ps: released after one edge", $time);
    end
    if (!test_mode && history == 2'b11 && rst_n_in) begin
      releases++;
    end
  end

  // bypass follows the pin at once
  always @(rst_n_in or test_mode) begin
    #1;
    if (test_mode && rst_n_out !== rst_n_in) begin
      errors++;
      $display("FAIL %0t ps: bypass does not follow the pin", $time);
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("flip=%d", flip)) flip = -1;
    void'($urandom(seed));
    for (int i = 0; i < 20000; i++) begin
      @(posedge clk);
      #($urandom_range(50, 900));
      if ($urandom_range(0, 7) == 0) rst_n_in = ~rst_n_in;
      if ($urandom_range(0, 199) == 0) test_mode = ~test_mode;
    end
    @(posedge clk);
    if (releases == 0) begin
      errors++;
      $display("FAIL no release seen");
    end
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL che_reset_sync: %0d errors", errors);
    end
    $display("UNIT PASS che_reset_sync");
    $finish;
  end

endmodule
