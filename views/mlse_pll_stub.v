// Port list of the PLL, which synthesis keeps as a black box.
(* blackbox *)
module mlse_pll (ref_clk, cfg, clk_out, lock);
  input ref_clk;
  input [15:0] cfg;
  output clk_out;
  output lock;
endmodule
