// =============================================================================
// txps_reset_tb.sv: control outputs known after both resets
// =============================================================================

`timescale 1ns/1ps

module txps_reset_tb;

  localparam real CLK_PERIOD  = 1.0;
  localparam real HCLK_PERIOD = 2.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  ACTED_CYCLES = 6;
  localparam int  WAIT_LIMIT   = 64;
  localparam int  SHOWN        = 5;
  localparam logic [12:0] ADDR_STATUS = 13'h100C;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic [31:0]  sym_data = '0;
  logic         sym_valid = 1'b0;
  logic         sym_frame = 1'b0;
  wire  [319:0] smp_data;
  wire          smp_valid;

  logic         sync_in_frame = 1'b0;
  logic         sync_in_swap = 1'b0;
  logic [7:0]   sync_in_time = '0;
  wire          sync_out_frame;
  wire          sync_out_swap;
  wire  [7:0]   sync_out_time;

  logic         ahb_sel = 1'b0;
  logic [12:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'b010;
  logic [31:0]  ahb_wdata = '0;
  wire          ahb_readyout;
  wire  [31:0]  ahb_rdata;
  wire          ahb_resp;
  // The slave is alone on the bus, so HREADY follows HREADYOUT. It is held
  // known, so that an unknown HREADYOUT is reported and not spread.
  wire          ahb_ready = (ahb_readyout === 1'b1);

  wire  [7:0]   scan_out;

  txps dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .sym_frame      (sym_frame),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .sync_in_frame  (sync_in_frame),
    .sync_in_swap   (sync_in_swap),
    .sync_in_time   (sync_in_time),
    .sync_out_frame (sync_out_frame),
    .sync_out_swap  (sync_out_swap),
    .sync_out_time  (sync_out_time),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_rdata      (ahb_rdata),
    .ahb_resp       (ahb_resp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2)  clk  = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // ---------------------------------------------------------------------------
  // Checks on every clk cycle once both resets have acted
  // ---------------------------------------------------------------------------

  localparam int OUTPUTS = 6;
  string       names   [OUTPUTS] = '{"smp_valid", "ahb_readyout", "ahb_resp",
                                     "sync_out_frame", "sync_out_swap", "sync_out_time"};
  int unsigned unknown [OUTPUTS];
  int unsigned nonzero;
  int unsigned timeouts;
  int unsigned checked;
  bit          checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] known;
      known = {!$isunknown(sync_out_time), !$isunknown(sync_out_swap), !$isunknown(sync_out_frame),
               !$isunknown(ahb_resp), !$isunknown(ahb_readyout), !$isunknown(smp_valid)};
      checked++;
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (!known[output_index]) begin
          unknown[output_index]++;
          if (unknown[output_index] <= SHOWN)
            $display("%0t: %s is unknown", $time, names[output_index]);
        end
      end
      if (smp_valid === 1'b0 && smp_data !== '0) begin
        nonzero++;
        if (nonzero <= SHOWN)
          $display("%0t: smp_data is %h while smp_valid is low", $time, smp_data);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(CLK_PERIOD / 4);
  endtask

  task automatic hclk_cycle();
    @(posedge hclk);
    #(HCLK_PERIOD / 4);
  endtask

  task automatic read_status();
    int waited = 0;
    hclk_cycle();
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr  = ADDR_STATUS;
    ahb_write = 1'b0;
    while (ahb_readyout !== 1'b1 && waited < WAIT_LIMIT) begin
      hclk_cycle();
      waited++;
    end
    timeouts += (waited == WAIT_LIMIT);
    hclk_cycle();
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    waited    = 0;
    while (ahb_readyout !== 1'b1 && waited < WAIT_LIMIT) begin
      hclk_cycle();
      waited++;
    end
    timeouts += (waited == WAIT_LIMIT);
    $display("%0t: STATUS read ends with ahb_resp %b after %0d wait states", $time, ahb_resp, waited);
  endtask

  initial begin
    int unsigned failed;
    $timeformat(-9, 1, " ns", 8);

    // Both resets low with the clocks running. rst_n passes two synchronizer
    // stages before it resets the clk domain, so the checks start a few
    // cycles later.
    clk_cycles(ACTED_CYCLES);
    checking = 1'b1;
    clk_cycles(RESET_CYCLES - ACTED_CYCLES);
    @(negedge hclk);
    rst_n   = 1'b1;
    hresetn = 1'b1;

    // Idle, then symbols, a register read and a changing sync bus
    clk_cycles(16);
    fork
      begin
        for (int cycle = 0; cycle < 48; cycle++) begin
          sym_valid     = 1'b1;
          sym_frame     = (cycle % 16 == 0);
          sym_data      = $urandom;
          sync_in_frame = (cycle % 16 == 8);
          sync_in_time  = cycle[7:0];
          clk_cycles(1);
        end
        sym_valid     = 1'b0;
        sym_frame     = 1'b0;
        sync_in_frame = 1'b0;
      end
      read_status();
    join
    clk_cycles(32);

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------

    failed = nonzero + timeouts;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      $display("RESET output %s checked %0d unknown %0d", names[output_index], checked, unknown[output_index]);
      failed += unknown[output_index];
    end
    $display("RESET output smp_data checked %0d nonzero %0d", checked, nonzero);
    $display("RESET output status_read checked 1 timeout %0d", timeouts);
    if (failed != 0)
      $error("RESET CHECK FAIL: %0d faults in %0d cycles", failed, checked);
    else
      $display("RESET CHECK PASS: %0d cycles", checked);
    $finish;
  end

endmodule
