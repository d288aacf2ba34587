// ------------------------------------------------------------------
// missing_model.v    Slice stand-in with cells the kit leaves unmodelled
// ------------------------------------------------------------------

module rf_slice (clk, d, q);
  input clk;
  input d;
  output q;

  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q));
  TAPCELL_WITH_FILLER_ASAP7_75t_R u_tap ();
  DECAPx2b_ASAP7_75t_R u_decap ();
endmodule
