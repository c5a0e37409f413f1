// Unit testbench of che_lane with a che_slicer behind it, bit-exact against the model's vectors.
`timescale 1ns/1ps

module che_lane_tb;

  localparam int MAX_VECTORS = 262144;
  localparam int TAG_WIDTH   = 18;
  localparam int HISTORY     = 8;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;

  always #0.5 clk = !clk;

  // VECTORS
  // {order[3:0], decision[39:0], x[23:0], coef[31:0], y[31:0]}
  logic [131:0] vectors [MAX_VECTORS];
  logic [31:0]  count_word [1];
  int           vector_count;
  string        vector_dir;

  // DUT
  logic                 sample_valid;
  logic [31:0]          sample_y;
  logic [31:0]          sample_coef;
  logic [TAG_WIDTH-1:0] sample_tag;
  logic                 result_valid;
  logic [23:0]          result_x;
  logic [TAG_WIDTH-1:0] result_tag;
  logic [2:0]           slicer_order;
  logic                 decision_valid;
  logic [39:0]          decision;
  logic [TAG_WIDTH-1:0] decision_tag;

  che_lane #(.TAG_WIDTH(TAG_WIDTH)) u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_y     (sample_y),
    .sample_coef  (sample_coef),
    .sample_tag   (sample_tag),
    .result_valid (result_valid),
    .result_x     (result_x),
    .result_tag   (result_tag)
  );

  assign slicer_order = vectors[result_tag][130:128];

  che_slicer #(.TAG_WIDTH(TAG_WIDTH)) u_slicer (
    .clk            (clk),
    .rst_n          (rst_n),
    .x_valid        (result_valid),
    .x              (result_x),
    .order          (slicer_order),
    .x_tag          (result_tag),
    .decision_valid (decision_valid),
    .decision       (decision),
    .decision_tag   (decision_tag)
  );

  // GATED CLOCK EDGES
  int gated_edges = 0;

  always @(posedge u_lane.gated_clk) begin
    gated_edges = gated_edges + 1;
  end

  // CHECKER
  // issued[k] holds the vector driven k + 1 negedges before the one being checked, or -1.
  int issued [HISTORY];
  int failures = 0;
  int lane_checked = 0;
  int slicer_checked = 0;
  int lane_dropped = 0;
  int slicer_dropped = 0;

  task automatic fail(input string what);
    failures = failures + 1;
    if (failures <= 10) begin
      $display("UNIT FAIL che_lane at %0t: %s", $time, what);
    end
  endtask

  task automatic check_outputs();
    int lane_index;
    int slicer_index;
    lane_index = issued[2];
    slicer_index = issued[4];

    if (lane_index < 0) begin
      if (result_valid !== 1'b0) fail("result_valid without a sample three cycles before");
    end else begin
      if (result_valid !== 1'b1) begin
        fail($sformatf("vector %0d: result_valid low", lane_index));
      end else if (result_tag !== TAG_WIDTH'(lane_index)) begin
        fail($sformatf("vector %0d: tag %0d", lane_index, result_tag));
      end else if (result_x !== vectors[lane_index][87:64]) begin
        fail($sformatf("vector %0d: y %h coef %h x %h, expected %h", lane_index,
                       vectors[lane_index][31:0], vectors[lane_index][63:32], result_x,
                       vectors[lane_index][87:64]));
      end else begin
        lane_checked = lane_checked + 1;
      end
    end

    if (slicer_index < 0) begin
      if (decision_valid !== 1'b0) fail("decision_valid without a sample five cycles before");
    end else begin
      if (decision_valid !== 1'b1) begin
        fail($sformatf("vector %0d: decision_valid low", slicer_index));
      end else if (decision_tag !== TAG_WIDTH'(slicer_index)) begin
        fail($sformatf("vector %0d: decision tag %0d", slicer_index, decision_tag));
      end else if (decision !== vectors[slicer_index][127:88]) begin
        fail($sformatf("vector %0d: order %0d decision %h, expected %h", slicer_index,
                       vectors[slicer_index][130:128], decision, vectors[slicer_index][127:88]));
      end else begin
        slicer_checked = slicer_checked + 1;
      end
    end
  endtask

  task automatic shift_history(input int index);
    for (int k = HISTORY - 1; k > 0; k--) begin
      issued[k] = issued[k - 1];
    end
    issued[0] = index;
  endtask

  task automatic idle();
    sample_valid = 1'b0;
    sample_y = 32'hxxxxxxxx;
    sample_coef = 32'hxxxxxxxx;
    sample_tag = 'x;
  endtask

  // STIMULUS
  initial begin
    int next;
    int seed;
    int edges_before;

    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/unit/che_lane";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({vector_dir, "/vectors.hex"}, vectors);
    $readmemh({vector_dir, "/count.hex"}, count_word);
    vector_count = int'(count_word[0]);

    for (int k = 0; k < HISTORY; k++) issued[k] = -1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    idle();

    // reset with the gate open
    repeat (4) @(negedge clk);
    edges_before = gated_edges;
    repeat (4) @(negedge clk);
    if (gated_edges - edges_before != 4) fail("clock gate closed during reset");
    rst_n = 1'b1;

    next = 0;
    while (next < vector_count) begin
      @(negedge clk);
      check_outputs();

      // reset in mid-traffic, the samples in flight are lost
      if (next == vector_count / 2 && issued[0] >= 0) begin
        for (int k = 0; k < 4; k++) begin
          if (issued[k] >= 0 && k < 2) lane_dropped = lane_dropped + 1;
          if (issued[k] >= 0) slicer_dropped = slicer_dropped + 1;
        end
        rst_n = 1'b0;
        idle();
        for (int k = 0; k < HISTORY; k++) issued[k] = -1;
        repeat (3) begin
          @(negedge clk);
          check_outputs();
          shift_history(-1);
        end
        rst_n = 1'b1;
        @(negedge clk);
        check_outputs();
      end

      // long idle gap, the gate must close once the pipeline is empty
      if (next == vector_count / 4 && issued[0] >= 0) begin
        idle();
        shift_history(-1);
        repeat (4) begin
          @(negedge clk);
          check_outputs();
          shift_history(-1);
        end
        edges_before = gated_edges;
        repeat (16) begin
          @(negedge clk);
          check_outputs();
          shift_history(-1);
        end
        if (gated_edges != edges_before) fail("clock gate open with no sample in flight");
        @(negedge clk);
        check_outputs();
      end

      if ($urandom_range(99) < 85) begin
        sample_valid = 1'b1;
        sample_y = vectors[next][31:0];
        sample_coef = vectors[next][63:32];
        sample_tag = TAG_WIDTH'(next);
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

    if (lane_checked + lane_dropped != vector_count || slicer_checked + slicer_dropped != vector_count) begin
      fail($sformatf("only %0d lane and %0d slicer results of %0d vectors", lane_checked,
                     slicer_checked, vector_count));
    end

    if (failures == 0) begin
      $display("UNIT PASS che_lane: %0d vectors, %0d lane and %0d slicer results exact, %0d and %0d lost to reset",
               vector_count, lane_checked, slicer_checked, lane_dropped, slicer_dropped);
    end else begin
      $fatal(1, "UNIT FAIL che_lane: %0d failures", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $fatal(1, "UNIT FAIL che_lane: watchdog");
  end

endmodule
