// =============================================================================
// fakeram_256x64.v: simulation model of the 256x64 single-port SRAM
// =============================================================================

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] rows [0:255];

  // A write replaces the row, and rd_out then shows the old contents
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        rows[addr_in] <= wd_in;
      end
      rd_out <= rows[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
