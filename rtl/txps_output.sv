// =============================================================================
// txps_output.sv: sample scaling, output register and sync repeat
// =============================================================================

module txps_output (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [2:0]        shift,
  input  logic [15:0]       sum_valid,
  input  logic [15:0][14:0] sum_real,
  input  logic [15:0][14:0] sum_imag,

  output logic [319:0]      smp_data,
  output logic              smp_valid,
  output logic              clip_hit,

  input  logic              sync_in_frame,
  input  logic              sync_in_swap,
  input  logic [7:0]        sync_in_time,
  output logic              sync_out_frame,
  output logic              sync_out_swap,
  output logic [7:0]        sync_out_time
);

  // Round half up and saturate to 10 bits. The sum is doubled first, so the
  // bit below the shifted LSB is kept, and adding it rounds.
  function automatic logic [9:0] scale(input logic signed [14:0] sum, input logic [2:0] places);
    logic signed [15:0] doubled;
    logic signed [14:0] result;
    doubled = {sum, 1'b0};
    doubled = doubled >>> places;
    result  = 15'((doubled + 16'sd1) >>> 1);
    if (result > 15'sd511) begin
      return 10'h1ff;
    end else if (result < -15'sd512) begin
      return 10'h200;
    end
    return result[9:0];
  endfunction

  // The same rounding saturates exactly when the sum lies outside a window
  // that the shift sets: at shift p >= 1 the rounded value is
  // floor((sum + 2^(p-1)) / 2^p), which exceeds 511 for sum >= 2^(9+p) - 2^(p-1)
  // and lies below -512 for sum < -2^(9+p) - 2^(p-1); at shift 0 it is the sum.
  function automatic logic clips(input logic signed [14:0] sum, input logic [2:0] places);
    logic signed [15:0] high;
    logic signed [15:0] low;
    case (places)
      3'd0:    begin high = 16'sd512;   low = -16'sd512;   end
      3'd1:    begin high = 16'sd1023;  low = -16'sd1025;  end
      3'd2:    begin high = 16'sd2046;  low = -16'sd2050;  end
      3'd3:    begin high = 16'sd4092;  low = -16'sd4100;  end
      3'd4:    begin high = 16'sd8184;  low = -16'sd8200;  end
      default: begin high = 16'sd16368; low = -16'sd16400; end
    endcase
    return (16'(sum) >= high) || (16'(sum) < low);
  endfunction

  // ===========================================================================
  // Output register
  // ===========================================================================

  always_ff @(posedge clk) begin
    smp_valid <= reset_n & sum_valid[0];
  end

  // A slot loads zeros when its sum is not valid, so the data is zero
  // whenever smp_valid is low.
  for (genvar j = 0; j < 16; j++) begin : sample
    logic       slot_clk;
    logic       loads;
    logic [9:0] sample_real;
    logic [9:0] sample_imag;

    assign loads = reset_n & sum_valid[j];

    txps_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (sum_valid[j] | smp_valid | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sample_real <= loads ? scale(sum_real[j], shift) : 10'd0;
      sample_imag <= loads ? scale(sum_imag[j], shift) : 10'd0;
    end

    assign smp_data[20*j +: 20] = {sample_imag, sample_real};
  end

  // ===========================================================================
  // Clip status
  // ===========================================================================

  // One flag a slot, loaded with the slot's output register and kept beside
  // it; their OR is high in the cycle in which a valid sample that saturated
  // is on the pins.
  logic [15:0] slot_clipped;

  for (genvar j = 0; j < 16; j++) begin : clip
    always_ff @(posedge clk) begin
      slot_clipped[j] <= reset_n & sum_valid[j] & (clips(sum_real[j], shift) | clips(sum_imag[j], shift));
    end
  end

  assign clip_hit = |slot_clipped;

  // ===========================================================================
  // Sync bus repeat
  // ===========================================================================

  // No reset, so a copy in reset still forwards the bus
  always_ff @(posedge clk) begin
    sync_out_frame <= sync_in_frame;
    sync_out_swap  <= sync_in_swap;
    sync_out_time  <= sync_in_time;
  end

endmodule
