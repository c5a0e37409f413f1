// Clock gate: one gated edge per enabled cycle, none otherwise, and no glitch.
`timescale 1ps/1ps

module che_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;
  int errors = 0;

  always #500 clk = ~clk;

  che_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // gated edges come only with a clock edge
  int gated_edges = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
    if (clk !== 1'b1) begin
      errors++;
      $display("FAIL %0t ps: gated edge without a clock edge", $time);
    end
  end

  always @(negedge clk) begin
    #1;
    if (gated_clk !== 1'b0) begin
      errors++;
      $display("FAIL %0t ps: gated clock high in the low phase", $time);
    end
  end

  int    fd;
  int    cycle;
  int    expected;
  int    edges_before;
  int    enable_bit;
  int    scan_bit;
  int    pulse_bit;
  string vector_dir;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/unit/che_clock_gate";
    fd = $fopen({vector_dir, "/vectors.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "UNIT FAIL che_clock_gate: no vectors in %s", vector_dir);
    end
    cycle = 0;
    @(posedge clk);
    while ($fscanf(fd, "%d %d %d\n", enable_bit, scan_bit, pulse_bit) == 3) begin
      // change the enables in the high phase, where the latch is closed
      #200;
      enable = enable_bit[0];
      scan_en = scan_bit[0];
      edges_before = gated_edges;
      @(posedge clk);
      #1;
      if (gated_edges - edges_before != pulse_bit) begin
        errors++;
        if (errors <= 10) $display("FAIL cycle %0d: %0d gated edges, expected %0d", cycle, gated_edges - edges_before, pulse_bit);
      end
      cycle++;
    end
    if (cycle == 0) errors++;
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL che_clock_gate: %0d errors", errors);
    end
    $display("UNIT PASS che_clock_gate (%0d cycles)", cycle);
    $finish;
  end

endmodule
