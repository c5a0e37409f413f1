// Unit testbench of che_egress: order, offer timing, stalls, credits, reset and overflow.
`timescale 1ns/1ps

module che_egress_tb;

  localparam int DEC_DEPTH = 6;
  localparam int RC_DEPTH  = 8;
  localparam int CYCLES    = 40000;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = !clk;

  // DUT
  logic         dec_beat_valid;
  logic [159:0] dec_beat;
  logic         rc_beat_valid;
  logic [127:0] rc_beat;
  logic         dec_valid;
  logic         dec_ready;
  logic [159:0] dec_data;
  logic         rc_valid;
  logic         rc_ready;
  logic [127:0] rc_data;
  logic         dec_pop;
  logic         rc_pop;

  che_egress #(.DEC_DEPTH(DEC_DEPTH), .RC_DEPTH(RC_DEPTH)) u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .dec_beat_valid (dec_beat_valid),
    .dec_beat       (dec_beat),
    .rc_beat_valid  (rc_beat_valid),
    .rc_beat        (rc_beat),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .rc_valid       (rc_valid),
    .rc_ready       (rc_ready),
    .rc_data        (rc_data),
    .dec_pop        (dec_pop),
    .rc_pop         (rc_pop)
  );

  // STREAM STATE
  // Index 0 is the dec stream and 1 the rc stream. rc beats use bits [127:0].
  int           depth [2];
  logic [159:0] expected [2][$];
  int           credits [2];
  int           write_percent [2];
  int           ready_percent [2];
  int           beats_out [2];
  int           full_cycles [2];
  int           full_swaps [2];
  bit           popped [2];
  int           failures = 0;
  string        overflow;

  task automatic fail(input string what);
    failures = failures + 1;
    if (failures <= 10) begin
      $display("UNIT FAIL che_egress at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [159:0] random_beat();
    logic [159:0] beat;
    for (int w = 0; w < 5; w++) begin
      beat[32*w +: 32] = $urandom;
    end
    return beat;
  endfunction

  // CHECK AFTER AN EDGE
  // The head of the model queue must be offered whenever the queue is not empty.
  task automatic check_heads();
    if (dec_valid !== (expected[0].size() > 0)) begin
      fail($sformatf("dec_valid %b with %0d beats held", dec_valid, expected[0].size()));
    end else if (dec_valid && dec_data !== expected[0][0]) begin
      fail($sformatf("dec_data %h, expected %h", dec_data, expected[0][0]));
    end

    if (rc_valid !== (expected[1].size() > 0)) begin
      fail($sformatf("rc_valid %b with %0d beats held", rc_valid, expected[1].size()));
    end else if (rc_valid && rc_data !== expected[1][0][127:0]) begin
      fail($sformatf("rc_data %h, expected %h", rc_data, expected[1][0][127:0]));
    end
  endtask

  // DRIVE ONE CYCLE
  task automatic drive_cycle(input bit check_pops);
    bit   ready [2];
    bit   leaves [2];
    bit   write [2];
    logic [159:0] beat [2];

    for (int s = 0; s < 2; s++) begin
      ready[s] = ($urandom_range(99) < ready_percent[s]);
    end
    dec_ready = ready[0];
    rc_ready = ready[1];
    #0.1;
    leaves[0] = dec_valid && dec_ready;
    leaves[1] = rc_valid && rc_ready;

    if (check_pops) begin
      if (dec_pop !== leaves[0]) fail("dec_pop differs from dec_valid and dec_ready");
      if (rc_pop !== leaves[1]) fail("rc_pop differs from rc_valid and rc_ready");
    end

    // The producer spends a credit per beat and gets it back in the cycle after a pop. With
    // +overflow it ignores its credits, and the overflow assertion must stop the run.
    for (int s = 0; s < 2; s++) begin
      if (popped[s]) credits[s] = credits[s] + 1;

      beat[s] = random_beat();
      if (s == 1) beat[s][159:128] = '0;
      write[s] = ($urandom_range(99) < write_percent[s]) && credits[s] > 0;
      if (overflow == (s == 0 ? "dec" : "rc")) write[s] = 1'b1;

      // a write in the cycle after a full buffer popped
      if (credits[s] == 1 && popped[s] && $urandom_range(1) == 1) begin
        write[s] = 1'b1;
        full_swaps[s] = full_swaps[s] + 1;
      end
    end

    dec_beat_valid = write[0];
    dec_beat = write[0] ? beat[0] : 'x;
    rc_beat_valid = write[1];
    rc_beat = write[1] ? beat[1][127:0] : 'x;

    @(negedge clk);

    for (int s = 0; s < 2; s++) begin
      if (expected[s].size() == depth[s]) full_cycles[s] = full_cycles[s] + 1;
      if (leaves[s]) begin
        void'(expected[s].pop_front());
        beats_out[s] = beats_out[s] + 1;
      end
      if (write[s]) begin
        expected[s].push_back(beat[s]);
        credits[s] = credits[s] - 1;
      end
      popped[s] = leaves[s];
    end
  endtask

  task automatic clear_model();
    for (int s = 0; s < 2; s++) begin
      expected[s].delete();
      credits[s] = depth[s];
      popped[s] = 1'b0;
    end
  endtask

  // STIMULUS
  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("overflow=%s", overflow)) overflow = "";
    void'($urandom(seed));
    depth[0] = DEC_DEPTH;
    depth[1] = RC_DEPTH;
    for (int s = 0; s < 2; s++) begin
      beats_out[s] = 0;
      full_cycles[s] = 0;
      full_swaps[s] = 0;
      write_percent[s] = 100;
      ready_percent[s] = 100;
    end
    clear_model();

    rst_n = 1'b0;
    dec_beat_valid = 1'b0;
    rc_beat_valid = 1'b0;
    dec_ready = 1'b0;
    rc_ready = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check_heads();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // a new traffic pattern every 250 cycles
      if (cycle % 250 == 0) begin
        for (int s = 0; s < 2; s++) begin
          case ($urandom_range(4))
            0: ready_percent[s] = 100;
            1: ready_percent[s] = 50;
            2: ready_percent[s] = 10;
            3: ready_percent[s] = 0;
            default: ready_percent[s] = 90;
          endcase
          case ($urandom_range(2))
            0: write_percent[s] = 100;
            1: write_percent[s] = 60;
            default: write_percent[s] = 20;
          endcase
        end
      end

      // reset in mid-traffic, for one to three cycles
      if (cycle % 5000 == 4999) begin
        rst_n = 1'b0;
        repeat ($urandom_range(3, 1)) drive_cycle(1'b0);
        clear_model();
        rst_n = 1'b1;
        dec_beat_valid = 1'b0;
        rc_beat_valid = 1'b0;
        @(negedge clk);
        check_heads();
      end

      drive_cycle(1'b1);
      check_heads();
    end

    // drain
    for (int s = 0; s < 2; s++) begin
      write_percent[s] = 0;
      ready_percent[s] = 100;
    end
    repeat (20) begin
      drive_cycle(1'b1);
      check_heads();
    end
    if (expected[0].size() != 0 || expected[1].size() != 0) fail("beats left after the drain");

    for (int s = 0; s < 2; s++) begin
      if (full_cycles[s] == 0 || full_swaps[s] == 0) begin
        fail($sformatf("stream %0d never full (%0d) or never written just after popping full (%0d)", s,
                       full_cycles[s], full_swaps[s]));
      end
    end

    if (failures == 0) begin
      $display("UNIT PASS che_egress: %0d dec and %0d rc beats in order, full for %0d and %0d cycles, %0d and %0d writes just after a full buffer popped",
               beats_out[0], beats_out[1], full_cycles[0], full_cycles[1], full_swaps[0], full_swaps[1]);
    end else begin
      $fatal(1, "UNIT FAIL che_egress: %0d failures", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $fatal(1, "UNIT FAIL che_egress: watchdog");
  end

endmodule
