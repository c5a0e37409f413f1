// The coefficient generator, original or with mutant 96, with its outputs in one vector.
module coef_gen_copy #(
  parameter bit MUTANT = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            estimate_valid,
  input  logic [31:0]     estimate_h,
  input  logic            estimate_used,
  input  logic [3:0]      estimate_subcarrier,
  input  logic            estimate_last,
  input  logic [3:0]      estimate_slot,
  input  logic            estimate_copy,
  input  logic [2:0]      estimate_channel,
  input  logic            pilot_coef_valid,
  input  logic [31:0]     pilot_coef,
  input  logic [1:0][8:0] cfg_blend,
  input  logic [1:0][8:0] cfg_tap0,
  input  logic [1:0][8:0] cfg_tap1,
  input  logic [1:0][7:0] cfg_chan_en,
  output logic [203:0]    outputs
);

  logic         pilot_coef_ready;
  logic         refined_word_valid;
  logic [63:0]  refined_word;
  logic [3:0]   refined_word_slot;
  logic [2:0]   refined_word_pair;
  logic         rc_beat_valid;
  logic [127:0] rc_beat;
  logic         minislot_done;
  logic         minislot_done_copy;

  if (MUTANT) begin : g_coef_gen
    che_coef_gen_mutant u_coef_gen (.*);
  end else begin : g_coef_gen
    che_coef_gen u_coef_gen (.*);
  end

  assign outputs = {pilot_coef_ready, refined_word_valid, refined_word, refined_word_slot,
                    refined_word_pair, rc_beat_valid, rc_beat, minislot_done, minislot_done_copy};

endmodule
