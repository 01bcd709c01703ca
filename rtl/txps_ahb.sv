// =============================================================================
// txps_ahb.sv: AHB-Lite slave with wait states and ERROR
// =============================================================================

module txps_ahb (
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        scan_en,

  input  logic        ahb_sel,
  input  logic [12:0] ahb_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_trans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  output logic        host_start,
  output logic [12:2] host_addr,
  output logic        host_write,
  output logic [31:0] host_wdata,
  input  logic        host_idle,
  input  logic        host_ready,
  input  logic        host_done,
  input  logic        host_abort,
  input  logic        host_error,
  input  logic [31:0] host_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    BUSY,
    ERROR_FIRST,
    ERROR_LAST
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // ---------------------------------------------------------------------------
  // Address phase checks
  // ---------------------------------------------------------------------------

  localparam logic [12:2] ADDR_STATUS = 11'h403;
  localparam logic [12:2] ADDR_CLIP   = 11'h404;

  logic accept;
  logic address_error;

  assign accept = ahb_sel && ahb_ready && ahb_trans[1] && ahb_readyout;

  assign address_error = (ahb_size != 3'b010)
                      || (ahb_addr[1:0] != 2'b00)
                      || (ahb_addr[12] && ahb_addr[12:2] > ADDR_CLIP)
                      || (ahb_write && ahb_addr[12:2] == ADDR_STATUS);

  // ---------------------------------------------------------------------------
  // Transfer sequence
  // ---------------------------------------------------------------------------

  logic read_okay;

  assign host_start = (phase == WAIT) && host_ready && host_idle;
  assign read_okay  = (phase == BUSY) && host_done && !host_error && !host_write;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE,
      ERROR_LAST: begin
        if (!accept)
          phase_next = IDLE;
        else if (address_error)
          phase_next = ERROR_FIRST;
        else
          phase_next = WAIT;
      end
      WAIT: begin
        if (!host_ready)
          phase_next = ERROR_FIRST;
        else if (host_idle)
          phase_next = BUSY;
      end
      BUSY: begin
        if (host_abort || (host_done && host_error))
          phase_next = ERROR_FIRST;
        else if (host_done)
          phase_next = IDLE;
      end
      ERROR_FIRST: phase_next = ERROR_LAST;
      default:     phase_next = IDLE;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      phase        <= IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
    end else begin
      phase        <= phase_next;
      ahb_readyout <= (phase_next == IDLE) || (phase_next == ERROR_LAST);
      ahb_resp     <= (phase_next == ERROR_FIRST) || (phase_next == ERROR_LAST);
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer word
  // ---------------------------------------------------------------------------

  logic        address_clk;
  logic        data_clk;
  logic        data_first;
  logic [31:0] data_held;

  txps_clock_gate u_gate_address (
    .clk         (hclk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    host_addr  <= ahb_addr[12:2];
    host_write <= ahb_write;
  end

  // Write data is sampled in the first data-phase cycle and held while the
  // request waits for the crossing to become idle.
  always_ff @(posedge hclk) begin
    if (!hreset_n)
      data_first <= 1'b0;
    else
      data_first <= accept && !address_error;
  end

  txps_clock_gate u_gate_data (
    .clk         (hclk),
    .enable      (data_first),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_held <= ahb_wdata;
  end

  assign host_wdata = data_first ? ahb_wdata : data_held;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic rdata_clk;

  txps_clock_gate u_gate_rdata (
    .clk         (hclk),
    .enable      (read_okay || !hreset_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!hreset_n)
      ahb_rdata <= '0;
    else
      ahb_rdata <= host_rdata;
  end

endmodule
