// The premises of mutant 96 on the generator's inputs, checked from a reset to a bounded depth.
module premises_096 (
  input logic            clk,
  input logic            rst_n,
  input logic            scan_en,
  input logic            ms_valid,
  input logic [127:0]    ms_data,
  input logic [31:0]     ms_desc,
  input logic            fc_valid,
  input logic [127:0]    fc_data,
  input logic [127:0]    first_row,
  input logic [127:0]    reestimate_row,
  input logic [127:0]    second_row,
  input logic [63:0]     decision_read_data,
  input logic [63:0]     coef_read_data,
  input logic            first_decision_valid,
  input logic [39:0]     first_decision,
  input logic [13:0]     first_decision_tag,
  input logic            second_decision_valid,
  input logic [39:0]     second_decision,
  input logic [6:0]      second_decision_tag,
  input logic            dec_pop,
  input logic            rc_pop,
  input logic            host_rst_n,
  input logic [3:0]      reg_thresh,
  input logic [8:0]      reg_blend,
  input logic [8:0]      reg_tap0,
  input logic [8:0]      reg_tap1,
  input logic [7:0]      reg_chan_en,
  input logic            config_write,
  input logic            counter_request,
  input logic [1:0]      counter_index
);

  // CONFIGURATION
  // The host side runs on the same clock here. The proof script cuts the synchronized load
  // request and the load set free, so that loads arrive whenever the crossing could deliver them.
  logic [1:0][3:0] cfg_thresh;
  logic [1:0][8:0] cfg_blend;
  logic [1:0][8:0] cfg_tap0;
  logic [1:0][8:0] cfg_tap1;
  logic [1:0][7:0] cfg_chan_en;
  logic            cfg_current;
  logic            cfg_ready;
  logic            minislot_start;
  logic            minislot_end;
  logic            minislot_done;
  logic            minislot_done_copy;

  che_config_cdc u_config_cdc (
    .clk_core           (clk),
    .core_rst_n         (rst_n),
    .cfg_thresh         (cfg_thresh),
    .cfg_blend          (cfg_blend),
    .cfg_tap0           (cfg_tap0),
    .cfg_tap1           (cfg_tap1),
    .cfg_chan_en        (cfg_chan_en),
    .cfg_current        (cfg_current),
    .cfg_ready          (cfg_ready),
    .minislot_start     (minislot_start),
    .minislot_done      (minislot_done),
    .minislot_done_copy (minislot_done_copy),
    .minislot_end       (minislot_end),
    .excluded_pulse     (1'b0),
    .pilot_kept_pulse   (1'b0),
    .hclk               (clk),
    .host_rst_n         (host_rst_n),
    .reg_thresh         (reg_thresh),
    .reg_blend          (reg_blend),
    .reg_tap0           (reg_tap0),
    .reg_tap1           (reg_tap1),
    .reg_chan_en        (reg_chan_en),
    .config_write       (config_write),
    .load_busy          (),
    .counter_request    (counter_request),
    .counter_index      (counter_index),
    .counter_done       (),
    .counter_value      (),
    .core_in_reset      (),
    .test_mode          (1'b0)
  );

  // SEQUENCER, RE-ESTIMATOR AND GENERATOR
  logic        reestimate_valid;
  logic [31:0] reestimate_y;
  logic [11:0] reestimate_label;
  logic [3:0]  reestimate_reliability;
  logic [2:0]  reestimate_order;
  logic [3:0]  reestimate_subcarrier;
  logic        reestimate_last_symbol;
  logic        reestimate_last_subcarrier;
  logic [3:0]  reestimate_slot;
  logic        reestimate_copy;
  logic [2:0]  reestimate_channel;
  logic        pilot_coef_valid;
  logic [31:0] pilot_coef;
  logic        pilot_coef_ready;
  logic        refined_word_valid;
  logic [63:0] refined_word;
  logic [3:0]  refined_word_slot;
  logic [2:0]  refined_word_pair;
  logic        rc_beat_valid;

  che_sequencer #(
    .DEC_DEPTH (6), .RC_DEPTH (16), .FIRST_TAG_WIDTH (14), .SECOND_TAG_WIDTH (7)
  ) u_sequencer (
    .ms_ready              (),
    .fc_ready              (),
    .sample_bank_enable    (),
    .sample_write_enable   (),
    .sample_address        (),
    .sample_write_data     (),
    .sample_read_target    (),
    .decision_enable       (),
    .decision_write_enable (),
    .decision_address      (),
    .decision_write_data   (),
    .coef_enable           (),
    .coef_write_enable     (),
    .coef_address          (),
    .coef_write_data       (),
    .first_valid           (),
    .first_y               (),
    .first_coef            (),
    .first_tag             (),
    .second_valid          (),
    .second_y              (),
    .second_coef           (),
    .second_tag            (),
    .dec_beat_valid        (),
    .dec_beat              (),
    .*
  );

  logic        estimate_valid;
  logic [31:0] estimate_h;
  logic        estimate_used;
  logic [3:0]  estimate_subcarrier;
  logic        estimate_last;
  logic [3:0]  estimate_slot;
  logic        estimate_copy;
  logic [2:0]  estimate_channel;

  che_reestimator u_reestimator (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .sample_valid           (reestimate_valid),
    .sample_y               (reestimate_y),
    .sample_label           (reestimate_label),
    .sample_reliability     (reestimate_reliability),
    .sample_order           (reestimate_order),
    .sample_subcarrier      (reestimate_subcarrier),
    .sample_last_symbol     (reestimate_last_symbol),
    .sample_last_subcarrier (reestimate_last_subcarrier),
    .sample_slot            (reestimate_slot),
    .sample_copy            (reestimate_copy),
    .sample_channel         (reestimate_channel),
    .cfg_thresh             (cfg_thresh),
    .estimate_valid         (estimate_valid),
    .estimate_h             (estimate_h),
    .estimate_used          (estimate_used),
    .estimate_subcarrier    (estimate_subcarrier),
    .estimate_last          (estimate_last),
    .estimate_slot          (estimate_slot),
    .estimate_copy          (estimate_copy),
    .estimate_channel       (estimate_channel),
    .excluded_pulse         (),
    .pilot_kept_pulse       ()
  );

  che_coef_gen u_coef_gen (
    .rc_beat            (),
    .*
  );

  // START STATE
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      reset_first: assume (!rst_n);
    end
  end

  // PREMISES OF MUTANT 96, AS ASSERTIONS
  logic       minislot_open;
  logic       open_copy;
  logic [2:0] open_channel;
  logic [7:0] open_enables;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      minislot_open <= 1'b0;
    end else if (estimate_valid) begin
      minislot_open <= !estimate_last;
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_valid) begin
      open_copy    <= estimate_copy;
      open_channel <= estimate_channel;
      open_enables <= cfg_chan_en[estimate_copy];
    end
  end

  always_comb begin
    if (!first_cycle && estimate_valid && estimate_subcarrier != 4'd0) begin
      in_order: assert (minislot_open);
    end
    if (!first_cycle && minislot_open && !estimate_valid) begin
      fields_held: assert (estimate_copy == open_copy && estimate_channel == open_channel);
    end
    if (!first_cycle && minislot_open) begin
      enables_held: assert (cfg_chan_en[open_copy] == open_enables);
    end
  end

  // The reach case must fail, at the first cycle in which an estimate finds its minislot open,
  // which shows that the depth of the check covers such estimates.
`ifdef REACH
  always_comb begin
    if (!first_cycle) begin
      no_second_estimate: assert (!(estimate_valid && minislot_open));
    end
  end
`endif

endmodule
