module xch_sync_reset (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // assertion and release both pass the two stages
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // in test mode the pin replaces the synchronizer's output
  xch_test_mux u_bypass (
    .func_in(second_stage),
    .test_in(reset_n_in),
    .test_mode(test_mode),
    .out(reset_n_out)
  );

endmodule
