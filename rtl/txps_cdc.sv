// =============================================================================
// txps_cdc.sv: request and acknowledge crossing between hclk and clk
// =============================================================================

module txps_cdc (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        scan_en,

  input  logic        host_start,
  input  logic [12:2] host_addr,
  input  logic        host_write,
  input  logic [31:0] host_wdata,
  output logic        host_idle,
  output logic        host_ready,
  output logic        host_done,
  output logic        host_abort,
  output logic        host_error,
  output logic [31:0] host_rdata,

  output logic        access_valid,
  output logic [12:2] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        regs_done,
  input  logic        regs_error,
  input  logic [31:0] regs_rdata,
  input  logic        store_done,
  input  logic [31:0] store_rdata
);

  // ===========================================================================
  // hclk side
  // ===========================================================================

  // Levels from the clk side
  logic acknowledge;
  logic busy;
  logic ready;
  logic reset_query;
  logic acknowledge_sync;
  logic busy_sync;
  logic ready_sync;

  txps_sync u_sync_acknowledge (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  txps_sync u_sync_busy (
    .clk      (hclk),
    .data_in  (busy),
    .data_out (busy_sync)
  );

  txps_sync u_sync_ready (
    .clk      (hclk),
    .data_in  (ready),
    .data_out (ready_sync)
  );

  // Request
  logic       request;
  logic [2:0] holdoff;

  always_ff @(posedge hclk) begin
    if (!hreset_n)
      request <= 1'b0;
    else if (host_start)
      request <= 1'b1;
    else if (host_done || host_abort)
      request <= 1'b0;
  end

  // A request dropped by hresetn or by an abort can still be taken on the
  // clk side, and busy shows it here only a round trip later. No new request
  // is raised until seven cycles after the drop for that reason.
  always_ff @(posedge hclk) begin
    if (!hreset_n || host_abort)
      holdoff <= 3'd7;
    else if (holdoff != 3'd0)
      holdoff <= holdoff - 3'd1;
  end

  // Reset seen answers the clk side's reset query. It clears when the query
  // is low and sets, while the query is high, once ready is low and no
  // request is up. Every rise thus follows a query raised after the clk
  // side's last reset, so a level held through an hclk stop is never taken
  // for a later reset. It has no hresetn term, so that a clk side released
  // during hresetn still becomes ready.
  logic reset_query_sync;
  logic reset_seen;

  txps_sync u_sync_reset_query (
    .clk      (hclk),
    .data_in  (reset_query),
    .data_out (reset_query_sync)
  );

  always_ff @(posedge hclk) begin
    if (!reset_query_sync)
      reset_seen <= 1'b0;
    else if (!ready_sync && !request)
      reset_seen <= 1'b1;
  end

  assign host_idle  = !request && !acknowledge_sync && !busy_sync && (holdoff == 3'd0);
  assign host_ready = ready_sync;
  assign host_abort = request && !ready_sync;
  assign host_done  = request && ready_sync && acknowledge_sync;

  // Request word, not reset because the clk side may still be copying it
  // when hresetn falls
  logic        request_clk;
  logic [12:2] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;

  txps_clock_gate u_gate_request (
    .clk         (hclk),
    .enable      (host_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr  <= host_addr;
    request_write <= host_write;
    request_wdata <= host_wdata;
  end

  // ===========================================================================
  // clk side
  // ===========================================================================

  logic request_sync;
  logic reset_seen_sync;
  logic take;
  logic access_done;

  txps_sync u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  txps_sync u_sync_reset_seen (
    .clk      (clk),
    .data_in  (reset_seen),
    .data_out (reset_seen_sync)
  );

  // Reset query: cleared by rst_n, raised once the clk side sees reset seen
  // low, and held until the next reset. Ready rises only on a reset seen
  // that answers it.
  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_query <= 1'b0;
    else if (!reset_seen_sync)
      reset_query <= 1'b1;
  end

  assign take        = ready && request_sync && !busy;
  assign access_done = access_valid && (regs_done || store_done);

  // Handshake. Ready rises once the hclk side has answered the reset query,
  // having seen ready low with no request up, so no request raised before
  // or during rst_n is taken.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready        <= 1'b0;
      busy         <= 1'b0;
      acknowledge  <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      if (reset_query && reset_seen_sync && !request_sync)
        ready <= 1'b1;
      if (take) begin
        busy         <= 1'b1;
        access_valid <= 1'b1;
      end
      if (access_done) begin
        access_valid <= 1'b0;
        acknowledge  <= 1'b1;
      end
      if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
        busy        <= 1'b0;
      end
    end
  end

  // Request copy
  logic copy_clk;

  txps_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (take || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!reset_n) begin
      access_addr  <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else begin
      access_addr  <= request_addr;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // Response word, not reset because the hclk side may still read it after
  // rst_n while the old acknowledge is in its synchronizer
  logic        response_clk;
  logic        response_error;
  logic [31:0] response_rdata;

  txps_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= regs_done && regs_error;
    response_rdata <= store_done ? store_rdata : regs_rdata;
  end

  assign host_error = response_error;
  assign host_rdata = response_rdata;

endmodule
