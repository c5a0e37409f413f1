// The sequencer with the second-pass lane and slicer, whose tags return to it.
module second_pass_loop #(
  parameter bit MUTANT = 1'b0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ms_valid,
  input  logic [127:0]  ms_data,
  input  logic [31:0]   ms_desc,
  input  logic          fc_valid,
  input  logic [127:0]  fc_data,
  input  logic          cfg_ready,
  input  logic          cfg_current,
  input  logic [127:0]  first_row,
  input  logic [127:0]  reestimate_row,
  input  logic [127:0]  second_row,
  input  logic [63:0]   decision_read_data,
  input  logic [63:0]   coef_read_data,
  input  logic          first_decision_valid,
  input  logic [39:0]   first_decision,
  input  logic [13:0]   first_decision_tag,
  input  logic          pilot_coef_ready,
  input  logic          refined_word_valid,
  input  logic [63:0]   refined_word,
  input  logic [3:0]    refined_word_slot,
  input  logic [2:0]    refined_word_pair,
  input  logic          rc_beat_valid,
  input  logic          dec_pop,
  input  logic          rc_pop,
  output logic [634:0]  outputs,
  output logic [6:0]    second_tag
);

  // SEQUENCER OUTPUTS
  logic         ms_ready;
  logic         fc_ready;
  logic         minislot_start;
  logic         minislot_end;
  logic [3:0]   sample_bank_enable;
  logic         sample_write_enable;
  logic [7:0]   sample_address;
  logic [127:0] sample_write_data;
  logic [2:0]   sample_read_target;
  logic         decision_enable;
  logic         decision_write_enable;
  logic [7:0]   decision_address;
  logic [63:0]  decision_write_data;
  logic         coef_enable;
  logic         coef_write_enable;
  logic [7:0]   coef_address;
  logic [63:0]  coef_write_data;
  logic         first_valid;
  logic [31:0]  first_y;
  logic [31:0]  first_coef;
  logic [13:0]  first_tag;
  logic         reestimate_valid;
  logic [31:0]  reestimate_y;
  logic [11:0]  reestimate_label;
  logic [3:0]   reestimate_reliability;
  logic [2:0]   reestimate_order;
  logic [3:0]   reestimate_subcarrier;
  logic         reestimate_last_symbol;
  logic         reestimate_last_subcarrier;
  logic [3:0]   reestimate_slot;
  logic         reestimate_copy;
  logic [2:0]   reestimate_channel;
  logic         pilot_coef_valid;
  logic [31:0]  pilot_coef;
  logic         dec_beat_valid;
  logic [159:0] dec_beat;

  // SECOND PASS
  logic         second_valid;
  logic [31:0]  second_y;
  logic [31:0]  second_coef;
  logic         second_result_valid;
  logic [23:0]  second_result_x;
  logic [6:0]   second_result_tag;
  logic         second_decision_valid;
  logic [39:0]  second_decision;
  logic [6:0]   second_decision_tag;

  if (MUTANT) begin : g_sequencer
    che_sequencer_mutant #(
      .DEC_DEPTH (6), .RC_DEPTH (16), .FIRST_TAG_WIDTH (14), .SECOND_TAG_WIDTH (7)
    ) u_sequencer (.*);
  end else begin : g_sequencer
    che_sequencer #(
      .DEC_DEPTH (6), .RC_DEPTH (16), .FIRST_TAG_WIDTH (14), .SECOND_TAG_WIDTH (7)
    ) u_sequencer (.*);
  end

  che_lane #(.TAG_WIDTH (7)) u_lane1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (second_valid),
    .sample_y     (second_y),
    .sample_coef  (second_coef),
    .sample_tag   (second_tag),
    .result_valid (second_result_valid),
    .result_x     (second_result_x),
    .result_tag   (second_result_tag)
  );

  che_slicer #(.TAG_WIDTH (7)) u_slicer1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .x_valid        (second_result_valid),
    .x              (second_result_x),
    .order          (second_result_tag[2:0]),
    .x_tag          (second_result_tag),
    .decision_valid (second_decision_valid),
    .decision       (second_decision),
    .decision_tag   (second_decision_tag)
  );

  assign outputs = {ms_ready, fc_ready, minislot_start, minislot_end, sample_bank_enable,
                    sample_write_enable, sample_address, sample_write_data, sample_read_target,
                    decision_enable, decision_write_enable, decision_address, decision_write_data,
                    coef_enable, coef_write_enable, coef_address, coef_write_data,
                    first_valid, first_y, first_coef, first_tag,
                    reestimate_valid, reestimate_y, reestimate_label, reestimate_reliability,
                    reestimate_order, reestimate_subcarrier, reestimate_last_symbol,
                    reestimate_last_subcarrier, reestimate_slot, reestimate_copy, reestimate_channel,
                    pilot_coef_valid, pilot_coef, dec_beat_valid, dec_beat};

endmodule
