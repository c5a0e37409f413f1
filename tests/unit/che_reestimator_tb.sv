// Unit testbench of che_reestimator, bit-exact against the model's estimates at a fixed latency.
`timescale 1ns/1ps

module che_reestimator_tb;

  localparam int MAX_SAMPLES   = 65536;
  localparam int MAX_ESTIMATES = 16384;
  localparam int LATENCY       = 15;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // VECTORS
  // sample: {thresh, channel, copy, slot, last_subcarrier, last_symbol, subcarrier, order, reliability, label, y}
  // estimate: {channel, copy, slot, last, subcarrier, used, h}
  logic [71:0] samples [MAX_SAMPLES];
  logic [47:0] estimates [MAX_ESTIMATES];
  logic [31:0] counts [4];
  int          sample_count;
  int          estimate_count;
  string       vector_dir;
  int          gap_percent;
  int          idle_percent;

  // DUT
  logic            sample_valid;
  logic [31:0]     sample_y;
  logic [11:0]     sample_label;
  logic [3:0]      sample_reliability;
  logic [2:0]      sample_order;
  logic [3:0]      sample_subcarrier;
  logic            sample_last_symbol;
  logic            sample_last_subcarrier;
  logic [3:0]      sample_slot;
  logic            sample_copy;
  logic [2:0]      sample_channel;
  logic [1:0][3:0] cfg_thresh;
  logic            estimate_valid;
  logic [31:0]     estimate_h;
  logic            estimate_used;
  logic [3:0]      estimate_subcarrier;
  logic            estimate_last;
  logic [3:0]      estimate_slot;
  logic            estimate_copy;
  logic [2:0]      estimate_channel;
  logic            excluded_pulse;
  logic            pilot_kept_pulse;

  che_reestimator dut (.*);

  // CHECKER
  // due[k] is the estimate expected k cycles from now, or -1.
  int due [LATENCY + 1];
  int failures = 0;
  int checked = 0;
  int excluded_seen = 0;
  int pilot_kept_seen = 0;
  int gated_edges = 0;

  task automatic fail(input string what);
    failures++;
    if (failures < 20) begin
      $display("FAIL %s", what);
    end
  endtask

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      excluded_seen   += int'(excluded_pulse);
      pilot_kept_seen += int'(pilot_kept_pulse);
      if (due[0] >= 0) begin
        logic [47:0] expected;
        expected = estimates[due[0]];
        if (!estimate_valid) begin
          fail($sformatf("estimate %0d missing", due[0]));
        end else if (estimate_used != expected[32]
                     || (expected[32] && estimate_h != expected[31:0])
                     || {estimate_channel, estimate_copy, estimate_slot, estimate_last, estimate_subcarrier}
                        != expected[45:33]) begin
          fail($sformatf("estimate %0d: used %b h %h fields %h, expected used %b h %h fields %h", due[0],
                         estimate_used, estimate_h,
                         {estimate_channel, estimate_copy, estimate_slot, estimate_last, estimate_subcarrier},
                         expected[32], expected[31:0], expected[45:33]));
        end else begin
          checked++;
        end
        if (pilot_kept_pulse != (estimate_valid && !expected[32])) begin
          fail($sformatf("estimate %0d: pilot kept pulse %b", due[0], pilot_kept_pulse));
        end
      end else if (estimate_valid) begin
        fail("estimate out of turn");
      end
    end
  end

  // STIMULUS
  int next_estimate;
  int idle_edges;

  task automatic drive_idle();
    sample_valid           = 1'b0;
    sample_y               = $urandom;
    sample_label           = 12'($urandom);
    sample_reliability     = 4'($urandom);
    sample_last_symbol     = 1'($urandom);
    sample_last_subcarrier = 1'($urandom);
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
    for (int k = 0; k < LATENCY; k++) begin
      due[k] = due[k+1];
    end
    due[LATENCY] = -1;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/unit/che_reestimator";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 0;
    end
    $readmemh({vector_dir, "/samples.hex"}, samples);
    $readmemh({vector_dir, "/estimates.hex"}, estimates);
    $readmemh({vector_dir, "/counts.hex"}, counts);
    sample_count   = int'(counts[0]);
    estimate_count = int'(counts[1]);
    if (sample_count == 0 || sample_count > MAX_SAMPLES || estimate_count > MAX_ESTIMATES) begin
      $fatal(1, "BENCH FAIL no vectors in %s", vector_dir);
    end

    for (int k = 0; k <= LATENCY; k++) begin
      due[k] = -1;
    end
    rst_n      = 1'b0;
    cfg_thresh = '0;
    drive_idle();
    sample_order      = 3'd1;
    sample_subcarrier = '0;
    sample_slot       = '0;
    sample_copy       = 1'b0;
    sample_channel    = '0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    next_estimate = 0;
    for (int n = 0; n < sample_count; n++) begin
      // long idle spells let the clock gate close
      if (($urandom % 1000) < idle_percent) begin
        drive_idle();
        for (int k = 0; k < 40; k++) begin
          step();
        end
      end
      while (($urandom % 100) < gap_percent) begin
        drive_idle();
        step();
      end
      sample_valid           = 1'b1;
      sample_y               = samples[n][31:0];
      sample_label           = samples[n][43:32];
      sample_reliability     = samples[n][47:44];
      sample_order           = samples[n][50:48];
      sample_subcarrier      = samples[n][54:51];
      sample_last_symbol     = samples[n][55];
      sample_last_subcarrier = samples[n][56];
      sample_slot            = samples[n][60:57];
      sample_copy            = samples[n][61];
      sample_channel         = samples[n][64:62];
      cfg_thresh[samples[n][61]]  = samples[n][68:65];
      cfg_thresh[!samples[n][61]] = 4'($urandom);
      if (samples[n][55]) begin
        due[LATENCY] = next_estimate;
        next_estimate++;
      end
      step();
    end
    drive_idle();
    for (int k = 0; k < LATENCY + 4; k++) begin
      step();
    end

    // the gate must close once the pipeline has drained
    idle_edges = gated_edges;
    repeat (20) @(posedge clk);
    if (gated_edges != idle_edges) begin
      fail($sformatf("%0d gated edges while idle", gated_edges - idle_edges));
    end

    if (excluded_seen != int'(counts[2])) begin
      fail($sformatf("%0d excluded pulses, expected %0d", excluded_seen, counts[2]));
    end
    if (pilot_kept_seen != int'(counts[3])) begin
      fail($sformatf("%0d pilot kept pulses, expected %0d", pilot_kept_seen, counts[3]));
    end
    $display("che_reestimator: %0d of %0d estimates checked, %0d samples, %0d gated edges, %0d failures",
             checked, estimate_count, sample_count, gated_edges, failures);
    if (failures == 0 && checked == estimate_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d failures", failures);
    end
    $finish;
  end

endmodule
