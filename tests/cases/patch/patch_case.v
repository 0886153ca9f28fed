// A small netlist of the kit's cells and the PLL's abstract, placed and routed by the patch stage's self-test
// (tests/checks/test_patch_wires.sh) to try the stage's wire procedures on a layout of their own.
module patch_case (input clk, input a, input b, input c, input d, output y1, output y2);
  wire n1, n2, n3, n4, n5, n6, n7, q1, q2, q1n, q2n;
  AND2x2_ASAP7_75t_R u_and0 (.A(a), .B(b), .Y(n1));
  AND2x2_ASAP7_75t_R u_and1 (.A(c), .B(d), .Y(n2));
  NAND2xp5_ASAP7_75t_R u_nand0 (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n1), .Y(n5));
  OR2x2_ASAP7_75t_R u_or0 (.A(n4), .B(n5), .Y(n6));
  XOR2xp5_ASAP7_75t_R u_xor0 (.A(n6), .B(n2), .Y(n7));
  DFFHQNx1_ASAP7_75t_R u_reg0 (.CLK(clk), .D(n7), .QN(q1n));
  DFFHQNx1_ASAP7_75t_R u_reg1 (.CLK(clk), .D(n4), .QN(q2n));
  INVx2_ASAP7_75t_R u_inv0 (.A(q1n), .Y(q1));
  INVx2_ASAP7_75t_R u_inv1 (.A(q2n), .Y(q2));
  BUFx2_ASAP7_75t_R u_out0 (.A(q1), .Y(y1));
  BUFx2_ASAP7_75t_R u_out1 (.A(q2), .Y(y2));
  mlse_pll u_pll ();
endmodule
