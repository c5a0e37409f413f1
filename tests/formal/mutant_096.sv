// Equivalence of the coefficient generator with and without mutant 96, under the premises on its inputs.
module mutant_096 (
  input logic            clk,
  input logic            rst_n,
  input logic            scan_en,
  input logic            estimate_valid,
  input logic [31:0]     estimate_h,
  input logic            estimate_used,
  input logic [3:0]      estimate_subcarrier,
  input logic            estimate_last,
  input logic [3:0]      estimate_slot,
  input logic            estimate_copy,
  input logic [2:0]      estimate_channel,
  input logic            pilot_coef_valid,
  input logic [31:0]     pilot_coef,
  input logic [1:0][8:0] cfg_blend,
  input logic [1:0][8:0] cfg_tap0,
  input logic [1:0][8:0] cfg_tap1,
  input logic [1:0][7:0] cfg_chan_en
);

  logic [203:0] original_outputs;
  logic [203:0] mutant_outputs;

  coef_gen_copy #(.MUTANT (1'b0)) u_original (.outputs (original_outputs), .*);
  coef_gen_copy #(.MUTANT (1'b1)) u_mutant (.outputs (mutant_outputs), .*);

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

  // PREMISES
  // An estimate that is not the last of its minislot leaves the minislot open until the next
  // estimate, which is of the same minislot. No minislot is open at the start.
  logic       minislot_open = 1'b0;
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
    if (estimate_valid && estimate_subcarrier != 4'd0) begin
      in_order: assume (minislot_open);
    end
`ifndef DROP_FIELDS
    if (minislot_open && !estimate_valid) begin
      fields_held: assume (estimate_copy == open_copy && estimate_channel == open_channel);
    end
`endif
    if (minislot_open) begin
      enables_held: assume (cfg_chan_en[open_copy] == open_enables);
    end
  end

  // INVARIANTS
  // While a minislot is open, both copies hold the enable of its channel as it was at its last
  // estimate. The deferred step reads the register one cycle after an estimate, which loaded it
  // in both. The bad case drops them with the premise that they rest on, so that it fails on
  // the outputs.
`ifndef DROP_FIELDS
  always_comb begin
    if (minislot_open) begin
      original_pass: assert (u_original.g_coef_gen.u_coef_gen.center_pass == !open_enables[open_channel]);
      mutant_pass: assert (u_mutant.g_coef_gen.u_coef_gen.center_pass == !open_enables[open_channel]);
    end
    if (u_original.g_coef_gen.u_coef_gen.deferred_valid) begin
      deferred_pass: assert (u_original.g_coef_gen.u_coef_gen.center_pass == u_mutant.g_coef_gen.u_coef_gen.center_pass);
    end
  end
`endif

endmodule
