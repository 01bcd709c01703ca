// =============================================================================
// txps_reset_bypass.sv: test-mode reset selection in kept cells
// =============================================================================

// The selection is built from kit cells so that synthesis cannot merge it
// into the logic that the reset drives. With test_mode held low the timer
// then stops the test reset at the first NAND gate, and the reset port
// reaches no register but the synchronizer.
module txps_reset_bypass (
  input  logic test_mode,
  input  logic test_reset_n,
  input  logic func_reset_n,
  output logic reset_n
);

  logic func_mode;
  logic test_term_n;
  logic func_term_n;

  INVx1_ASAP7_75t_L u_mode (
    .A (test_mode),
    .Y (func_mode)
  );

  NAND2x1_ASAP7_75t_L u_test (
    .A (test_mode),
    .B (test_reset_n),
    .Y (test_term_n)
  );

  NAND2x1_ASAP7_75t_L u_func (
    .A (func_mode),
    .B (func_reset_n),
    .Y (func_term_n)
  );

  NAND2x1_ASAP7_75t_L u_select (
    .A (test_term_n),
    .B (func_term_n),
    .Y (reset_n)
  );

endmodule
