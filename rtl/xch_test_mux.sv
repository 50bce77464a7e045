module xch_test_mux (
  input  logic func_in,
  input  logic test_in,
  input  logic test_mode,
  output logic out
);

  logic test_mode_n;

  // the test-mode bypass of a reset: one kit and-or cell with its own
  // inverter, instantiated so that synthesis cannot merge it with the logic
  // around it; test_mode held at 0 then closes the test_in arc at the cell
  // itself, in timing and in the crossing search
  INVx2_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(func_in),
    .A2(test_mode_n),
    .B1(test_in),
    .B2(test_mode),
    .Y(out)
  );

endmodule
