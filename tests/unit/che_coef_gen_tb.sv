// Unit testbench of che_coef_gen fed by che_reestimator, bit-exact against the model, with the loop budget measured.
`timescale 1ns/1ps

module che_coef_gen_tb;

  localparam int MAX_MINISLOTS   = 1024;
  localparam int MAX_SAMPLES     = 131072;
  localparam int MAX_SUBCARRIERS = 16384;
  localparam int MAX_ROWS        = 65536;
  localparam int BUDGET          = 50;
  localparam int WINDOW          = 17;              // cycles from a pilot coefficient taken to its estimate

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // VECTORS
  // minislot: {slot, copy, channel, m, N - 1, S - 1}; sample: {reliability, label, y}
  logic [21:0] minislots [MAX_MINISLOTS];
  logic [47:0] samples [MAX_SAMPLES];
  logic [31:0] c1s [MAX_SUBCARRIERS];
  logic [32:0] estimates [MAX_SUBCARRIERS];
  logic [31:0] c2s [MAX_SUBCARRIERS];
  logic [31:0] cfg [8];
  logic [31:0] counts [5];
  string       vector_dir;
  int          hold_percent;
  int          gap_percent;

  // MINISLOT LAYOUT
  int minislot_count;
  int ms_s [MAX_MINISLOTS];
  int ms_n [MAX_MINISLOTS];
  int ms_sample_base [MAX_MINISLOTS];
  int ms_sub_base [MAX_MINISLOTS];
  int ms_word_base [MAX_MINISLOTS];
  int ms_beat_base [MAX_MINISLOTS];
  int row_minislot [MAX_ROWS];
  int row_index [MAX_ROWS];
  int row_last_word [MAX_ROWS];
  int word_first_row [MAX_SUBCARRIERS];
  int word_minislot [MAX_SUBCARRIERS];
  int total_rows;
  int total_words;
  int total_beats;
  int total_subcarriers;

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
  logic [1:0][8:0] cfg_blend;
  logic [1:0][8:0] cfg_tap0;
  logic [1:0][8:0] cfg_tap1;
  logic [1:0][7:0] cfg_chan_en;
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
  logic            pilot_coef_valid;
  logic [31:0]     pilot_coef;
  logic            pilot_coef_ready;
  logic            refined_word_valid;
  logic [63:0]     refined_word;
  logic [3:0]      refined_word_slot;
  logic [2:0]      refined_word_pair;
  logic            rc_beat_valid;
  logic [127:0]    rc_beat;
  logic            minislot_done;
  logic            minislot_done_copy;

  che_reestimator u_reestimator (.*);
  che_coef_gen u_coef_gen (.*);

  // CHECKERS
  int cycle = 0;
  int failures = 0;
  int trigger_cycle [MAX_SUBCARRIERS];
  int estimate_next = 0;
  int word_next = 0;
  int beat_next = 0;
  int done_next = 0;
  int excluded_seen = 0;
  int pilot_kept_seen = 0;
  int latency_max = 0;
  int latency_min = 1000;
  int reserved_max = 0;
  int pilot_waits = 0;
  int estimate_cycles [$];               // estimates of the last WINDOW cycles
  int window_max = 0;

  task automatic fail(input string what);
    failures++;
    if (failures < 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int subcarrier_minislot(input int subcarrier);
    int k = 0;
    while (k + 1 < minislot_count && ms_sub_base[k+1] <= subcarrier) begin
      k++;
    end
    return k;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      excluded_seen   += int'(excluded_pulse);
      pilot_kept_seen += int'(pilot_kept_pulse);
      if (int'(u_coef_gen.reserved) > reserved_max) begin
        reserved_max = int'(u_coef_gen.reserved);
      end
      pilot_waits += int'(pilot_coef_valid && !pilot_coef_ready);

      if (estimate_valid) begin
        int k;
        int local_index;
        logic [12:0] fields;
        estimate_cycles.push_back(cycle);
        while (estimate_cycles[0] <= cycle - WINDOW) begin
          void'(estimate_cycles.pop_front());
        end
        if (estimate_cycles.size() > window_max) begin
          window_max = estimate_cycles.size();
        end
        k = subcarrier_minislot(estimate_next);
        local_index = estimate_next - ms_sub_base[k];
        fields = {minislots[k][16:14], minislots[k][17], minislots[k][21:18],
                  local_index == ms_s[k] - 1, 4'(local_index)};
        if (estimate_next >= total_subcarriers) begin
          fail("estimate beyond the last subcarrier");
        end else if (estimate_used != estimates[estimate_next][32]
                     || (estimate_used && estimate_h != estimates[estimate_next][31:0])
                     || {estimate_channel, estimate_copy, estimate_slot, estimate_last, estimate_subcarrier} != fields) begin
          fail($sformatf("estimate %0d: used %b h %h, expected used %b h %h", estimate_next,
                         estimate_used, estimate_h, estimates[estimate_next][32], estimates[estimate_next][31:0]));
        end
        estimate_next++;
      end

      if (refined_word_valid) begin
        int k;
        int pair;
        int trigger;
        logic [63:0] expected;
        k = word_minislot[word_next];
        pair = word_next - ms_word_base[k];
        expected[31:0]  = c2s[ms_sub_base[k] + 2 * pair];
        expected[63:32] = (2 * pair + 1 < ms_s[k]) ? c2s[ms_sub_base[k] + 2 * pair + 1] : 32'd0;
        if (word_next >= total_words) begin
          fail("refined word beyond the last pair");
        end else if (refined_word != expected || refined_word_slot != minislots[k][21:18]
                     || refined_word_pair != 3'(pair)) begin
          fail($sformatf("minislot %0d pair %0d: word %h slot %0d pair %0d, expected %h", k, pair,
                         refined_word, refined_word_slot, refined_word_pair, expected));
        end
        trigger = ms_sub_base[k] + ((2 * pair + 2 < ms_s[k]) ? 2 * pair + 2 : ms_s[k] - 1);
        if (cycle - trigger_cycle[trigger] > latency_max) begin
          latency_max = cycle - trigger_cycle[trigger];
        end
        if (cycle - trigger_cycle[trigger] < latency_min) begin
          latency_min = cycle - trigger_cycle[trigger];
        end
        word_next++;
      end

      if (rc_beat_valid) begin
        int k;
        int beat;
        logic [127:0] expected;
        k = 0;
        while (k + 1 < minislot_count && ms_beat_base[k+1] <= beat_next) begin
          k++;
        end
        beat = beat_next - ms_beat_base[k];
        for (int p = 0; p < 4; p++) begin
          expected[32*p +: 32] = (4 * beat + p < ms_s[k]) ? c2s[ms_sub_base[k] + 4 * beat + p] : 32'd0;
        end
        if (beat_next >= total_beats) begin
          fail("rc beat beyond the last one");
        end else if (rc_beat != expected) begin
          fail($sformatf("minislot %0d beat %0d: %h, expected %h", k, beat, rc_beat, expected));
        end
        beat_next++;
      end

      if (minislot_done) begin
        if (done_next >= minislot_count || minislot_done_copy != minislots[done_next][17]) begin
          fail($sformatf("minislot %0d done with copy %b", done_next, minislot_done_copy));
        end
        if (word_next != ms_word_base[done_next] + (ms_s[done_next] + 1) / 2) begin
          fail($sformatf("minislot %0d done before its last word", done_next));
        end
        done_next++;
      end
    end
  end

  // SCHEDULE
  // Rows move through a five-position token pipeline one frame of four cycles at a time, as in the
  // sequencer. Position 0 is the first-pass read and position 4 the re-estimate read. The first
  // pass keeps a budget of coefficient words that grows by one each frame to at most two, a row
  // costs one word for each pair whose first sample it holds, and a frame whose row is not covered
  // passes with a bubble. A c1 word reaches the generator queue of twelve words FORWARD cycles
  // after the first-pass read of the row that holds its pair's first sample, and the queue feeds
  // pilot_coef one coefficient at a time.
  localparam int GEN_QUEUE_WORDS = 12;

  int token [5];
  int next_row;
  int budget;
  int forward_delay;
  int hold_budget;                       // the budget also grows in held frames
  int alternate;
  int forward_cycle [$];
  int forward_word [$];
  int gen_queue [$];
  int gen_queue_peak;
  int gen_upper;
  int next_word;
  bit frame_held;
  int idle_frames;

  function automatic int row_cost(input int row);
    int k;
    int cost;
    k = row_minislot[row];
    cost = 0;
    for (int j = 0; j < ms_s[k]; j += 2) begin
      if ((j * ms_n[k]) / 4 == row_index[row]) begin
        cost++;
      end
    end
    return cost;
  endfunction

  task automatic drive_sample(input int phase);
    int row;
    int k;
    int index;
    sample_valid = 1'b0;
    sample_y     = $urandom;
    sample_label = 12'($urandom);
    if (frame_held || token[4] < 0) begin
      return;
    end
    row   = token[4];
    k     = row_minislot[row];
    index = 4 * row_index[row] + phase;
    if (index >= ms_s[k] * ms_n[k]) begin
      return;
    end
    sample_valid           = 1'b1;
    sample_y               = samples[ms_sample_base[k] + index][31:0];
    sample_label           = samples[ms_sample_base[k] + index][43:32];
    sample_reliability     = samples[ms_sample_base[k] + index][47:44];
    sample_order           = minislots[k][13:11];
    sample_subcarrier      = 4'(index / ms_n[k]);
    sample_last_symbol     = (index % ms_n[k]) == ms_n[k] - 1;
    sample_last_subcarrier = (index / ms_n[k]) == ms_s[k] - 1;
    sample_slot            = minislots[k][21:18];
    sample_copy            = minislots[k][17];
    sample_channel         = minislots[k][16:14];
    if (sample_last_symbol) begin
      trigger_cycle[ms_sub_base[k] + index / ms_n[k]] = cycle;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/unit/che_coef_gen/default";
    end
    if (!$value$plusargs("hold=%d", hold_percent)) begin
      hold_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("forward=%d", forward_delay)) begin
      forward_delay = 8;
    end
    if (!$value$plusargs("hold_budget=%d", hold_budget)) begin
      hold_budget = 1;
    end
    if (!$value$plusargs("alternate=%d", alternate)) begin
      alternate = 0;
    end
    $readmemh({vector_dir, "/minislots.hex"}, minislots);
    $readmemh({vector_dir, "/samples.hex"}, samples);
    $readmemh({vector_dir, "/c1.hex"}, c1s);
    $readmemh({vector_dir, "/estimates.hex"}, estimates);
    $readmemh({vector_dir, "/c2.hex"}, c2s);
    $readmemh({vector_dir, "/cfg.hex"}, cfg);
    $readmemh({vector_dir, "/counts.hex"}, counts);
    minislot_count = int'(counts[0]);
    if (minislot_count == 0 || minislot_count > MAX_MINISLOTS) begin
      $fatal(1, "BENCH FAIL no vectors in %s", vector_dir);
    end

    // layout of rows, words and beats
    total_rows = 0;
    total_words = 0;
    total_beats = 0;
    total_subcarriers = 0;
    for (int k = 0, base = 0; k < minislot_count; k++) begin
      int rows;
      ms_s[k]           = int'(minislots[k][3:0]) + 1;
      ms_n[k]           = int'(minislots[k][7:4]) + 1;
      ms_sample_base[k] = base;
      ms_sub_base[k]    = total_subcarriers;
      ms_word_base[k]   = total_words;
      ms_beat_base[k]   = total_beats;
      rows = (ms_s[k] * ms_n[k] + 3) / 4;
      for (int r = 0; r < rows; r++) begin
        int last_sample;
        last_sample = (4 * r + 3 < ms_s[k] * ms_n[k]) ? 4 * r + 3 : ms_s[k] * ms_n[k] - 1;
        row_minislot[total_rows + r]  = k;
        row_index[total_rows + r]     = r;
        row_last_word[total_rows + r] = total_words + (last_sample / ms_n[k]) / 2;
      end
      for (int w = 0; w < (ms_s[k] + 1) / 2; w++) begin
        word_minislot[total_words + w]  = k;
        word_first_row[total_words + w] = total_rows + (2 * w * ms_n[k]) / 4;
      end
      base              += ms_s[k] * ms_n[k];
      total_rows        += rows;
      total_words       += (ms_s[k] + 1) / 2;
      total_beats       += (ms_s[k] + 3) / 4;
      total_subcarriers += ms_s[k];
    end

    for (int c = 0; c < 2; c++) begin
      cfg_thresh[c]  = cfg[4*c][3:0];
      cfg_blend[c]   = cfg[4*c+1][8:0];
      cfg_tap0[c]    = cfg[4*c+2][8:0];
      cfg_tap1[c]    = cfg[4*c+2][24:16];
      cfg_chan_en[c] = cfg[4*c+3][7:0];
    end

    rst_n            = 1'b0;
    sample_valid     = 1'b0;
    pilot_coef_valid = 1'b0;
    pilot_coef       = '0;
    frame_held       = 1'b0;
    for (int p = 0; p < 5; p++) begin
      token[p] = -1;
    end
    drive_sample(0);
    repeat (5) @(posedge clk);
    #0.1 rst_n = 1'b1;

    next_row       = 0;
    budget         = 2;
    next_word      = 0;
    gen_upper      = 0;
    gen_queue_peak = 0;
    idle_frames    = 0;
    while (done_next < minislot_count && cycle < 200 * total_rows + 2000) begin
      // frame start
      if (cycle % 4 == 0) begin
        if (alternate > 0) begin
          // holds in every other frame for a while, then none, so rows pack at the first pass
          frame_held = ((cycle / 4) % (2 * alternate + 12) < 2 * alternate) && ((cycle / 4) % 2 == 1);
        end else begin
          frame_held = ($urandom % 100) < hold_percent;
        end
        if (!frame_held || hold_budget) begin
          budget = (budget < 2) ? budget + 1 : 2;
        end
        if (!frame_held) begin
          for (int p = 4; p > 0; p--) begin
            token[p] = token[p-1];
          end
          token[0] = -1;
          if (next_row < total_rows && idle_frames > 0) begin
            idle_frames--;
          end else if (next_row < total_rows && budget >= row_cost(next_row)) begin
            budget -= row_cost(next_row);
            token[0] = next_row;
            for (int w = next_word, offset = 0; w < total_words && word_first_row[w] == next_row; w++, offset++) begin
              forward_cycle.push_back(cycle + forward_delay + offset);
              forward_word.push_back(w);
              next_word = w + 1;
            end
            next_row++;
            if (next_row < total_rows && row_index[next_row] == 0 && ($urandom % 100) < gap_percent) begin
              idle_frames = 1 + $urandom % 6;
            end
          end
        end
      end
      drive_sample(cycle % 4);

      // words that lane 0 is done with
      while (forward_cycle.size() != 0 && forward_cycle[0] <= cycle) begin
        void'(forward_cycle.pop_front());
        gen_queue.push_back(forward_word.pop_front());
        if (gen_queue.size() > GEN_QUEUE_WORDS) begin
          fail($sformatf("generator queue holds %0d words", gen_queue.size()));
        end
        if (gen_queue.size() > gen_queue_peak) begin
          gen_queue_peak = gen_queue.size();
        end
      end
      pilot_coef_valid = gen_queue.size() != 0;
      if (pilot_coef_valid) begin
        int k;
        k = word_minislot[gen_queue[0]];
        pilot_coef = c1s[ms_sub_base[k] + 2 * (gen_queue[0] - ms_word_base[k]) + gen_upper];
      end else begin
        pilot_coef = $urandom;
      end

      @(negedge clk);
      if (pilot_coef_valid && pilot_coef_ready) begin
        int k;
        k = word_minislot[gen_queue[0]];
        if (gen_upper == 1 || 2 * (gen_queue[0] - ms_word_base[k]) + 1 >= ms_s[k]) begin
          void'(gen_queue.pop_front());
          gen_upper = 0;
        end else begin
          gen_upper = 1;
        end
      end
      @(posedge clk);
      #0.1;
      cycle++;
    end
    repeat (30) @(posedge clk);

    if (estimate_next != total_subcarriers) begin
      fail($sformatf("%0d estimates, expected %0d", estimate_next, total_subcarriers));
    end
    if (word_next != total_words || beat_next != total_beats || done_next != minislot_count) begin
      fail($sformatf("%0d words, %0d beats, %0d minislots done, expected %0d, %0d, %0d", word_next, beat_next,
                     done_next, total_words, total_beats, minislot_count));
    end
    if (excluded_seen != int'(counts[3]) || pilot_kept_seen != int'(counts[4])) begin
      fail($sformatf("%0d excluded, %0d pilot kept, expected %0d, %0d", excluded_seen, pilot_kept_seen,
                     counts[3], counts[4]));
    end
    if (latency_max > BUDGET) begin
      fail($sformatf("loop budget %0d cycles, above %0d", latency_max, BUDGET));
    end
    $display("che_coef_gen: %0d minislots, %0d subcarriers, %0d words, %0d beats in %0d cycles",
             minislot_count, total_subcarriers, word_next, beat_next, cycle);
    $display("che_coef_gen: budget %0d to %0d cycles (limit %0d), pilot queue peak %0d, generator queue peak %0d words, %0d pilot waits",
             latency_min, latency_max, BUDGET, reserved_max, gen_queue_peak, pilot_waits);
    $display("che_coef_gen: at most %0d estimates in %0d cycles, %0d failures", window_max, WINDOW, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d failures", failures);
    end
    $finish;
  end

endmodule
