// =============================================================================
// txps_sram_tp32x46.sv: two-port 32x46 register file wrapper
// =============================================================================

module txps_sram_tp32x46 #(
  parameter int WIDTH = 46
) (
  input  logic             clk,

  input  logic             write_enable,
  input  logic [4:0]       write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_enable,
  input  logic [4:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  // Columns above WIDTH are masked off and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] row_out;
  // verilator lint_on UNUSEDSIGNAL

  fakeregfile_32x46 u_macro (
    .rdata_out (row_out),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (46'(write_data)),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  (46'({WIDTH{1'b1}})),
    .rclk      (clk),
    .wclk      (clk)
  );

  assign read_data = row_out[WIDTH-1:0];

endmodule
