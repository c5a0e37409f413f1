// Minislot and coefficient ingress, slot table, row pipeline and memory schedule of the three passes.
module che_sequencer #(
  parameter int DEC_DEPTH        = 6,
  parameter int RC_DEPTH         = 8,
  parameter int FIRST_TAG_WIDTH  = 14,
  parameter int SECOND_TAG_WIDTH = 7
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // MINISLOT STREAM
  input  logic                        ms_valid,
  output logic                        ms_ready,
  input  logic [127:0]                ms_data,
  input  logic [31:0]                 ms_desc,

  // FIRST-PASS COEFFICIENT STREAM
  input  logic                        fc_valid,
  output logic                        fc_ready,
  input  logic [127:0]                fc_data,

  // CONFIGURATION
  input  logic                        cfg_ready,
  input  logic                        cfg_current,
  output logic                        minislot_start,
  output logic                        minislot_end,

  // RECEIVED-SAMPLE MEMORY
  output logic [3:0]                  sample_bank_enable,
  output logic                        sample_write_enable,
  output logic [7:0]                  sample_address,
  output logic [127:0]                sample_write_data,
  output logic [2:0]                  sample_read_target,  // first pass, re-estimate, second pass
  input  logic [127:0]                first_row,
  input  logic [127:0]                reestimate_row,
  input  logic [127:0]                second_row,

  // DECISION MEMORY
  output logic                        decision_enable,
  output logic                        decision_write_enable,
  output logic [7:0]                  decision_address,
  output logic [63:0]                 decision_write_data,
  input  logic [63:0]                 decision_read_data,

  // COEFFICIENT MEMORY
  output logic                        coef_enable,
  output logic                        coef_write_enable,
  output logic [7:0]                  coef_address,
  output logic [63:0]                 coef_write_data,
  input  logic [63:0]                 coef_read_data,

  // FIRST-PASS LANE AND SLICER
  output logic                        first_valid,
  output logic [31:0]                 first_y,
  output logic [31:0]                 first_coef,
  output logic [FIRST_TAG_WIDTH-1:0]  first_tag,
  input  logic                        first_decision_valid,
  input  logic [39:0]                 first_decision,
  input  logic [FIRST_TAG_WIDTH-1:0]  first_decision_tag,

  // SECOND-PASS LANE AND SLICER
  output logic                        second_valid,
  output logic [31:0]                 second_y,
  output logic [31:0]                 second_coef,
  output logic [SECOND_TAG_WIDTH-1:0] second_tag,
  input  logic                        second_decision_valid,
  input  logic [39:0]                 second_decision,
  input  logic [SECOND_TAG_WIDTH-1:0] second_decision_tag,

  // RE-ESTIMATOR
  output logic                        reestimate_valid,
  output logic [31:0]                 reestimate_y,
  output logic [11:0]                 reestimate_label,
  output logic [3:0]                  reestimate_reliability,
  output logic [2:0]                  reestimate_order,
  output logic [3:0]                  reestimate_subcarrier,
  output logic                        reestimate_last_symbol,
  output logic                        reestimate_last_subcarrier,
  output logic [3:0]                  reestimate_slot,
  output logic                        reestimate_copy,
  output logic [2:0]                  reestimate_channel,

  // COEFFICIENT GENERATOR
  output logic                        pilot_coef_valid,
  output logic [31:0]                 pilot_coef,
  input  logic                        pilot_coef_ready,
  input  logic                        refined_word_valid,
  input  logic [63:0]                 refined_word,
  input  logic [3:0]                  refined_word_slot,
  input  logic [2:0]                  refined_word_pair,
  input  logic                        rc_beat_valid,

  // EGRESS
  output logic                        dec_beat_valid,
  output logic [159:0]                dec_beat,
  input  logic                        dec_pop,
  input  logic                        rc_pop
);

  localparam int DEC_COUNT_WIDTH = $clog2(DEC_DEPTH + 1);
  localparam int RC_COUNT_WIDTH  = $clog2(RC_DEPTH + 1);

  // The generator has no back-pressure. Its words follow the c1 words that the first pass takes,
  // at most one a frame on average, and are written one a frame.
  localparam int REFINED_DEPTH   = 4;
  localparam int REFINED_INDEX   = $clog2(REFINED_DEPTH);
  localparam int REFINED_WIDTH   = $clog2(REFINED_DEPTH + 1);
  localparam int PILOT_DEPTH     = 12;

  // FRAME PHASE
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // SLOT TABLE
  logic [15:0][3:0] table_subcarriers;     // S - 1
  logic [15:0][3:0] table_symbols;         // N - 1
  logic [15:0][5:0] table_rows;            // R - 1
  logic [15:0][1:0] table_tail;            // last sample of the last row
  logic [15:0][2:0] table_order;
  logic [15:0][2:0] table_channel;
  logic [15:0]      table_copy;
  logic             table_write;
  logic [3:0]       table_write_slot;
  logic [3:0]       table_write_subcarriers;
  logic [3:0]       table_write_symbols;
  logic [5:0]       table_write_rows;
  logic [1:0]       table_write_tail;
  logic [2:0]       table_write_order;
  logic [2:0]       table_write_channel;
  logic             copy_write;
  logic [3:0]       copy_slot;
  logic             table_clk;

  che_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (!rst_n || table_write || copy_write),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (table_write) begin
      table_subcarriers[table_write_slot] <= table_write_subcarriers;
      table_symbols[table_write_slot]     <= table_write_symbols;
      table_rows[table_write_slot]        <= table_write_rows;
      table_tail[table_write_slot]        <= table_write_tail;
      table_order[table_write_slot]       <= table_write_order;
      table_channel[table_write_slot]     <= table_write_channel;
    end

    if (copy_write) begin
      table_copy[copy_slot] <= cfg_current;
    end
  end

  // MINISLOT INGRESS
  // A beat is taken in phase 3 and written in phase 0. Its descriptor fields and row count go into
  // the table in phase 0, so the minislot counts as complete from phase 1 on. The beat and its
  // position are captured whenever ms_ready is high, and ms_valid only sets beat_pending and the
  // memory enables, because its input budget leaves no time for a wide load enable.
  logic        ms_accept;
  logic [4:0]  ms_count;                   // minislots whose beats are all in
  logic        ms_active;                  // beats of minislot ms_count are arriving
  logic [5:0]  ms_row;
  logic [5:0]  ms_rows_minus1;
  logic [4:0]  free_count;                 // minislots whose second pass has read its last row
  logic [4:0]  in_flight;
  logic        beat_pending;
  logic        beat_first;
  logic [5:0]  beat_row;
  logic [15:0] beat_desc;
  logic [7:0]  beat_samples_minus1;
  logic [5:0]  beat_rows_minus1;
  logic        beat_last;

  assign ms_accept = ms_valid && ms_ready;
  assign in_flight = ms_count - free_count;

  assign beat_samples_minus1 = ({4'd0, beat_desc[11:8]} * {4'd0, beat_desc[15:12]})
                             + {4'd0, beat_desc[11:8]} + {4'd0, beat_desc[15:12]};
  assign beat_rows_minus1    = beat_first ? beat_samples_minus1[7:2] : ms_rows_minus1;
  assign beat_last           = (beat_row == beat_rows_minus1);

  assign table_write             = beat_pending && beat_first;
  assign table_write_slot        = ms_count[3:0];
  assign table_write_subcarriers = beat_desc[11:8];
  assign table_write_symbols     = beat_desc[15:12];
  assign table_write_rows        = beat_samples_minus1[7:2];
  assign table_write_tail        = beat_samples_minus1[1:0];
  assign table_write_channel     = beat_desc[2:0];

  always_comb begin
    case (beat_desc[6:4])
      3'd0:    table_write_order = 3'd1;
      3'd7:    table_write_order = 3'd6;
      default: table_write_order = beat_desc[6:4];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ms_ready     <= 1'b0;
      ms_count     <= '0;
      ms_active    <= 1'b0;
      ms_row       <= '0;
      beat_pending <= 1'b0;
    end else begin
      ms_ready <= (phase == 2'd2) && cfg_ready && (ms_active || (in_flight != 5'd16));

      if (ms_accept) begin
        beat_pending <= 1'b1;
      end else if (beat_pending) begin
        beat_pending <= 1'b0;
        if (beat_last) begin
          ms_count  <= ms_count + 5'd1;
          ms_active <= 1'b0;
          ms_row    <= '0;
        end else begin
          ms_active <= 1'b1;
          ms_row    <= beat_row + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ms_ready) begin
      beat_first <= !ms_active;
      beat_row   <= ms_active ? ms_row : 6'd0;
      if (!ms_active) begin
        beat_desc <= ms_desc[15:0];
      end
    end

    if (table_write) begin
      ms_rows_minus1 <= beat_samples_minus1[7:2];
    end
  end

  // FIRST-PASS COEFFICIENT INGRESS
  // An fc beat taken in frame g is written as two words in phase 0 of frames g + 1 and g + 2, one
  // word if the beat holds only one pair. Each word moves to the write register at the end of
  // phase 3, straight from the port when the beat arrives in that cycle.
  // fc_data is captured in every cycle in which fc_ready is high, and fc_valid only reaches
  // fc_taken, fc_ready and the two coefficient enables, because its input budget leaves no time
  // for a wide load enable. The counters take a beat in the cycle after fc_taken, and the
  // *_current values below already count it.
  logic         fc_accept;
  logic         fc_taken;                  // a beat was taken in the last cycle
  logic         fc_dispatched;             // taken in phase 3, its first word already sent
  logic [127:0] fc_beat;
  logic [1:0]   fc_words;                  // words of fc_beat still to be written
  logic         fc_upper;
  logic [4:0]   fc_minislot;               // minislot whose words are being written
  logic [2:0]   fc_pair;
  logic [7:0]   fc_written;                // words written, in stream order
  logic [3:0]   fc_subcarriers_minus1;
  logic [2:0]   fc_pairs_minus1;
  logic         fc_last_pair;
  logic [1:0]   fc_words_current;
  logic         fc_upper_current;
  logic [2:0]   fc_pair_current;
  logic [4:0]   fc_minislot_current;
  logic [7:0]   fc_written_current;
  logic         fc_write_now;              // a word of fc_beat goes to the write register
  logic         fc_port_word;              // a beat taken now sends its first word
  logic         fc_word_write;
  logic [63:0]  fc_word;
  logic [1:0]   fc_words_next;
  logic [4:0]   fc_minislot_next;
  logic [4:0]   fc_lead;                   // minislots that ms is ahead of fc
  logic [4:0]   fc_lead_after_last;        // the same once the present minislot is done
  logic         fc_open;
  logic         fc_open_after_last;

  assign fc_accept             = fc_valid && fc_ready;
  assign fc_dispatched         = fc_taken && (phase == 2'd0);
  assign fc_subcarriers_minus1 = table_subcarriers[fc_minislot[3:0]];
  assign fc_pairs_minus1       = fc_subcarriers_minus1[3:1];
  assign fc_last_pair          = (fc_pair == fc_pairs_minus1);

  always_comb begin
    fc_words_current    = fc_words;
    fc_upper_current    = fc_upper;
    fc_pair_current     = fc_pair;
    fc_minislot_current = fc_minislot;
    fc_written_current  = fc_written;
    if (fc_taken) begin
      fc_words_current = fc_last_pair ? 2'd1 : 2'd2;
      fc_upper_current = 1'b0;
    end
    if (fc_dispatched) begin
      fc_words_current    = fc_last_pair ? 2'd0 : 2'd1;
      fc_upper_current    = 1'b1;
      fc_pair_current     = fc_last_pair ? 3'd0 : fc_pair + 3'd1;
      fc_minislot_current = fc_last_pair ? fc_minislot + 5'd1 : fc_minislot;
      fc_written_current  = fc_written + 8'd1;
    end
  end

  // Words are sent only in phase 3, where the counters are never behind, so fc_pair and
  // fc_last_pair serve there.
  assign fc_write_now  = (phase == 2'd3) && (fc_words_current != 2'd0);
  assign fc_port_word  = (phase == 2'd3) && fc_ready;
  assign fc_word_write = fc_write_now || (fc_port_word && fc_valid);
  assign fc_word       = fc_ready ? fc_data[63:0] : (fc_upper_current ? fc_beat[127:64] : fc_beat[63:0]);

  always_comb begin
    fc_words_next    = fc_words_current;
    fc_minislot_next = fc_minislot_current;
    if (fc_write_now) begin
      if (fc_last_pair) begin
        fc_words_next    = 2'd0;
        fc_minislot_next = fc_minislot + 5'd1;
      end else begin
        fc_words_next = fc_words_current - 2'd1;
      end
    end
  end

  // The minislot counters only move forward, so their present values are safe here. All 16
  // slots can hold complete minislots that still wait for fc, so a lead of 16 is allowed. A beat
  // of one pair taken in phase 3 leaves the register empty, so fc_ready can stay high.
  assign fc_lead            = ms_count - fc_minislot_next;
  assign fc_lead_after_last = ms_count - (fc_minislot + 5'd1);
  assign fc_open            = cfg_ready && (fc_words_next == 2'd0)
                           && ((fc_lead != 5'd0 && fc_lead <= 5'd16) || (fc_lead == 5'd0 && ms_active));
  assign fc_open_after_last = cfg_ready && (phase == 2'd3) && fc_last_pair
                           && ((fc_lead_after_last != 5'd0 && fc_lead_after_last <= 5'd16)
                               || (fc_lead_after_last == 5'd0 && ms_active));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_ready    <= 1'b0;
      fc_taken    <= 1'b0;
      fc_words    <= '0;
      fc_upper    <= 1'b0;
      fc_minislot <= '0;
      fc_pair     <= '0;
      fc_written  <= '0;
    end else begin
      fc_ready    <= fc_accept ? fc_open_after_last : fc_open;
      fc_taken    <= fc_accept;
      fc_words    <= fc_words_next;
      fc_minislot <= fc_minislot_next;
      fc_upper    <= fc_write_now || fc_upper_current;
      fc_pair     <= fc_write_now ? (fc_last_pair ? 3'd0 : fc_pair + 3'd1) : fc_pair_current;
      fc_written  <= fc_written_current + 8'(fc_write_now);
    end
  end

  always_ff @(posedge clk) begin
    if (fc_ready) begin
      fc_beat <= fc_data;
    end
  end

  // TOKEN PIPELINE
  // Position 0 is the first-pass read, 4 the re-estimate read and 32 the second-pass read. Each
  // position holds a valid bit; the slot and row of each pass are counted in its row stream.
  logic [32:0] token;
  logic        frame_held;
  logic        hold;
  logic        claim;
  logic        frame_shift;
  logic        first_issue;

  assign frame_shift = (phase == 2'd3) && !frame_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token      <= '0;
      frame_held <= 1'b0;
    end else begin
      if (phase == 2'd0) begin
        frame_held <= hold;
      end
      if (frame_shift) begin
        token <= {token[31:0], first_issue};
      end
    end
  end

  // ROW STREAMS
  logic [4:0] first_next_minislot;
  logic [5:0] first_next_row;
  logic [1:0] first_next_words;
  logic [1:0] first_next_beats;
  logic [4:0] first_minislot;
  logic [5:0] first_row_index;
  logic       first_first;
  logic       first_last;
  logic [4:0] first_subcarrier;
  logic [3:0] first_symbol;
  logic [3:0] first_subcarriers_minus1;
  logic [3:0] first_symbols_minus1;
  logic [1:0] first_tail;
  logic [2:0] first_order;
  logic [2:0] first_channel;
  logic       first_copy;
  logic [2:0] first_pair;
  logic       first_two_pairs;
  logic       first_reuse;
  logic [1:0] first_words;
  logic [1:0] first_beats;

  che_row_stream u_first_stream (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .capture_desc               (phase == 2'd1),
    .capture_plan               (phase == 2'd2),
    .advance                    (frame_shift && first_issue),
    .desc_subcarriers_minus1    (table_subcarriers[first_next_minislot[3:0]]),
    .desc_symbols_minus1        (table_symbols[first_next_minislot[3:0]]),
    .desc_rows_minus1           (table_rows[first_next_minislot[3:0]]),
    .desc_tail                  (table_tail[first_next_minislot[3:0]]),
    .desc_order                 (table_order[first_next_minislot[3:0]]),
    .desc_channel               (table_channel[first_next_minislot[3:0]]),
    .desc_copy                  (table_copy[first_next_minislot[3:0]]),
    .next_minislot              (first_next_minislot),
    .next_row                   (first_next_row),
    .next_words                 (first_next_words),
    .next_beats                 (first_next_beats),
    .current_minislot           (first_minislot),
    .current_row                (first_row_index),
    .current_first              (first_first),
    .current_last               (first_last),
    .current_subcarrier         (first_subcarrier),
    .current_symbol             (first_symbol),
    .current_subcarriers_minus1 (first_subcarriers_minus1),
    .current_symbols_minus1     (first_symbols_minus1),
    .current_tail               (first_tail),
    .current_order              (first_order),
    .current_channel            (first_channel),
    .current_copy               (first_copy),
    .current_first_pair         (first_pair),
    .current_two_pairs          (first_two_pairs),
    .current_reuse              (first_reuse),
    .current_words              (first_words),
    .current_beats              (first_beats)
  );

  logic [4:0] reestimate_next_minislot;
  logic [5:0] reestimate_next_row;
  logic [1:0] reestimate_next_words;
  logic [1:0] reestimate_next_beats;
  logic [4:0] reestimate_minislot;
  logic [5:0] reestimate_row_index;
  logic       reestimate_first;
  logic       reestimate_last;
  logic [4:0] reestimate_subcarrier_start;
  logic [3:0] reestimate_symbol_start;
  logic [3:0] reestimate_subcarriers_minus1;
  logic [3:0] reestimate_symbols_minus1;
  logic [1:0] reestimate_tail;
  logic [2:0] reestimate_order_row;
  logic [2:0] reestimate_channel_row;
  logic       reestimate_copy_row;
  logic [2:0] reestimate_pair;
  logic       reestimate_two_pairs;
  logic       reestimate_reuse;
  logic [1:0] reestimate_words;
  logic [1:0] reestimate_beats;

  che_row_stream u_reestimate_stream (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .capture_desc               (phase == 2'd1),
    .capture_plan               (phase == 2'd2),
    .advance                    (frame_shift && token[3]),
    .desc_subcarriers_minus1    (table_subcarriers[reestimate_next_minislot[3:0]]),
    .desc_symbols_minus1        (table_symbols[reestimate_next_minislot[3:0]]),
    .desc_rows_minus1           (table_rows[reestimate_next_minislot[3:0]]),
    .desc_tail                  (table_tail[reestimate_next_minislot[3:0]]),
    .desc_order                 (table_order[reestimate_next_minislot[3:0]]),
    .desc_channel               (table_channel[reestimate_next_minislot[3:0]]),
    .desc_copy                  (table_copy[reestimate_next_minislot[3:0]]),
    .next_minislot              (reestimate_next_minislot),
    .next_row                   (reestimate_next_row),
    .next_words                 (reestimate_next_words),
    .next_beats                 (reestimate_next_beats),
    .current_minislot           (reestimate_minislot),
    .current_row                (reestimate_row_index),
    .current_first              (reestimate_first),
    .current_last               (reestimate_last),
    .current_subcarrier         (reestimate_subcarrier_start),
    .current_symbol             (reestimate_symbol_start),
    .current_subcarriers_minus1 (reestimate_subcarriers_minus1),
    .current_symbols_minus1     (reestimate_symbols_minus1),
    .current_tail               (reestimate_tail),
    .current_order              (reestimate_order_row),
    .current_channel            (reestimate_channel_row),
    .current_copy               (reestimate_copy_row),
    .current_first_pair         (reestimate_pair),
    .current_two_pairs          (reestimate_two_pairs),
    .current_reuse              (reestimate_reuse),
    .current_words              (reestimate_words),
    .current_beats              (reestimate_beats)
  );

  logic [4:0] second_next_minislot;
  logic [5:0] second_next_row;
  logic [1:0] second_next_words;
  logic [1:0] second_next_beats;
  logic [4:0] second_minislot;
  logic [5:0] second_row_index;
  logic       second_first;
  logic       second_last;
  logic [4:0] second_subcarrier;
  logic [3:0] second_symbol;
  logic [3:0] second_subcarriers_minus1;
  logic [3:0] second_symbols_minus1;
  logic [1:0] second_tail;
  logic [2:0] second_order;
  logic [2:0] second_channel;
  logic       second_copy;
  logic [2:0] second_pair;
  logic       second_two_pairs;
  logic       second_reuse;
  logic [1:0] second_words;
  logic [1:0] second_beats;

  che_row_stream u_second_stream (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .capture_desc               (phase == 2'd1),
    .capture_plan               (phase == 2'd2),
    .advance                    (frame_shift && token[31]),
    .desc_subcarriers_minus1    (table_subcarriers[second_next_minislot[3:0]]),
    .desc_symbols_minus1        (table_symbols[second_next_minislot[3:0]]),
    .desc_rows_minus1           (table_rows[second_next_minislot[3:0]]),
    .desc_tail                  (table_tail[second_next_minislot[3:0]]),
    .desc_order                 (table_order[second_next_minislot[3:0]]),
    .desc_channel               (table_channel[second_next_minislot[3:0]]),
    .desc_copy                  (table_copy[second_next_minislot[3:0]]),
    .next_minislot              (second_next_minislot),
    .next_row                   (second_next_row),
    .next_words                 (second_next_words),
    .next_beats                 (second_next_beats),
    .current_minislot           (second_minislot),
    .current_row                (second_row_index),
    .current_first              (second_first),
    .current_last               (second_last),
    .current_subcarrier         (second_subcarrier),
    .current_symbol             (second_symbol),
    .current_subcarriers_minus1 (second_subcarriers_minus1),
    .current_symbols_minus1     (second_symbols_minus1),
    .current_tail               (second_tail),
    .current_order              (second_order),
    .current_channel            (second_channel),
    .current_copy               (second_copy),
    .current_first_pair         (second_pair),
    .current_two_pairs          (second_two_pairs),
    .current_reuse              (second_reuse),
    .current_words              (second_words),
    .current_beats              (second_beats)
  );

  // HOLD AND CLAIMS
  // The pipeline is held only for output back-pressure: in phase 0 of a frame, for a first-pass
  // row whose rc beats find too few free rc buffer entries, or for a second-pass row that finds no
  // free dec buffer entry. The rows of a frame that goes ahead reserve those entries at once.
  logic [DEC_COUNT_WIDTH-1:0] dec_reserved;
  logic [RC_COUNT_WIDTH-1:0]  rc_reserved;
  logic [RC_COUNT_WIDTH-1:0]  rc_free;
  logic                       rc_short;
  logic                       dec_short;

  assign rc_free   = RC_COUNT_WIDTH'(RC_DEPTH) - rc_reserved;
  assign rc_short  = token[0] && (RC_COUNT_WIDTH'(first_beats) > rc_free);
  assign dec_short = token[32] && (dec_reserved == DEC_COUNT_WIDTH'(DEC_DEPTH));
  assign hold      = rc_short || dec_short;
  assign claim     = (phase == 2'd0) && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_reserved <= '0;
      rc_reserved  <= '0;
    end else begin
      dec_reserved <= dec_reserved + DEC_COUNT_WIDTH'(claim && token[32]) - DEC_COUNT_WIDTH'(dec_pop);
      rc_reserved  <= rc_reserved + ((claim && token[0]) ? RC_COUNT_WIDTH'(first_beats) : '0)
                    - RC_COUNT_WIDTH'(rc_pop);
    end
  end

  // FIRST-PASS ISSUE
  // The next minislot enters at the first frame boundary after the frame in which its last ms row
  // and its last fc word were written. Each row costs one c1 word for every pair of subcarriers
  // that starts in it. The budget of words gains one at every frame boundary that shifts the
  // pipeline, holds at most two and starts at two, and a row that it does not cover leaves its
  // frame empty.
  logic [1:0] budget;
  logic [1:0] budget_grown;
  logic       first_start_ready;

  assign budget_grown      = (budget == 2'd2) ? 2'd2 : budget + 2'd1;
  assign first_start_ready = (first_next_minislot != ms_count) && (first_next_minislot != fc_minislot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_issue <= 1'b0;
      budget      <= 2'd2;
    end else begin
      if (phase == 2'd2) begin
        first_issue <= ((first_next_row != 6'd0) || first_start_ready) && (first_next_words <= budget_grown);
      end
      if (frame_shift) begin
        budget <= budget_grown - (first_issue ? first_next_words : 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      minislot_start <= 1'b0;
      copy_write     <= 1'b0;
    end else begin
      minislot_start <= claim && token[0] && first_first;
      copy_write     <= claim && token[0] && first_first;
    end
  end

  always_ff @(posedge clk) begin
    if (claim && token[0]) begin
      copy_slot <= first_minislot[3:0];
    end
  end

  // RECEIVED-SAMPLE MEMORY ACCESS
  // Phase 0 writes the beat taken in phase 3; phases 1, 2 and 3 read for the first pass, the
  // re-estimate and the second pass. The registers below drive the macro pins for that cycle.
  logic       first_read;
  logic       reestimate_read;
  logic       second_read;
  logic [1:0] ms_bank;

  assign first_read      = claim && token[0];
  assign reestimate_read = (phase == 2'd1) && !frame_held && token[4];
  assign second_read     = (phase == 2'd2) && !frame_held && token[32];
  assign ms_bank         = ms_active ? ms_row[1:0] : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_bank_enable  <= '0;
      sample_write_enable <= 1'b0;
      sample_read_target  <= '0;
    end else begin
      sample_bank_enable  <= '0;
      sample_write_enable <= 1'b0;
      sample_read_target  <= '0;
      if (first_read) begin
        sample_bank_enable[first_row_index[1:0]] <= 1'b1;
        sample_read_target                       <= 3'b001;
      end
      if (reestimate_read) begin
        sample_bank_enable[reestimate_row_index[1:0]] <= 1'b1;
        sample_read_target                            <= 3'b010;
      end
      if (second_read) begin
        sample_bank_enable[second_row_index[1:0]] <= 1'b1;
        sample_read_target                        <= 3'b100;
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (ms_accept && ms_bank == 2'(bank)) begin
          sample_bank_enable[bank] <= 1'b1;
        end
      end
      if (ms_accept) begin
        sample_write_enable <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_read) begin
      sample_address <= {first_minislot[3:0], first_row_index[5:2]};
    end
    if (reestimate_read) begin
      sample_address <= {reestimate_minislot[3:0], reestimate_row_index[5:2]};
    end
    if (second_read) begin
      sample_address <= {second_minislot[3:0], second_row_index[5:2]};
    end
    if (ms_ready) begin
      sample_address    <= {ms_count[3:0], ms_active ? ms_row[5:2] : 4'd0};
      sample_write_data <= ms_data;
    end
  end

  // The second pass has read the minislot's last row, so its slot can take a new minislot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= '0;
    end else if (frame_shift && token[32] && second_last) begin
      free_count <= free_count + 5'd1;
    end
  end

  // COEFFICIENT MEMORY
  // Each user has one access a frame: phase 0 fc write, phase 1 first-pass read, phase 2 generator
  // write, phase 3 second-pass read. A read lands in the next phase, at the edge where the row that
  // needs the word loads its coefficient set, so the set can take the word straight from the macro.
  // The first-pass and second-pass reads keep at most two words ahead of their lanes.
  logic [3:0]               first_fetch_slot;
  logic [2:0]               first_fetch_pair;
  logic [7:0]               first_fetched;
  logic [3:0]               first_fetch_subcarriers_minus1;
  logic [2:0]               first_fetch_pairs_minus1;
  logic                     first_fetch;
  logic                     first_in_flight;  // read in phase 1 of this frame
  logic                     first_arrive;     // the read lands at the end of this cycle (phase 2)
  logic                     first_loading;    // the row of this frame takes its words (phase 2)
  logic [1:0]               first_take;
  logic [1:0]               first_count;      // words waiting for lane 0
  logic [1:0]               first_pops;       // words that this frame's first-pass row takes

  logic [3:0]               second_fetch_slot;
  logic [2:0]               second_fetch_pair;
  logic [7:0]               second_fetched;
  logic [3:0]               second_fetch_subcarriers_minus1;
  logic [2:0]               second_fetch_pairs_minus1;
  logic                     second_fetch;
  logic                     second_in_flight; // read in phase 3 of this frame
  logic                     second_arrive;    // the read lands at the end of this cycle (phase 0)
  logic                     second_loading;   // the row read last frame takes its words (phase 0)
  logic [1:0]               second_take;
  logic [1:0]               second_count;     // words waiting for lane 1
  logic [1:0]               second_pops;      // words that the row read in this frame takes

  logic [REFINED_WIDTH-1:0] refined_count;
  logic [7:0]               refined_written;
  logic                     refined_write;
  logic [3:0]               refined_head_slot;
  logic [2:0]               refined_head_pair;
  logic [63:0]              refined_head_word;

  logic                     second_read_valid;     // row read in the frame that just ended
  logic [1:0]               second_read_words;

  assign first_fetch_subcarriers_minus1  = table_subcarriers[first_fetch_slot];
  assign second_fetch_subcarriers_minus1 = table_subcarriers[second_fetch_slot];
  assign first_fetch_pairs_minus1        = first_fetch_subcarriers_minus1[3:1];
  assign second_fetch_pairs_minus1       = second_fetch_subcarriers_minus1[3:1];

  assign first_pops    = (claim && token[0]) ? first_words : 2'd0;
  assign second_pops   = (!frame_held && token[32]) ? second_words : 2'd0;
  assign first_fetch   = (phase == 2'd0) && (first_fetched != fc_written_current)
                      && ({1'b0, first_count} < {1'b0, first_pops} + 3'd2);
  assign refined_write = (phase == 2'd1) && (refined_count != '0);
  assign second_fetch  = (phase == 2'd2) && (second_fetched != refined_written)
                      && ({1'b0, second_count} < {1'b0, second_pops} + 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_enable       <= 1'b0;
      coef_write_enable <= 1'b0;
      first_in_flight   <= 1'b0;
      second_in_flight  <= 1'b0;
      first_arrive      <= 1'b0;
      second_arrive     <= 1'b0;
      first_loading     <= 1'b0;
      second_loading    <= 1'b0;
    end else begin
      coef_enable       <= fc_word_write || first_fetch || refined_write || second_fetch;
      coef_write_enable <= fc_word_write || refined_write;
      if (phase == 2'd0) begin
        first_in_flight <= first_fetch;
      end
      if (phase == 2'd2) begin
        second_in_flight <= second_fetch;
      end
      first_arrive   <= (phase == 2'd1) && first_in_flight;
      second_arrive  <= (phase == 2'd3) && second_in_flight;
      first_loading  <= (phase == 2'd1) && !frame_held && token[0];
      second_loading <= (phase == 2'd3) && !frame_held && token[32];
    end
  end

  // The queue selects are registered a cycle ahead, because the load phase fans out to every bit.
  always_ff @(posedge clk) begin
    first_take  <= ((phase == 2'd1) && !frame_held && token[0]) ? first_words : 2'd0;
    second_take <= ((phase == 2'd3) && !frame_held && token[32]) ? second_words : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (fc_write_now || fc_port_word) begin
      coef_address    <= {fc_minislot[3:0], 1'b0, fc_pair};
      coef_write_data <= fc_word;
    end
    if (first_fetch) begin
      coef_address <= {first_fetch_slot, 1'b0, first_fetch_pair};
    end
    if (refined_write) begin
      coef_address    <= {refined_head_slot, 1'b1, refined_head_pair};
      coef_write_data <= refined_head_word;
    end
    if (second_fetch) begin
      coef_address <= {second_fetch_slot, 1'b1, second_fetch_pair};
    end
  end

  // FETCH POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_fetch_slot  <= '0;
      first_fetch_pair  <= '0;
      first_fetched     <= '0;
      second_fetch_slot <= '0;
      second_fetch_pair <= '0;
      second_fetched    <= '0;
      refined_written   <= '0;
    end else begin
      if (first_fetch) begin
        first_fetched <= first_fetched + 8'd1;
        if (first_fetch_pair == first_fetch_pairs_minus1) begin
          first_fetch_slot <= first_fetch_slot + 4'd1;
          first_fetch_pair <= '0;
        end else begin
          first_fetch_pair <= first_fetch_pair + 3'd1;
        end
      end

      if (second_fetch) begin
        second_fetched <= second_fetched + 8'd1;
        if (second_fetch_pair == second_fetch_pairs_minus1) begin
          second_fetch_slot <= second_fetch_slot + 4'd1;
          second_fetch_pair <= '0;
        end else begin
          second_fetch_pair <= second_fetch_pair + 3'd1;
        end
      end

      if (refined_write) begin
        refined_written <= refined_written + 8'd1;
      end
    end
  end

  // FIRST-PASS QUEUE
  // Words for lane 0 in stream order, followed by the word landing in this cycle. A row takes its
  // words into the coefficient set A, B at the end of phase 2, just before its first sample. A row
  // that starts inside a pair keeps the previous row's last word as A.
  logic [1:0][63:0] first_queue;
  logic [2:0][63:0] first_word_order;
  logic             first_land;
  logic             first_set_load;
  logic [63:0]      first_set_a;
  logic [63:0]      first_set_b;
  logic [2:0]       first_set_pair;
  logic             first_queue_clk;

  assign first_land     = first_arrive;
  assign first_set_load = first_loading;

  always_comb begin
    first_word_order[0] = (first_count != 2'd0) ? first_queue[0] : coef_read_data;
    first_word_order[1] = (first_count == 2'd2) ? first_queue[1] : coef_read_data;
    first_word_order[2] = coef_read_data;
  end

  che_clock_gate u_first_queue_gate (
    .clk       (clk),
    .enable    (!rst_n || first_land || first_set_load),
    .scan_en   (scan_en),
    .gated_clk (first_queue_clk)
  );

  always_ff @(posedge first_queue_clk) begin
    if (first_land || first_set_load) begin
      first_queue[0] <= first_word_order[first_take];
      first_queue[1] <= first_word_order[(first_take == 2'd2) ? 2'd2 : first_take + 2'd1];
    end

    if (first_set_load) begin
      first_set_a    <= first_reuse ? first_set_b : first_word_order[0];
      first_set_pair <= first_pair;
      if (first_two_pairs) begin
        first_set_b <= first_reuse ? first_word_order[0] : first_word_order[1];
      end else if (!first_reuse) begin
        first_set_b <= first_word_order[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_count <= '0;
    end else begin
      first_count <= first_count + 2'(first_land) - first_take;
    end
  end

  // PILOT QUEUE
  // Each c1 word goes to the generator's pilot estimates as soon as lane 0 takes it into its
  // coefficient set, and leaves here one coefficient at a time.
  logic [PILOT_DEPTH-1:0][63:0] pilot_queue;
  logic [PILOT_DEPTH-1:0]       pilot_queue_single;  // the word holds one coefficient (odd S, last pair)
  logic [3:0]                   pilot_queue_write;
  logic [3:0]                   pilot_queue_write_next;
  logic [3:0]                   pilot_queue_read;
  logic [3:0]                   pilot_count;
  logic                         pilot_upper;
  logic [1:0]                   pilot_push;
  logic [2:0]                   pilot_push_pair;     // pair of the first word pushed
  logic [63:0]                  pilot_head;
  logic                         pilot_pop;
  logic                         pilot_word_done;
  logic                         pilot_queue_clk;

  assign pilot_push             = first_set_load ? first_words : 2'd0;
  assign pilot_push_pair        = first_reuse ? first_pair + 3'd1 : first_pair;
  assign pilot_queue_write_next = (pilot_queue_write == 4'(PILOT_DEPTH - 1)) ? 4'd0 : pilot_queue_write + 4'd1;
  assign pilot_head             = pilot_queue[pilot_queue_read];
  assign pilot_coef_valid       = (pilot_count != 4'd0);
  assign pilot_coef             = pilot_upper ? pilot_head[63:32] : pilot_head[31:0];
  assign pilot_pop              = pilot_coef_valid && pilot_coef_ready;
  assign pilot_word_done        = pilot_pop && (pilot_upper || pilot_queue_single[pilot_queue_read]);

  che_clock_gate u_pilot_queue_gate (
    .clk       (clk),
    .enable    (!rst_n || (pilot_push != 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (pilot_queue_clk)
  );

  always_ff @(posedge pilot_queue_clk) begin
    if (pilot_push != 2'd0) begin
      pilot_queue[pilot_queue_write]        <= first_word_order[0];
      pilot_queue_single[pilot_queue_write] <= (pilot_push_pair == first_subcarriers_minus1[3:1])
                                            && !first_subcarriers_minus1[0];
    end
    if (pilot_push == 2'd2) begin
      pilot_queue[pilot_queue_write_next]        <= first_word_order[1];
      pilot_queue_single[pilot_queue_write_next] <= (first_pair + 3'd1 == first_subcarriers_minus1[3:1])
                                                 && !first_subcarriers_minus1[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_queue_write <= '0;
      pilot_queue_read  <= '0;
      pilot_count       <= '0;
      pilot_upper       <= 1'b0;
    end else begin
      if (pilot_push == 2'd1) begin
        pilot_queue_write <= pilot_queue_write_next;
      end else if (pilot_push == 2'd2) begin
        pilot_queue_write <= (pilot_queue_write_next == 4'(PILOT_DEPTH - 1)) ? 4'd0 : pilot_queue_write_next + 4'd1;
      end
      if (pilot_word_done) begin
        pilot_queue_read <= (pilot_queue_read == 4'(PILOT_DEPTH - 1)) ? 4'd0 : pilot_queue_read + 4'd1;
      end
      if (pilot_pop) begin
        pilot_upper <= !pilot_word_done;
      end
      pilot_count <= pilot_count + 4'(pilot_push) - 4'(pilot_word_done);
    end
  end

  // REFINED WORD QUEUE
  // Words from the generator wait here for phase 2.
  logic [REFINED_DEPTH-1:0][63:0] refined_queue;
  logic [REFINED_DEPTH-1:0][3:0]  refined_queue_slot;
  logic [REFINED_DEPTH-1:0][2:0]  refined_queue_pair;
  logic [REFINED_INDEX-1:0]       refined_queue_write;
  logic [REFINED_INDEX-1:0]       refined_queue_read;
  logic                           refined_queue_clk;

  assign refined_head_slot = refined_queue_slot[refined_queue_read];
  assign refined_head_pair = refined_queue_pair[refined_queue_read];
  assign refined_head_word = refined_queue[refined_queue_read];

  che_clock_gate u_refined_queue_gate (
    .clk       (clk),
    .enable    (!rst_n || refined_word_valid),
    .scan_en   (scan_en),
    .gated_clk (refined_queue_clk)
  );

  always_ff @(posedge refined_queue_clk) begin
    if (refined_word_valid) begin
      refined_queue[refined_queue_write]      <= refined_word;
      refined_queue_slot[refined_queue_write] <= refined_word_slot;
      refined_queue_pair[refined_queue_write] <= refined_word_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refined_queue_write <= '0;
      refined_queue_read  <= '0;
      refined_count       <= '0;
    end else begin
      if (refined_word_valid) begin
        refined_queue_write <= refined_queue_write + 1'b1;
      end
      if (refined_write) begin
        refined_queue_read <= refined_queue_read + 1'b1;
      end
      refined_count <= refined_count + REFINED_WIDTH'(refined_word_valid) - REFINED_WIDTH'(refined_write);
    end
  end

  // SECOND-PASS QUEUE
  // Refined words for lane 1, read only after the generator has written them. A row takes its
  // words at the end of phase 0 of the frame after its read, the edge where the word read in that
  // frame lands.
  logic [1:0][63:0] second_queue;
  logic [2:0][63:0] second_word_order;
  logic             second_land;
  logic             second_set_load;
  logic [63:0]      second_set_a;
  logic [63:0]      second_set_b;
  logic [2:0]       second_set_pair;
  logic             second_queue_clk;

  logic             second_read_reuse;
  logic             second_read_two_pairs;
  logic [2:0]       second_read_pair;
  logic [4:0]       second_read_subcarrier;
  logic [3:0]       second_read_symbol;
  logic [3:0]       second_read_symbols_minus1;
  logic [1:0]       second_read_tail;
  logic             second_read_last;
  logic [2:0]       second_read_order;

  assign second_land     = second_arrive;
  assign second_set_load = second_loading;

  always_comb begin
    second_word_order[0] = (second_count != 2'd0) ? second_queue[0] : coef_read_data;
    second_word_order[1] = (second_count == 2'd2) ? second_queue[1] : coef_read_data;
    second_word_order[2] = coef_read_data;
  end

  che_clock_gate u_second_queue_gate (
    .clk       (clk),
    .enable    (!rst_n || second_land || second_set_load),
    .scan_en   (scan_en),
    .gated_clk (second_queue_clk)
  );

  always_ff @(posedge second_queue_clk) begin
    if (second_land || second_set_load) begin
      second_queue[0] <= second_word_order[second_take];
      second_queue[1] <= second_word_order[(second_take == 2'd2) ? 2'd2 : second_take + 2'd1];
    end

    if (second_set_load) begin
      second_set_a    <= second_read_reuse ? second_set_b : second_word_order[0];
      second_set_pair <= second_read_pair;
      if (second_read_two_pairs) begin
        second_set_b <= second_read_reuse ? second_word_order[0] : second_word_order[1];
      end else if (!second_read_reuse) begin
        second_set_b <= second_word_order[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_count      <= '0;
      second_read_valid <= 1'b0;
    end else begin
      second_count <= second_count + 2'(second_land) - second_take;
      if (phase == 2'd3) begin
        second_read_valid <= !frame_held && token[32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      second_read_words          <= second_words;
      second_read_reuse          <= second_reuse;
      second_read_two_pairs      <= second_two_pairs;
      second_read_pair           <= second_pair;
      second_read_subcarrier     <= second_subcarrier;
      second_read_symbol         <= second_symbol;
      second_read_symbols_minus1 <= second_symbols_minus1;
      second_read_tail           <= second_tail;
      second_read_last           <= second_last;
      second_read_order          <= second_order;
    end
  end

  // FIRST-PASS SAMPLES
  // The row register holds from phase 3 to phase 2 of the next frame; lane 0 takes one sample a
  // cycle, with the coefficient of its subcarrier from the set.
  logic       first_window;
  logic [1:0] first_window_slot;
  logic [5:0] first_window_row;
  logic       first_window_last;
  logic [1:0] first_window_tail;
  logic [2:0] first_window_order;
  logic [3:0] first_window_symbols_minus1;
  logic [4:0] first_step_subcarrier;
  logic [3:0] first_step_symbol;
  logic [1:0] first_position;
  logic       first_present;
  logic [63:0] first_word;

  assign first_position = phase + 2'd1;
  assign first_present  = !first_window_last || (first_position <= first_window_tail);
  assign first_word     = (first_step_subcarrier[3:1] == first_set_pair) ? first_set_a : first_set_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_window <= 1'b0;
      first_valid  <= 1'b0;
    end else begin
      if (phase == 2'd2) begin
        first_window <= !frame_held && token[0];
      end
      first_valid <= first_window;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      first_window_slot           <= first_minislot[1:0];
      first_window_row            <= first_row_index;
      first_window_last           <= first_last;
      first_window_tail           <= first_tail;
      first_window_order          <= first_order;
      first_window_symbols_minus1 <= first_symbols_minus1;
      first_step_subcarrier       <= first_subcarrier;
      first_step_symbol           <= first_symbol;
    end else if (first_step_symbol == first_window_symbols_minus1) begin
      first_step_subcarrier <= first_step_subcarrier + 5'd1;
      first_step_symbol     <= '0;
    end else begin
      first_step_symbol <= first_step_symbol + 4'd1;
    end

    first_y    <= first_row[32*first_position +: 32];
    first_coef <= first_step_subcarrier[0] ? first_word[63:32] : first_word[31:0];
    first_tag  <= {first_window_slot, first_window_row, first_present, first_position, first_window_order};
  end

  // DECISION MEMORY
  // Lane 0's decisions of a row are gathered in the write register and written in phase 1. The
  // re-estimate reads the row back in phase 2, at least four frames later.
  logic [1:0]  first_decision_position;
  logic        first_decision_complete;
  logic [63:0] reestimate_decisions;

  assign first_decision_position = first_decision_tag[4:3];
  assign first_decision_complete = first_decision_valid && (first_decision_position == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_enable       <= 1'b0;
      decision_write_enable <= 1'b0;
    end else begin
      decision_enable       <= first_decision_complete || reestimate_read;
      decision_write_enable <= first_decision_complete;
    end
  end

  always_ff @(posedge clk) begin
    // Constant part-selects: Yosys' wreduce mangled the indexed write of this register.
    for (int position = 0; position < 4; position++) begin
      if (first_decision_valid && first_decision_position == 2'(position)) begin
        decision_write_data[16*position +: 16] <= first_decision[39:24];
      end
    end
    if (first_decision_complete) begin
      decision_address <= first_decision_tag[FIRST_TAG_WIDTH-1:6];
    end
    if (reestimate_read) begin
      decision_address <= {reestimate_minislot[1:0], reestimate_row_index};
    end
    if (phase == 2'd3) begin
      reestimate_decisions <= decision_read_data;
    end
  end

  // RE-ESTIMATE SAMPLES
  logic       reestimate_window;
  logic [3:0] reestimate_window_slot;
  logic       reestimate_window_last;
  logic [1:0] reestimate_window_tail;
  logic [2:0] reestimate_window_order;
  logic [2:0] reestimate_window_channel;
  logic       reestimate_window_copy;
  logic [3:0] reestimate_window_subcarriers_minus1;
  logic [3:0] reestimate_window_symbols_minus1;
  logic [4:0] reestimate_step_subcarrier;
  logic [3:0] reestimate_step_symbol;
  logic [1:0] reestimate_position;
  logic       reestimate_present;

  assign reestimate_position = phase;
  assign reestimate_present  = !reestimate_window_last || (reestimate_position <= reestimate_window_tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reestimate_window <= 1'b0;
      reestimate_valid  <= 1'b0;
    end else begin
      if (phase == 2'd3) begin
        reestimate_window <= !frame_held && token[4];
      end
      reestimate_valid <= reestimate_window && reestimate_present;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      reestimate_window_slot               <= reestimate_minislot[3:0];
      reestimate_window_last               <= reestimate_last;
      reestimate_window_tail               <= reestimate_tail;
      reestimate_window_order              <= reestimate_order_row;
      reestimate_window_channel            <= reestimate_channel_row;
      reestimate_window_copy               <= reestimate_copy_row;
      reestimate_window_subcarriers_minus1 <= reestimate_subcarriers_minus1;
      reestimate_window_symbols_minus1     <= reestimate_symbols_minus1;
      reestimate_step_subcarrier           <= reestimate_subcarrier_start;
      reestimate_step_symbol               <= reestimate_symbol_start;
    end else if (reestimate_step_symbol == reestimate_window_symbols_minus1) begin
      reestimate_step_subcarrier <= reestimate_step_subcarrier + 5'd1;
      reestimate_step_symbol     <= '0;
    end else begin
      reestimate_step_symbol <= reestimate_step_symbol + 4'd1;
    end

    reestimate_y               <= reestimate_row[32*reestimate_position +: 32];
    reestimate_label           <= reestimate_decisions[16*reestimate_position +: 12];
    reestimate_reliability     <= reestimate_decisions[16*reestimate_position + 12 +: 4];
    reestimate_order           <= reestimate_window_order;
    reestimate_subcarrier      <= reestimate_step_subcarrier[3:0];
    reestimate_last_symbol     <= (reestimate_step_symbol == reestimate_window_symbols_minus1);
    reestimate_last_subcarrier <= (reestimate_step_subcarrier[3:0] == reestimate_window_subcarriers_minus1);
    reestimate_slot            <= reestimate_window_slot;
    reestimate_copy            <= reestimate_window_copy;
    reestimate_channel         <= reestimate_window_channel;
  end

  // SECOND-PASS SAMPLES
  // The row register holds from phase 1 to phase 0 of the frame after next.
  logic       second_window;
  logic       second_window_last;
  logic [1:0] second_window_tail;
  logic [2:0] second_window_order;
  logic [3:0] second_window_symbols_minus1;
  logic [4:0] second_step_subcarrier;
  logic [3:0] second_step_symbol;
  logic [1:0] second_position;
  logic       second_present;
  logic [63:0] second_word;

  assign second_position = phase - 2'd1;
  assign second_present  = !second_window_last || (second_position <= second_window_tail);
  assign second_word     = (second_step_subcarrier[3:1] == second_set_pair) ? second_set_a : second_set_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_window <= 1'b0;
      second_valid  <= 1'b0;
    end else begin
      if (phase == 2'd0) begin
        second_window <= second_read_valid;
      end
      second_valid <= second_window;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      second_window_last           <= second_read_last;
      second_window_tail           <= second_read_tail;
      second_window_order          <= second_read_order;
      second_window_symbols_minus1 <= second_read_symbols_minus1;
      second_step_subcarrier       <= second_read_subcarrier;
      second_step_symbol           <= second_read_symbol;
    end else if (second_step_symbol == second_window_symbols_minus1) begin
      second_step_subcarrier <= second_step_subcarrier + 5'd1;
      second_step_symbol     <= '0;
    end else begin
      second_step_symbol <= second_step_symbol + 4'd1;
    end

    second_y    <= second_row[32*second_position +: 32];
    second_coef <= second_step_subcarrier[0] ? second_word[63:32] : second_word[31:0];
    second_tag  <= {second_window_last, second_present, second_position, second_window_order};
  end

  // DEC BEATS
  // Lane 1's decisions of a row fill the beat register, and the beat goes to the egress in the
  // cycle after its fourth position. Positions past the minislot's last sample are zero.
  logic [1:0] second_decision_position;
  logic       second_decision_present;
  logic       second_decision_complete;

  assign second_decision_position = second_decision_tag[4:3];
  assign second_decision_present  = second_decision_tag[5];
  assign second_decision_complete = second_decision_valid && (second_decision_position == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_beat_valid <= 1'b0;
      minislot_end   <= 1'b0;
    end else begin
      dec_beat_valid <= second_decision_complete;
      minislot_end   <= second_decision_complete && second_decision_tag[6];
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      if (second_decision_valid && second_decision_position == 2'(position)) begin
        dec_beat[40*position +: 40] <= second_decision_present ? second_decision : 40'd0;
      end
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  logic [DEC_COUNT_WIDTH-1:0] check_dec_stored;
  logic [RC_COUNT_WIDTH-1:0]  check_rc_stored;
  logic [127:0]               check_refined_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_dec_stored  <= '0;
      check_rc_stored   <= '0;
      check_refined_map <= '0;
    end else begin
      check_dec_stored <= check_dec_stored + DEC_COUNT_WIDTH'(dec_beat_valid) - DEC_COUNT_WIDTH'(dec_pop);
      check_rc_stored  <= check_rc_stored + RC_COUNT_WIDTH'(rc_beat_valid) - RC_COUNT_WIDTH'(rc_pop);
      if (refined_write) begin
        check_refined_map[{refined_head_slot, refined_head_pair}] <= 1'b1;
      end
      if (second_fetch) begin
        check_refined_map[{second_fetch_slot, second_fetch_pair}] <= 1'b0;
      end

      // No write into a full egress buffer
      if (dec_beat_valid) begin
        assert (check_dec_stored < DEC_COUNT_WIDTH'(DEC_DEPTH));
      end
      if (rc_beat_valid) begin
        assert (check_rc_stored < RC_COUNT_WIDTH'(RC_DEPTH));
        assert (check_rc_stored < rc_reserved);
      end

      // No second-pass read of an unwritten refined word, and no word written twice
      if (second_fetch) begin
        assert (check_refined_map[{second_fetch_slot, second_fetch_pair}]);
      end
      if (refined_write) begin
        assert (!check_refined_map[{refined_head_slot, refined_head_pair}]);
      end

      // Every coefficient word is in place when its row takes it
      if (first_set_load) begin
        assert ({1'b0, first_count} + 3'(first_land) >= {1'b0, first_words});
      end
      if (second_set_load) begin
        assert ({1'b0, second_count} + 3'(second_land) >= {1'b0, second_read_words});
      end

      // No hold while the outputs take every beat
      if (phase == 2'd0) begin
        assert (!dec_short || check_dec_stored != '0);
        assert (!rc_short || check_rc_stored != '0);
      end

      // Fixed lane and slicer latency puts each row's last decision in a known phase
      if (first_decision_complete) begin
        assert (phase == 2'd0);
      end
      if (second_decision_complete) begin
        assert (phase == 2'd2);
      end

      // No queue overflows
      assert (!(refined_word_valid && refined_count == REFINED_WIDTH'(REFINED_DEPTH) && !refined_write));
      assert ({1'b0, pilot_count} + 5'(pilot_push) <= 5'(PILOT_DEPTH) + 5'(pilot_word_done));
      assert (!(ms_accept && phase != 2'd3));
    end
  end
`endif

endmodule
