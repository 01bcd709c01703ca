// =============================================================================
// txps_input.sv: symbol input register
// =============================================================================

module txps_input (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [31:0] sym_data,
  input  logic        sym_valid,
  input  logic        sym_frame,

  output logic        in_valid,
  output logic        in_frame,
  output logic [31:0] in_symbols
);

  logic input_clk;

  txps_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (sym_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // Symbols are dropped while the domain is in reset
  always_ff @(posedge clk) begin
    in_valid <= reset_n & sym_valid;
  end

  always_ff @(posedge input_clk) begin
    in_frame   <= sym_frame;
    in_symbols <= sym_data;
  end

endmodule
