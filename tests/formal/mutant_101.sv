// Equivalence of the sequencer with and without mutant 101, with the second-pass lane and slicer.
module mutant_101 (
  input logic          clk,
  input logic          rst_n,
  input logic          scan_en,
  input logic          ms_valid,
  input logic [127:0]  ms_data,
  input logic [31:0]   ms_desc,
  input logic          fc_valid,
  input logic [127:0]  fc_data,
  input logic          cfg_ready,
  input logic          cfg_current,
  input logic [127:0]  first_row,
  input logic [127:0]  reestimate_row,
  input logic [127:0]  second_row,
  input logic [63:0]   decision_read_data,
  input logic [63:0]   coef_read_data,
  input logic          first_decision_valid,
  input logic [39:0]   first_decision,
  input logic [13:0]   first_decision_tag,
  input logic          pilot_coef_ready,
  input logic          refined_word_valid,
  input logic [63:0]   refined_word,
  input logic [3:0]    refined_word_slot,
  input logic [2:0]    refined_word_pair,
  input logic          rc_beat_valid,
  input logic          dec_pop,
  input logic          rc_pop
);

  logic [634:0] original_outputs;
  logic [634:0] mutant_outputs;
  logic [6:0]   original_second_tag;
  logic [6:0]   mutant_second_tag;

  second_pass_loop #(.MUTANT (1'b0)) u_original (.outputs (original_outputs), .second_tag (original_second_tag), .*);
  second_pass_loop #(.MUTANT (1'b1)) u_mutant (.outputs (mutant_outputs), .second_tag (mutant_second_tag), .*);

  always_comb begin
    outputs_equal: assert (original_outputs == mutant_outputs);
  end

  // START STATE
  // Both copies start from the same state, which is otherwise free. The proof script adds the
  // assumptions for the first cycle.
  (* keep *) logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // INVARIANTS
  // The tails differ only after an edge outside phase 3, and such an edge that leads to phase 0
  // is a reset, which clears second_read_valid. From there a differing tail reaches only the
  // present bit (5) of the tags, and only with a cleared valid bit. The bad case with the tail
  // loaded in phase 2 drops them, so that it fails on what the sequencer sends.
`ifndef DROP_INVARIANTS
  always_comb begin
    read_tail: assert (u_original.g_sequencer.u_sequencer.second_read_tail == u_mutant.g_sequencer.u_sequencer.second_read_tail
                       || u_original.g_sequencer.u_sequencer.phase != 2'd0
                       || !u_original.g_sequencer.u_sequencer.second_read_valid);
    window_tail: assert (u_original.g_sequencer.u_sequencer.second_window_tail == u_mutant.g_sequencer.u_sequencer.second_window_tail
                         || !u_original.g_sequencer.u_sequencer.second_window);

    lane_tag: assert ({original_second_tag[6], original_second_tag[4:0]} == {mutant_second_tag[6], mutant_second_tag[4:0]});
    lane_present: assert (original_second_tag[5] == mutant_second_tag[5] || !u_original.second_valid);

    product_tag: assert ({u_original.u_lane1.tag_product[6], u_original.u_lane1.tag_product[4:0]}
                         == {u_mutant.u_lane1.tag_product[6], u_mutant.u_lane1.tag_product[4:0]});
    product_present: assert (u_original.u_lane1.tag_product[5] == u_mutant.u_lane1.tag_product[5]
                             || !u_original.u_lane1.valid_product);

    sum_tag: assert ({u_original.u_lane1.tag_sum[6], u_original.u_lane1.tag_sum[4:0]}
                     == {u_mutant.u_lane1.tag_sum[6], u_mutant.u_lane1.tag_sum[4:0]});
    sum_present: assert (u_original.u_lane1.tag_sum[5] == u_mutant.u_lane1.tag_sum[5] || !u_original.u_lane1.valid_sum);

    result_tag: assert ({u_original.u_lane1.result_tag[6], u_original.u_lane1.result_tag[4:0]}
                        == {u_mutant.u_lane1.result_tag[6], u_mutant.u_lane1.result_tag[4:0]});
    result_present: assert (u_original.u_lane1.result_tag[5] == u_mutant.u_lane1.result_tag[5]
                            || !u_original.u_lane1.result_valid);

    axis_tag: assert ({u_original.u_slicer1.tag_axis[6], u_original.u_slicer1.tag_axis[4:0]}
                      == {u_mutant.u_slicer1.tag_axis[6], u_mutant.u_slicer1.tag_axis[4:0]});
    axis_present: assert (u_original.u_slicer1.tag_axis[5] == u_mutant.u_slicer1.tag_axis[5]
                          || !u_original.u_slicer1.valid_axis);

    decision_tag: assert ({u_original.u_slicer1.decision_tag[6], u_original.u_slicer1.decision_tag[4:0]}
                          == {u_mutant.u_slicer1.decision_tag[6], u_mutant.u_slicer1.decision_tag[4:0]});
    decision_present: assert (u_original.u_slicer1.decision_tag[5] == u_mutant.u_slicer1.decision_tag[5]
                              || !u_original.u_slicer1.decision_valid);
  end
`endif

  // The lane tag is an output of the sequencer alone, and differs after a reset. The bad case
  // compares it to show that the miter sees that difference.
`ifdef COMPARE_SECOND_TAG
  always_comb begin
    second_tag_equal: assert (original_second_tag == mutant_second_tag);
  end
`endif

endmodule
