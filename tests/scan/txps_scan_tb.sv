// =============================================================================
// txps_scan_tb.sv: flush of a known pattern through every chain
// =============================================================================

`timescale 1ns/1ps

module txps_scan_tb;

  localparam int  CHAINS = 8;
  localparam int  DEPTH  = 4096;
  localparam real PERIOD = 10.0;
  localparam int  SHOWN  = 5;

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire  [319:0]      smp_data;
  wire               smp_valid;
  wire               sync_out_frame;
  wire               sync_out_swap;
  wire  [7:0]        sync_out_time;
  wire               ahb_readyout;
  wire  [31:0]       ahb_rdata;
  wire               ahb_resp;

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------

  // The tester holds both resets high and every functional input low while
  // it shifts.
  txps dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .hclk           (hclk),
    .hresetn        (1'b1),
    .sym_data       (32'h0),
    .sym_valid      (1'b0),
    .sym_frame      (1'b0),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .sync_in_frame  (1'b0),
    .sync_in_swap   (1'b0),
    .sync_in_time   (8'h0),
    .sync_out_frame (sync_out_frame),
    .sync_out_swap  (sync_out_swap),
    .sync_out_time  (sync_out_time),
    .ahb_sel        (1'b0),
    .ahb_addr       (13'h0),
    .ahb_trans      (2'b00),
    .ahb_write      (1'b0),
    .ahb_size       (3'b010),
    .ahb_wdata      (32'h0),
    .ahb_ready      (1'b1),
    .ahb_readyout   (ahb_readyout),
    .ahb_rdata      (ahb_rdata),
    .ahb_resp       (ahb_resp),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks shift at 100 MHz on the same edges
  always #(PERIOD / 2) begin
    clk  = ~clk;
    hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Chain lengths, inversions and patterns
  // ---------------------------------------------------------------------------

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          sent   [CHAINS][DEPTH];
  logic [15:0] lfsr   [CHAINS];
  int unsigned cycles;

  int unsigned checked [CHAINS];
  int unsigned wrong   [CHAINS];
  int unsigned early   [CHAINS];
  int unsigned failed;

  function automatic logic [15:0] next_lfsr(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    int unsigned longest = 0;
    int unsigned value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "no length or inversion given for chain %0d", chain);
      end
      invert[chain] = value[0];
      lfsr[chain]   = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      if (length[chain] == 0 || length[chain] + 64 > DEPTH)
        $fatal(1, "chain %0d length %0d out of range", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + 64;

    // -------------------------------------------------------------------------
    // Shift and compare
    // -------------------------------------------------------------------------

    // After t shifts the last flop holds the bit sent at shift t - length.
    // Flops start unknown, so scan_out must still be unknown one shift
    // before that, which proves that the chain is no shorter.
    for (int unsigned t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t + 1 == length[chain] && !$isunknown(scan_out[chain])) begin
          early[chain]++;
          $display("chain %0d: scan_out is %b after %0d shifts, before any pattern bit can arrive",
                   chain, scan_out[chain], t);
        end
        if (t >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][t - length[chain]] ^ invert[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= SHOWN)
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, t,
                       scan_out[chain], sent[chain][t - length[chain]] ^ invert[chain]);
          end
        end

        sent[chain][t] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain]    = next_lfsr(lfsr[chain]);
      end

      @(posedge clk);
      #(PERIOD / 4);
    end

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d invert %0d checked %0d wrong %0d early %0d", chain,
               length[chain], invert[chain], checked[chain], wrong[chain], early[chain]);
      if (wrong[chain] != 0 || early[chain] != 0 || checked[chain] == 0)
        failed++;
    end
    if (failed != 0)
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN FLUSH PASS: %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
