// Clock multiplexer built of two kit cells so that the clock's driving pin keeps its name; select high picks in1.
module mlse_clock_mux (
  input  logic in0,
  input  logic in1,
  input  logic select,
  output logic out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (in1),
    .A2 (select),
    .B1 (in0),
    .B2 (select_n),
    .Y  (out)
  );

endmodule
