// Top-level unit testbench of che_sequencer: sample order into every pass, row timing and holds.
`timescale 1ns/1ps

module che_sequencer_tb;

  // CLOCKS AND PORTS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4706 clk_core = !clk_core;
  always #1.25 hclk = !hclk;

  logic         ms_valid;
  logic         ms_ready;
  logic [127:0] ms_data;
  logic [31:0]  ms_desc;
  logic         fc_valid;
  logic         fc_ready;
  logic [127:0] fc_data;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [159:0] dec_data;
  logic         rc_valid;
  logic         rc_ready = 1'b1;
  logic [127:0] rc_data;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [15:0]  scan_out;

  che dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ms_valid   (ms_valid),
    .ms_ready   (ms_ready),
    .ms_data    (ms_data),
    .ms_desc    (ms_desc),
    .fc_valid   (fc_valid),
    .fc_ready   (fc_ready),
    .fc_data    (fc_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .rc_valid   (rc_valid),
    .rc_ready   (rc_ready),
    .rc_data    (rc_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // VECTORS
  logic [15:0] sizes [64];
  logic [31:0] samples [4096];
  logic [31:0] coefs [1024];
  logic [31:0] figures [4];
  int          subcarriers [64];
  int          symbols [64];
  int          sample_base [64];
  int          coef_base [64];
  int          minislots;
  int          backpressure;
  int          reset_at;
  int          fc_gaps;
  string       cases;
  string       test;

  function automatic int rows_of(input int i);
    return (subcarriers[i] * symbols[i] + 3) / 4;
  endfunction

  function automatic int beats_of(input int i);
    return (subcarriers[i] + 3) / 4;
  endfunction

  initial begin
    int samples_total;
    int coefs_total;

    if (!$value$plusargs("cases=%s", cases)) cases = "build/unit/che_sequencer";
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("backpressure=%d", backpressure)) backpressure = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("fc_gaps=%d", fc_gaps)) fc_gaps = 0;
    $readmemh({cases, "/figures.hex"}, figures);
    $readmemh({cases, "/", test, "/sizes.hex"}, sizes);
    $readmemh({cases, "/", test, "/samples.hex"}, samples);
    $readmemh({cases, "/", test, "/coefs.hex"}, coefs);

    minislots = 0;
    samples_total = 0;
    coefs_total = 0;
    while (sizes[minislots] != 16'hffff) begin
      subcarriers[minislots] = int'(sizes[minislots][11:8]) + 1;
      symbols[minislots] = int'(sizes[minislots][3:0]) + 1;
      sample_base[minislots] = samples_total;
      coef_base[minislots] = coefs_total;
      samples_total += 4 * rows_of(minislots);
      coefs_total += 4 * beats_of(minislots);
      minislots++;
    end
  end

  // CYCLES AND RESETS
  int cycle = 0;
  int restarted = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  initial begin
    repeat (8) @(posedge hclk);
    hresetn = 1'b1;
    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    if (reset_at > 0) begin
      while (cycle < reset_at) @(posedge clk_core);
      #0.2 rst_core_n = 1'b0;
      repeat (16) @(posedge clk_core);
      #0.2 rst_core_n = 1'b1;
      restarted = 1;
    end
  end

  // MINISLOT AND FC DRIVERS
  int ms_index = 0;
  int ms_beat = 0;
  int fc_index = 0;
  int fc_beat = 0;
  int last_ms_cycle [64];
  int last_fc_cycle [64];   // first cycle of the frame of the last fc beat
  logic fc_gap = 1'b0;      // +fc_gaps=P drops fc_valid in P percent of the cycles
  int fc_phase_taken [4] = '{0, 0, 0, 0};

  always_comb begin
    ms_valid = (ms_index < minislots);
    ms_data = '0;
    ms_desc = '0;
    if (ms_valid) begin
      for (int p = 0; p < 4; p++) ms_data[32*p +: 32] = samples[sample_base[ms_index] + 4*ms_beat + p];
      ms_desc = {16'hffff, 4'(symbols[ms_index] - 1), 4'(subcarriers[ms_index] - 1), 1'b1, 3'd4, 1'b1,
                 3'(ms_index % 8)};
    end
    fc_valid = (fc_index < minislots) && !fc_gap;
    fc_data = '0;
    if (fc_valid)
      for (int p = 0; p < 4; p++) fc_data[32*p +: 32] = coefs[coef_base[fc_index] + 4*fc_beat + p];
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      ms_index <= 0;
      ms_beat <= 0;
      fc_index <= 0;
      fc_beat <= 0;
    end else begin
      if (ms_valid && ms_ready) begin
        if (ms_beat == rows_of(ms_index) - 1) begin
          last_ms_cycle[ms_index] = cycle;
          ms_beat <= 0;
          ms_index <= ms_index + 1;
        end else begin
          ms_beat <= ms_beat + 1;
        end
      end
      fc_gap <= ($urandom_range(0, 99) < fc_gaps);
      if (fc_valid && fc_ready) begin
        fc_phase_taken[dut.u_sequencer.phase]++;
        if (fc_beat == beats_of(fc_index) - 1) begin
          last_fc_cycle[fc_index] = cycle - int'(dut.u_sequencer.phase);
          fc_beat <= 0;
          fc_index <= fc_index + 1;
        end else begin
          fc_beat <= fc_beat + 1;
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (backpressure != 0) begin
      if ($urandom_range(0, 99) < 2) dec_ready <= !dec_ready;
      if ($urandom_range(0, 99) < 3) rc_ready <= !rc_ready;
    end
  end

  // SAMPLES INTO THE LANES AND THE RE-ESTIMATOR
  // Each pass must take the present samples of every minislot in stream order, with the c1 of
  // their subcarrier in lane 0 and the refined word that the generator wrote in lane 1.
  int errors = 0;
  int first_ms = 0, first_j = 0, second_ms = 0, second_j = 0, re_ms = 0, re_j = 0;
  logic [63:0] refined [256];
  logic [15:0] first_decisions [$];

  task automatic error(input string text);
    errors++;
    if (errors <= 10) $display("cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      first_ms = 0; first_j = 0; second_ms = 0; second_j = 0; re_ms = 0; re_j = 0;
      first_decisions.delete();
    end else begin
      if (dut.u_coef_gen.refined_word_valid)
        refined[{dut.u_coef_gen.refined_word_slot, 1'b0, dut.u_coef_gen.refined_word_pair}] = dut.u_coef_gen.refined_word;

      if (dut.u_lane0.sample_valid && dut.u_lane0.sample_tag[5]) begin
        int sub;
        sub = first_j / symbols[first_ms];
        if (dut.u_lane0.sample_y !== samples[sample_base[first_ms] + first_j]
            || dut.u_lane0.sample_coef !== coefs[coef_base[first_ms] + sub])
          error($sformatf("lane 0, minislot %0d sample %0d", first_ms, first_j));
        if (first_j + 1 == subcarriers[first_ms] * symbols[first_ms]) begin first_ms++; first_j = 0; end
        else first_j++;
      end

      if (dut.u_lane1.sample_valid && dut.u_lane1.sample_tag[5]) begin
        int sub;
        logic [63:0] word;
        sub = second_j / symbols[second_ms];
        word = refined[{4'(second_ms % 16), 1'b0, 3'(sub / 2)}];
        if (dut.u_lane1.sample_y !== samples[sample_base[second_ms] + second_j]
            || dut.u_lane1.sample_coef !== word[32*(sub % 2) +: 32])
          error($sformatf("lane 1, minislot %0d sample %0d", second_ms, second_j));
        if (second_j + 1 == subcarriers[second_ms] * symbols[second_ms]) begin second_ms++; second_j = 0; end
        else second_j++;
      end

      if (dut.first_decision_valid && dut.first_decision_tag[5])
        first_decisions.push_back(dut.first_decision[39:24]);

      if (dut.reestimate_valid) begin
        int sub;
        int sym;
        logic [15:0] decision;
        sub = re_j / symbols[re_ms];
        sym = re_j % symbols[re_ms];
        decision = first_decisions.pop_front();
        if (dut.reestimate_y !== samples[sample_base[re_ms] + re_j]
            || {dut.reestimate_reliability, dut.reestimate_label} !== decision
            || dut.reestimate_subcarrier != 4'(sub)
            || dut.reestimate_last_symbol != (sym == symbols[re_ms] - 1)
            || dut.reestimate_last_subcarrier != (sub == subcarriers[re_ms] - 1)
            || dut.reestimate_slot != 4'(re_ms % 16)
            || dut.reestimate_channel != 3'(re_ms % 8)
            || dut.reestimate_order != 3'd4)
          error($sformatf("re-estimator, minislot %0d sample %0d", re_ms, re_j));
        if (re_j + 1 == subcarriers[re_ms] * symbols[re_ms]) begin re_ms++; re_j = 0; end
        else re_j++;
      end
    end
  end

  // DEC BEATS
  // A beat carries the four decisions of lane 1 for its row, with zero past the last sample.
  logic [159:0] expected_beats [$];
  logic [159:0] beat;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      expected_beats.delete();
    end else if (dut.second_decision_valid) begin
      beat[40*dut.second_decision_tag[4:3] +: 40] = dut.second_decision_tag[5] ? dut.second_decision : 40'd0;
      if (dut.second_decision_tag[4:3] == 2'd3) expected_beats.push_back(beat);
    end
  end

  // ROW TIMING
  // Without back-pressure no frame is held, and every dec beat is offered a fixed time after its
  // row's first-pass frame began. A minislot of two or more symbols starts in the frame after the
  // one in which its last ms row and its last fc word are written, or right after the previous
  // first pass.
  int first_frames [$];
  int first_start [64];
  int first_end [64];
  int first_rows = 0;
  int first_count = 0;
  int holds = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      first_frames.delete();
      first_rows = 0;
      first_count = 0;
    end else if (dut.u_sequencer.phase == 2'd0) begin
      if (dut.u_sequencer.hold) holds++;
      if (dut.u_sequencer.claim && dut.u_sequencer.token[0]) begin
        first_frames.push_back(cycle);
        if (first_rows == 0) first_start[first_count] = cycle;
        if (first_rows + 1 == rows_of(first_count)) begin
          first_end[first_count] = cycle;
          first_rows = 0;
          first_count++;
        end else begin
          first_rows++;
        end
      end
    end
  end

  int dec_count = 0, dec_ms = 0, dec_row = 0, rc_count = 0, rc_ms = 0, rc_beat = 0;
  int first_dec [64];
  logic dec_waiting = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      dec_count = 0; dec_ms = 0; dec_row = 0; rc_count = 0; rc_ms = 0; rc_beat = 0;
      dec_waiting <= 1'b0;
    end else begin
      if (dec_valid && !dec_waiting) begin
        if (backpressure == 0 && cycle - first_frames[dec_count] != int'(figures[0]))
          error($sformatf("dec beat %0d offered %0d cycles after its first-pass frame", dec_count,
                          cycle - first_frames[dec_count]));
        if (dec_row == 0) first_dec[dec_ms] = cycle;
      end
      dec_waiting <= dec_valid && !dec_ready;
      if (dec_valid && dec_ready) begin
        if (dec_data !== expected_beats.pop_front()) error($sformatf("dec beat %0d", dec_count));
        dec_count++;
        if (dec_row + 1 == rows_of(dec_ms)) begin dec_row = 0; dec_ms++; end
        else dec_row++;
      end
      if (rc_valid && rc_ready) begin
        rc_count++;
        if (rc_beat + 1 == beats_of(rc_ms)) begin rc_beat = 0; rc_ms++; end
        else rc_beat++;
      end
      if (ms_ready && dut.u_sequencer.phase != 2'd3) error("ms_ready outside phase 3");
    end
    if (!rst_core_n && (ms_ready || fc_ready || dec_valid || rc_valid)) error("handshake in reset");
  end

  // END OF RUN
  initial begin
    int watchdog;
    int full_first;
    int full_last;
    int full_count;

    watchdog = 0;
    wait (rst_core_n);
    if (reset_at > 0) wait (restarted == 1);
    while ((dec_ms < minislots || rc_ms < minislots) && watchdog < 100000) begin
      @(posedge clk_core);
      watchdog++;
    end
    repeat (20) @(posedge clk_core);
    if (dec_ms < minislots || rc_ms < minislots) error("the run did not finish");
    if (backpressure == 0 && holds != 0) error($sformatf("%0d frames held without back-pressure", holds));

    full_first = -1;
    full_last = -1;
    full_count = 0;
    for (int i = 0; i < dec_ms && backpressure == 0; i++) begin
      int pairs;
      int complete;
      int expected;

      pairs = (subcarriers[i] + 1) / 2;
      complete = last_ms_cycle[i] + 1;
      if (last_fc_cycle[i] + 4 * (pairs - 2 * (beats_of(i) - 1)) > complete)
        complete = last_fc_cycle[i] + 4 * (pairs - 2 * (beats_of(i) - 1));
      expected = complete + int'(figures[1]) - 1;
      if (i > 0 && first_end[i-1] + 4 > expected) expected = first_end[i-1] + 4;
      if (symbols[i] >= 2 && first_start[i] != expected)
        error($sformatf("minislot %0d starts at cycle %0d, expected %0d", i, first_start[i], expected));
      if (subcarriers[i] == 16 && symbols[i] == 16 && expected == last_ms_cycle[i] + int'(figures[1])
          && first_dec[i] - last_ms_cycle[i] != int'(figures[2]))
        error($sformatf("minislot %0d: latency_cycles %0d", i, first_dec[i] - last_ms_cycle[i]));
      if (subcarriers[i] == 16 && symbols[i] == 16) begin
        if (full_first < 0) full_first = i;
        full_last = i;
        full_count++;
      end
    end
    if (full_count >= 9 && full_count == minislots
        && (first_dec[full_last] - first_dec[full_first]) != int'(figures[3]) * (full_last - full_first))
      error("full-size minislots are not spaced by minislot_cycles");

    $display("%s: %0d minislots, %0d dec beats, %0d rc beats, %0d held frames, %0d errors",
             test, dec_ms, dec_count, rc_count, holds, errors);
    $display("fc beats taken in phases 0 to 3: %0d %0d %0d %0d", fc_phase_taken[0], fc_phase_taken[1],
             fc_phase_taken[2], fc_phase_taken[3]);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
