// =============================================================================
// fakeregfile_32x46.v: simulation model of the 32x46 register file
// =============================================================================

module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg [45:0] rdata_out;
  input      [4:0]  raddr_in;
  input             ren_in;
  input      [45:0] wdata_in;
  input      [4:0]  waddr_in;
  input             wen_in;
  input      [45:0] wmask_in;
  input             rclk;
  input             wclk;

  reg [45:0] rows [0:31];

  // Masked write: a mask bit of 1 writes the column
  always @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read, unknown after a cycle without read enable
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end else begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
