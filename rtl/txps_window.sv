// =============================================================================
// txps_window.sv: decoded symbol history of the filter
// =============================================================================

module txps_window #(
  parameter int TAPS = 24
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic                   in_frame,
  input  logic [31:0]            in_symbols,

  output logic                   frame_start,
  output logic                   window_valid,
  output logic [TAPS/2+6:0][6:0] decoded
);

  // The window keeps the K-1 symbols before the current eight. Symbol i of
  // the current cycle sits at index K-1+i, and older symbols count down.
  localparam int K     = TAPS / 2;
  localparam int SLOTS = K + 7;

  // Filter input marker for the tap swap
  assign frame_start = in_valid & in_frame;

  always_ff @(posedge clk) begin
    window_valid <= reset_n & in_valid;
  end

  // ===========================================================================
  // Symbol decode
  // ===========================================================================

  // Each symbol is held as the selects of its products, from bit 0 up:
  // real x1, real x3, real negative, imaginary x1, imaginary x3, imaginary
  // negative, imaginary positive. An absent symbol is all zeros.
  logic [7:0][6:0] arriving;

  for (genvar i = 0; i < 8; i++) begin : symbol
    logic [3:0] bits;
    assign bits        = in_symbols[4*i +: 4];
    assign arriving[i] = {~bits[1], bits[1], bits[0], ~bits[0], bits[3], bits[2], ~bits[2]};
  end

  // ===========================================================================
  // History
  // ===========================================================================

  // Reset clears every slot, so the first samples after it see silence
  logic window_clk;

  txps_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (in_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    decoded <= reset_n ? {arriving, decoded[SLOTS-1:8]} : '0;
  end

endmodule
