// Unit testbench of che_slicer, bit-exact against the model's vectors.
`timescale 1ns/1ps

module che_slicer_tb;

  localparam int MAX_VECTORS = 262144;
  localparam int TAG_WIDTH   = 18;
  localparam int HISTORY     = 4;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = !clk;

  // VECTORS
  // {order code[3:0], x[23:0], decision[39:0]}
  logic [67:0] vectors [MAX_VECTORS];
  logic [31:0] count_word [1];
  int          vector_count;
  string       vector_dir;

  // DUT
  logic                 x_valid;
  logic [23:0]          x;
  logic [2:0]           order;
  logic [TAG_WIDTH-1:0] x_tag;
  logic                 decision_valid;
  logic [39:0]          decision;
  logic [TAG_WIDTH-1:0] decision_tag;

  che_slicer #(.TAG_WIDTH(TAG_WIDTH)) u_slicer (
    .clk            (clk),
    .rst_n          (rst_n),
    .x_valid        (x_valid),
    .x              (x),
    .order          (order),
    .x_tag          (x_tag),
    .decision_valid (decision_valid),
    .decision       (decision),
    .decision_tag   (decision_tag)
  );

  // CHECKER
  // issued[k] holds the vector driven k + 1 negedges before the one being checked, or -1.
  int issued [HISTORY];
  int failures = 0;
  int checked = 0;
  int dropped = 0;

  task automatic fail(input string what);
    failures = failures + 1;
    if (failures <= 10) begin
      $display("UNIT FAIL che_slicer at %0t: %s", $time, what);
    end
  endtask

  task automatic check_outputs();
    int index;
    index = issued[1];
    if (index < 0) begin
      if (decision_valid !== 1'b0) fail("decision_valid without a sample two cycles before");
    end else if (decision_valid !== 1'b1) begin
      fail($sformatf("vector %0d: decision_valid low", index));
    end else if (decision_tag !== TAG_WIDTH'(index)) begin
      fail($sformatf("vector %0d: tag %0d", index, decision_tag));
    end else if (decision !== vectors[index][39:0]) begin
      fail($sformatf("vector %0d: order code %0d x %h decision %h, expected %h", index,
                     vectors[index][66:64], vectors[index][63:40], decision, vectors[index][39:0]));
    end else begin
      checked = checked + 1;
    end
  endtask

  task automatic shift_history(input int index);
    for (int k = HISTORY - 1; k > 0; k--) begin
      issued[k] = issued[k - 1];
    end
    issued[0] = index;
  endtask

  task automatic idle();
    x_valid = 1'b0;
    x = 24'hxxxxxx;
    order = 3'bxxx;
    x_tag = 'x;
  endtask

  // STIMULUS
  initial begin
    int next;
    int seed;

    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/unit/che_slicer";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({vector_dir, "/vectors.hex"}, vectors);
    $readmemh({vector_dir, "/count.hex"}, count_word);
    vector_count = int'(count_word[0]);

    for (int k = 0; k < HISTORY; k++) issued[k] = -1;
    rst_n = 1'b0;
    idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    next = 0;
    while (next < vector_count) begin
      @(negedge clk);
      check_outputs();

      // reset in mid-traffic, the samples in flight are lost
      if (next == vector_count / 2 && issued[0] >= 0) begin
        dropped = dropped + 1;
        rst_n = 1'b0;
        idle();
        for (int k = 0; k < HISTORY; k++) issued[k] = -1;
        repeat (2) begin
          @(negedge clk);
          check_outputs();
          shift_history(-1);
        end
        rst_n = 1'b1;
        @(negedge clk);
        check_outputs();
      end

      if ($urandom_range(99) < 85) begin
        x_valid = 1'b1;
        x = vectors[next][63:40];
        order = vectors[next][66:64];
        x_tag = TAG_WIDTH'(next);
        shift_history(next);
        next = next + 1;
      end else begin
        idle();
        shift_history(-1);
      end
    end

    // drain
    repeat (HISTORY) begin
      @(negedge clk);
      check_outputs();
      idle();
      shift_history(-1);
    end

    if (checked + dropped != vector_count) begin
      fail($sformatf("only %0d results of %0d vectors", checked, vector_count));
    end

    if (failures == 0) begin
      $display("UNIT PASS che_slicer: %0d vectors, %0d results exact, %0d lost to reset",
               vector_count, checked, dropped);
    end else begin
      $fatal(1, "UNIT FAIL che_slicer: %0d failures", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $fatal(1, "UNIT FAIL che_slicer: watchdog");
  end

endmodule
