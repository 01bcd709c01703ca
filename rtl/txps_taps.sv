// =============================================================================
// txps_taps.sv: shadow and active filter taps
// =============================================================================

module txps_taps #(
  parameter int TAPS = 24
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         load_start,
  input  logic                         shadow_write,
  input  logic [2:0]                   shadow_row,
  input  logic [63:0]                  shadow_data0,
  input  logic [63:0]                  shadow_data1,
  input  logic                         load_done,
  input  logic [5:0]                   load_version,

  input  logic                         sync_frame,
  input  logic                         sync_swap,
  input  logic [7:0]                   sync_time,
  input  logic                         frame_start,

  output logic [1:0][TAPS/2-1:0][15:0] taps,
  output logic [1:0][TAPS/2-1:0][19:0] taps_triple,

  output logic [5:0]                   active_version,
  output logic [7:0]                   swap_time,
  output logic                         taps_loaded,
  output logic                         swap_armed,
  output logic                         swap_missed
);

  localparam int K    = TAPS / 2;
  localparam int ROWS = (K + 3) / 4;

  function automatic logic [9:0] triple(input logic [7:0] tap);
    return {{2{tap[7]}}, tap} + {tap[7], tap, 1'b0};
  endfunction

  // ===========================================================================
  // Swap control
  // ===========================================================================

  // A request is taken only while the shadow holds a complete version that
  // has not been swapped in, and not in the cycle of a swap or a load start.
  // A request that is not taken, or an armed swap cancelled by a load, sets
  // swap_missed, so a copy without a new version never swaps later alone.
  logic request;
  logic take;
  logic swap;
  logic cancel;

  assign request = reset_n & sync_frame & sync_swap;
  assign swap    = swap_armed & frame_start;
  assign take    = request & taps_loaded & ~swap & ~load_start;
  assign cancel  = swap_armed & load_start;

  always_ff @(posedge clk) begin
    if (!reset_n || load_start || swap) begin
      taps_loaded <= 1'b0;
    end else if (load_done) begin
      taps_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || load_start || swap) begin
      swap_armed <= 1'b0;
    end else if (take) begin
      swap_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swap_missed <= 1'b0;
    end else if ((request && !take) || cancel) begin
      swap_missed <= 1'b1;
    end else if (take) begin
      swap_missed <= 1'b0;
    end
  end

  // ===========================================================================
  // Versions and timestamp
  // ===========================================================================

  logic       shadow_version_clk;
  logic       active_version_clk;
  logic       swap_time_clk;
  logic [5:0] shadow_version;

  txps_clock_gate u_gate_shadow_version (
    .clk         (clk),
    .enable      (load_done | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_version_clk)
  );

  txps_clock_gate u_gate_active_version (
    .clk         (clk),
    .enable      (swap | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (active_version_clk)
  );

  txps_clock_gate u_gate_swap_time (
    .clk         (clk),
    .enable      (take | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (swap_time_clk)
  );

  always_ff @(posedge shadow_version_clk) begin
    shadow_version <= load_version;
  end

  always_ff @(posedge active_version_clk) begin
    active_version <= reset_n ? shadow_version : 6'd0;
  end

  always_ff @(posedge swap_time_clk) begin
    swap_time <= reset_n ? sync_time : 8'd0;
  end

  // ===========================================================================
  // Tap registers, one group per phase
  // ===========================================================================

  logic [63:0] shadow_data [2];

  assign shadow_data[0] = shadow_data0;
  assign shadow_data[1] = shadow_data1;

  for (genvar p = 0; p < 2; p++) begin : phase
    logic [K-1:0][15:0] shadow;
    logic [K-1:0][15:0] loaded;
    logic [K-1:0][15:0] active;
    logic [K-1:0][19:0] active_triple;
    logic               active_clk;

    // Shadow rows of four taps. A short last row keeps only the taps used.
    for (genvar r = 0; r < ROWS; r++) begin : row
      localparam int FIRST = 4 * r;
      localparam int COUNT = (K - FIRST < 4) ? K - FIRST : 4;

      logic                   row_clk;
      logic [COUNT-1:0][15:0] row_taps;

      txps_clock_gate u_gate_row (
        .clk         (clk),
        .enable      ((shadow_write & (shadow_row == 3'(r))) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_taps <= shadow_data[p][16*COUNT-1:0];
      end

      assign shadow[FIRST +: COUNT] = row_taps;
    end

    // Active taps and their triples, zero after reset
    assign loaded = reset_n ? shadow : '0;

    txps_clock_gate u_gate_active (
      .clk         (clk),
      .enable      (swap | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      for (int k = 0; k < K; k++) begin
        active[k]        <= loaded[k];
        active_triple[k] <= {triple(loaded[k][15:8]), triple(loaded[k][7:0])};
      end
    end

    assign taps[p]        = active;
    assign taps_triple[p] = active_triple;
  end

endmodule
