// A chip-level netlist around one che, for reading its timing models as an integrator does.
module chip (clk, d, q);
  input clk;
  input d;
  output q;

  wire d_drive;
  wire [159:0] decisions;

  BUFx4_ASAP7_75t_R u_drive (.A(d), .Y(d_drive));
  che u_che (.clk_core(clk), .ms_data({127'b0, d_drive}), .dec_data(decisions));
  BUFx4_ASAP7_75t_R u_load (.A(decisions[5]), .Y(q));
endmodule
