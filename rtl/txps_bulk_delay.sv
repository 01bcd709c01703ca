// =============================================================================
// txps_bulk_delay.sv: programmable symbol delay of 0 to 64 cycles
// =============================================================================

module txps_bulk_delay (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [6:0]  delay,
  input  logic        delay_load,

  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [31:0] in_symbols,

  output logic        out_valid,
  output logic        out_frame,
  output logic [31:0] out_symbols
);

  // A row holds {frame, valid, symbols}
  localparam int ROW = 34;

  // ===========================================================================
  // Path selection
  // ===========================================================================

  // Delay 0 is the bypass register, 1 to 31 the first file alone, and 32 to
  // 64 both files with the relay register between them (a + b + 2 cycles).
  // Each file reads the row written a cycles before, a from 1 to 31, so no
  // row is read on the edge that rewrites it.
  logic       bypass;
  logic       use_first;
  logic       use_second;
  logic [4:0] first_delay;
  logic [4:0] second_delay;

  assign bypass       = (delay == 7'd0);
  assign use_first    = ~bypass;
  assign use_second   = delay[6] | delay[5];
  assign first_delay  = use_second ? 5'((delay - 7'd1) >> 1) : delay[4:0];
  assign second_delay = 5'((delay - 7'd2) >> 1);

  // ===========================================================================
  // Fill tracking
  // ===========================================================================

  // After a reset or a new delay, rows written before it read as invalid.
  // filled counts the cycles since then, up to 64, and the output is valid
  // once the row it reads was written after the restart.
  logic       restart;
  logic [6:0] filled;
  logic [6:0] reach;
  logic       reached;

  assign restart = delay_load | ~reset_n;
  assign reach   = restart ? 7'd0 : filled;

  always_ff @(posedge clk) begin
    if (restart) begin
      filled <= 7'd1;
    end else if (!filled[6]) begin
      filled <= filled + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    reached <= reset_n & (reach >= delay);
  end

  // ===========================================================================
  // Bypass register
  // ===========================================================================

  logic        bypass_clk;
  logic        bypass_valid;
  logic        bypass_frame;
  logic [31:0] bypass_symbols;

  txps_clock_gate u_gate_bypass (
    .clk         (clk),
    .enable      ((bypass & in_valid) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge clk) begin
    bypass_valid <= reset_n & in_valid;
  end

  always_ff @(posedge bypass_clk) begin
    bypass_frame   <= in_frame;
    bypass_symbols <= in_symbols;
  end

  // ===========================================================================
  // Register files
  // ===========================================================================

  logic [4:0]     write_address;
  logic [ROW-1:0] first_row;
  logic [ROW-1:0] relay_row;
  logic [ROW-1:0] second_row;
  logic           first_clk;
  logic           second_clk;
  logic           relay_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_address <= 5'd0;
    end else begin
      write_address <= write_address + 5'd1;
    end
  end

  // A file whose rows the delay doesn't use gets no clock edge: the first
  // at delay 0, the second and the relay register at 0 to 31. Each gate
  // opens with the file's enables, so a file is clocked on exactly the
  // edges on which it is written and read. Rows written before it stopped
  // read as invalid after the delay change that stopped it.
  txps_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (use_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  txps_sram_tp32x46 #(
    .WIDTH (ROW)
  ) u_first (
    .clk           (first_clk),
    .write_enable  (use_first),
    .write_address (write_address),
    .write_data    ({in_frame, in_valid, in_symbols}),
    .read_enable   (use_first),
    .read_address  (write_address - first_delay),
    .read_data     (first_row)
  );

  txps_clock_gate u_gate_relay (
    .clk         (clk),
    .enable      (use_second),
    .test_enable (scan_en),
    .gated_clk   (relay_clk)
  );

  txps_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (use_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge relay_clk) begin
    relay_row <= first_row;
  end

  txps_sram_tp32x46 #(
    .WIDTH (ROW)
  ) u_second (
    .clk           (second_clk),
    .write_enable  (use_second),
    .write_address (write_address),
    .write_data    (relay_row),
    .read_enable   (use_second),
    .read_address  (write_address - second_delay),
    .read_data     (second_row)
  );

  // ===========================================================================
  // Output select
  // ===========================================================================

  // The select follows the reads one edge behind the delay, so the first
  // cycle of a new delay still shows the row that the old delay read.
  logic           read_bypass;
  logic           read_second;
  logic [ROW-1:0] delayed_row;

  always_ff @(posedge clk) begin
    read_bypass <= bypass;
    read_second <= use_second;
  end

  assign delayed_row = read_second ? second_row : first_row;

  always_comb begin
    if (read_bypass) begin
      out_valid   = reached & bypass_valid;
      out_frame   = bypass_frame;
      out_symbols = bypass_symbols;
    end else begin
      out_valid   = reached & delayed_row[32];
      out_frame   = delayed_row[33];
      out_symbols = delayed_row[31:0];
    end
  end

endmodule
