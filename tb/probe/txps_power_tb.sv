// =============================================================================
// txps_power_tb.sv: sustained stream at a chosen bulk delay
// =============================================================================

// +test=power (the default) streams at the delay of +delay for the power
// probe; +test=sweep streams a short while at each delay from 0 to 64 for
// the gating check.

`timescale 1ns / 1ps

module txps_power_tb;

  // ---------------------------------------------------------------------------
  // Sizes, addresses and limits
  // ---------------------------------------------------------------------------

  localparam int K         = 16;
  localparam int ROWS      = (K + 3) / 4;
  localparam int LATENCY   = 7;
  localparam int MAX_DELAY = 64;

  localparam logic [12:0] STORE_SPAN   = 13'h0800;
  localparam logic [12:0] VERSION_ADDR = 13'h1000;
  localparam logic [12:0] DELAY_ADDR   = 13'h1004;
  localparam logic [12:0] SHIFT_ADDR   = 13'h1008;
  localparam logic [12:0] STATUS_ADDR  = 13'h100C;
  localparam logic [12:0] CLIP_ADDR    = 13'h1010;

  localparam int          VERSION        = 1;
  localparam int          SHIFT          = 3;
  localparam logic [7:0]  STAMP          = 8'h5A;
  localparam logic [31:0] TAP_SEED       = 32'h6D2B_79F5;
  localparam logic [31:0] SYMBOL_SEED    = 32'h3C6E_F372;
  localparam int          FRAME_CYCLES   = 16;
  localparam int          SETTLE_CYCLES  = 32;
  localparam int          MEASURE_CYCLES = 4000;
  localparam int          POLL_CYCLES    = 1000;
  localparam int          TRANSFER_HCLK  = 120;
  localparam int          WATCHDOG_NS    = 30000;
  localparam int          SWEEP_CYCLES   = 128;
  localparam int          SWEEP_STEP_NS  = 5000;
  localparam int          HCLK_HIGH_PS   = 1000;
  localparam int          HCLK_LOW_PS    = 1002;
  localparam int          HCLK_START_PS  = 1001;

  // ---------------------------------------------------------------------------
  // Run options and clocks
  // ---------------------------------------------------------------------------

  real   period_ns = 0.833;
  int    delay = MAX_DELAY;
  string test_name = "power";
  int    clk_half_ps;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [31:0]  sym_data = '0;
  logic         sym_valid = 1'b0;
  logic         sym_frame = 1'b0;
  logic [319:0] smp_data;
  logic         smp_valid;
  logic         sync_in_frame = 1'b0;
  logic         sync_in_swap = 1'b0;
  logic [7:0]   sync_in_time = '0;
  logic         sync_out_frame;
  logic         sync_out_swap;
  logic [7:0]   sync_out_time;
  logic         ahb_sel = 1'b0;
  logic [12:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
  logic [7:0]   scan_out;

  // The slave is alone on its bus, so its own ready closes each data phase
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
    .ahb_ready      (ahb_readyout),
    .ahb_readyout   (ahb_readyout),
    .ahb_rdata      (ahb_rdata),
    .ahb_resp       (ahb_resp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reporting and random numbers
  // ---------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns %s", $realtime, message);
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference filter
  // ---------------------------------------------------------------------------

  int tap_real [2][K];
  int tap_imag [2][K];
  int history_real [K];
  int history_imag [K];

  function automatic int amplitude(logic [1:0] bits);
    return bits[1] ? -(bits[0] ? 3 : 1) : (bits[0] ? 3 : 1);
  endfunction

  function automatic int rounded(int sum);
    return SHIFT > 0 ? (sum + (1 << (SHIFT - 1))) >>> SHIFT : sum;
  endfunction

  function automatic logic [9:0] saturated(int value);
    if (value > 511) return 10'h1FF;
    if (value < -512) return 10'h200;
    return 10'(value);
  endfunction

  function automatic logic outside(int value);
    return value > 511 || value < -512;
  endfunction

  // Samples of one valid cycle; the history runs newest first
  function automatic logic [319:0] filter_cycle(logic [31:0] symbols, output logic clipped);
    logic [319:0] samples;
    int           sum_real;
    int           sum_imag;
    int           slot;
    samples = '0;
    clipped = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int k = K - 1; k > 0; k--) begin
        history_real[k] = history_real[k - 1];
        history_imag[k] = history_imag[k - 1];
      end
      history_real[0] = amplitude(symbols[4 * i + 2 +: 2]);
      history_imag[0] = amplitude(symbols[4 * i +: 2]);
      for (int phase = 0; phase < 2; phase++) begin
        sum_real = 0;
        sum_imag = 0;
        for (int k = 0; k < K; k++) begin
          sum_real += tap_real[phase][k] * history_real[k] - tap_imag[phase][k] * history_imag[k];
          sum_imag += tap_real[phase][k] * history_imag[k] + tap_imag[phase][k] * history_real[k];
        end
        slot = 2 * i + phase;
        samples[20 * slot +: 10] = saturated(rounded(sum_real));
        samples[20 * slot + 10 +: 10] = saturated(rounded(sum_imag));
        clipped |= outside(rounded(sum_real)) | outside(rounded(sum_imag));
      end
    end
    return samples;
  endfunction

  // ---------------------------------------------------------------------------
  // Symbol stream and sample check
  // ---------------------------------------------------------------------------

  logic         streaming = 1'b0;
  logic         checking = 1'b0;
  logic         arm_request = 1'b0;
  logic [31:0]  symbol_state = '0;
  logic [31:0]  last_samples = '0;
  longint       cycle = 0;
  longint       stream_cycles = 0;
  longint       first_input = -1;
  longint       first_output = -1;
  longint       output_cycles = 0;
  longint       nonzero_cycles = 0;
  longint       changed_cycles = 0;
  longint       model_clips = 0;
  logic [319:0] expected_data [$];
  longint       expected_cycle [$];

  // Every cycle is counted at the falling edge of clk. What is driven there
  // and what is seen there belong to the cycle that the next rising edge
  // closes, so a latency is a plain difference of counts.
  always @(negedge clk) begin
    logic clipped;
    cycle++;

    if (checking) begin
      if (expected_cycle.size() > 0 && expected_cycle[0] == cycle) begin
        if (smp_valid !== 1'b1) begin
          fail($sformatf("no samples in cycle %0d, due %0d cycles after their symbols", cycle,
                         LATENCY + delay));
        end else if (smp_data !== expected_data[0]) begin
          fail($sformatf("samples of cycle %0d differ from the reference filter", cycle));
        end
        if (smp_data !== '0) nonzero_cycles++;
        if (smp_data !== last_samples) changed_cycles++;
        last_samples = smp_data;
        if (first_output < 0) first_output = cycle;
        output_cycles++;
        void'(expected_cycle.pop_front());
        void'(expected_data.pop_front());
      end else if (smp_valid !== 1'b0) begin
        fail($sformatf("smp_valid is %b in cycle %0d with no samples due", smp_valid, cycle));
      end else if (smp_data !== '0) begin
        fail($sformatf("smp_data is not zero in cycle %0d while smp_valid is low", cycle));
      end
    end

    sym_valid = 1'b0;
    sym_frame = 1'b0;
    symbol_state = next_random(symbol_state);
    sym_data = symbol_state;
    sync_in_frame = 1'b0;
    sync_in_swap = 1'b0;
    if (streaming) begin
      sym_valid = 1'b1;
      sym_frame = stream_cycles % FRAME_CYCLES == 0;
      sync_in_frame = sym_frame;
      sync_in_time = 8'(stream_cycles / FRAME_CYCLES);
      if (first_input < 0) first_input = cycle;
      expected_data.push_back(filter_cycle(sym_data, clipped));
      expected_cycle.push_back(cycle + LATENCY + delay);
      model_clips += clipped;
      stream_cycles++;
    end

    // A swap request is frame and swap together on the sync bus
    if (arm_request) begin
      sync_in_frame = 1'b1;
      sync_in_swap = 1'b1;
      sync_in_time = STAMP;
      arm_request = 1'b0;
    end
  end

  task automatic clk_wait(int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------

  // Inputs change at falling edges of hclk and outputs are read there, so
  // the value seen is the one that the next rising edge samples.
  task automatic transfer(input logic write, input logic [12:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge hclk);
    while (ahb_readyout !== 1'b1) @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = write;
    ahb_size = 3'd2;

    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = write ? wdata : '0;
    waited = 0;
    while (ahb_readyout !== 1'b1 && waited < TRANSFER_HCLK) begin
      @(negedge hclk);
      waited++;
    end
    if (waited >= TRANSFER_HCLK) fail($sformatf("transfer to %04h never completed", addr));
    rdata = ahb_rdata;
    error = ahb_resp;
  endtask

  task automatic write_word(logic [12:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    transfer(1'b1, addr, data, ignored, error);
    if (error !== 1'b0) fail($sformatf("write of %08h to %04h answered ERROR", data, addr));
  endtask

  task automatic read_word(logic [12:0] addr, output logic [31:0] data);
    logic error;
    transfer(1'b0, addr, '0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %04h answered ERROR", addr));
  endtask

  function automatic logic [31:0] status_word(logic loading, logic loaded, logic armed,
                                              logic [7:0] stamp, logic [5:0] active);
    return {12'd0, 1'b0, armed, loaded, loading, stamp, 2'd0, active};
  endfunction

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  // Each clock runs while its reset is low. rst_n rises between clock edges
  // and passes the synchronizer, and hresetn rises on an hclk edge.
  logic hreset_release = 1'b0;

  always @(posedge hclk) hresetn <= hreset_release;

  task automatic reset_both();
    fork
      clk_wait(20);
      repeat (8) @(posedge hclk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hreset_release = 1'b1;
    @(posedge hclk);
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    logic        error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      transfer(1'b0, VERSION_ADDR, '0, value, error);
      if (error === 1'b0) return;
    end
    fail("clk side never became ready");
  endtask

  // Both stores get a random complex tap in every slot of the version's rows
  task automatic load_taps();
    logic [31:0] tap_state;
    logic [63:0] row;
    logic [12:0] addr;
    tap_state = TAP_SEED;
    for (int phase = 0; phase < 2; phase++) begin
      for (int line = 0; line < ROWS; line++) begin
        tap_state = next_random(tap_state);
        row[31:0] = tap_state;
        tap_state = next_random(tap_state);
        row[63:32] = tap_state;
        for (int slot = 0; slot < 4; slot++) begin
          tap_real[phase][4 * line + slot] = int'($signed(row[16 * slot +: 8]));
          tap_imag[phase][4 * line + slot] = int'($signed(row[16 * slot + 8 +: 8]));
        end
        addr = 13'(phase * STORE_SPAN + (ROWS * VERSION + line) * 8);
        write_word(addr, row[31:0]);
        write_word(addr + 13'd4, row[63:32]);
      end
    end
  endtask

  task automatic check_register(logic [12:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    read_word(addr, value);
    if (value !== expected) fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic load_version();
    logic [31:0] status;
    write_word(VERSION_ADDR, VERSION);
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_word(STATUS_ADDR, status);
      if (status[17] && !status[16]) return;
    end
    fail("LOADED never set after the VERSION write");
  endtask

  task automatic arm_swap();
    @(negedge clk);
    arm_request = 1'b1;
    clk_wait(4);
    check_register(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b1, STAMP, 6'd0), "STATUS after the request");
  endtask

  // ---------------------------------------------------------------------------
  // Power run
  // ---------------------------------------------------------------------------

  task automatic test_power(int measure_cycles);
    logic [31:0] value;
    longint      start;
    longint      next_poll;

    // Model state, set here for the same reason as the seed
    history_real = '{default: 0};
    history_imag = '{default: 0};
    last_samples = '0;
    first_input = -1;
    first_output = -1;
    output_cycles = 0;
    nonzero_cycles = 0;
    changed_cycles = 0;
    model_clips = 0;
    stream_cycles = 0;

    reset_both();
    wait_ready();
    load_taps();
    write_word(SHIFT_ADDR, SHIFT);
    write_word(DELAY_ADDR, delay);
    check_register(SHIFT_ADDR, SHIFT, "SHIFT");
    check_register(DELAY_ADDR, delay, "DELAY");
    load_version();
    arm_swap();
    write_word(CLIP_ADDR, 1);

    // The armed swap takes the frame mark of the first cycle at the filter input
    @(negedge clk);
    checking = 1'b1;
    streaming = 1'b1;
    clk_wait(LATENCY + delay + SETTLE_CYCLES);
    if (first_output < 0) fail("no samples after the bulk delay and the filter filled");
    $display("FIGURE stream_start_ns %0d", $time);

    // Software polls STATUS now and then, as it would in a column
    start = cycle;
    next_poll = start + POLL_CYCLES;
    while (cycle < start + measure_cycles) begin
      @(negedge clk);
      if (cycle >= next_poll && cycle + POLL_CYCLES / 4 < start + measure_cycles) begin
        check_register(STATUS_ADDR, status_word(1'b0, 1'b0, 1'b0, STAMP, 6'(VERSION)),
                       "STATUS in the stream");
        next_poll += POLL_CYCLES;
      end
    end
    $display("FIGURE workload_end_ns %0d", $time);

    // Drain, then compare the clip count of the whole stream
    @(negedge clk);
    streaming = 1'b0;
    clk_wait(LATENCY + delay + 8);
    checking = 1'b0;
    read_word(CLIP_ADDR, value);
    if (value[31:16] != 16'(model_clips) || value[0] != (model_clips > 0))
      fail($sformatf("CLIP reads %08h, the reference filter clipped %0d cycles", value, model_clips));

    if (first_output - first_input != LATENCY + delay)
      fail($sformatf("first samples %0d cycles after their symbols, expected %0d",
                     first_output - first_input, LATENCY + delay));
    if (expected_cycle.size() != 0) fail($sformatf("%0d sample cycles never came", expected_cycle.size()));
    if (output_cycles != stream_cycles) fail("fewer sample cycles than symbol cycles");
    if (nonzero_cycles * 10 < output_cycles * 9) fail("most samples are zero");
    if (changed_cycles * 10 < output_cycles * 9) fail("most samples repeat those of the cycle before");
    $display("txps_power_tb: delay %0d, latency %0d cycles, %0d symbol cycles, %0d sample cycles, %0d not zero, %0d changed, %0d clipped",
             delay, first_output - first_input, stream_cycles, output_cycles, nonzero_cycles, changed_cycles,
             model_clips);
  endtask

  // ---------------------------------------------------------------------------
  // Sweep of every delay
  // ---------------------------------------------------------------------------

  // The stream of the power run at each delay from 0 to 64 in turn, each
  // from a reset of both domains, so that the gating check (tb/gating.mk)
  // sees the bulk-delay files' clocks at every delay.
  task automatic test_sweep();
    for (int value = 0; value <= MAX_DELAY; value++) begin
      if (value > 0) begin
        @(negedge clk);
        rst_n = 1'b0;
        hreset_release = 1'b0;
      end
      delay = value;
      test_power(SWEEP_CYCLES);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("delay=%d", delay));

    // The generator state is seeded here, in a process of its own. Verilator
    // 5.046 turned the same seed, given as a declaration initializer, into a
    // local of the stream process that started at zero, so the symbols were
    // all zero in its builds.
    symbol_state = SYMBOL_SEED;

    // Both halves of clk are an even number of picoseconds, and every hclk
    // edge falls on an odd one, so the two clocks never share an edge.
    clk_half_ps = 2 * ($rtoi(period_ns * 1000.0) / 4);

    fork
      forever #(clk_half_ps / 1000.0) clk = ~clk;

      begin
        #(HCLK_START_PS / 1000.0);
        forever begin
          hclk = 1'b1;
          #(HCLK_HIGH_PS / 1000.0);
          hclk = 1'b0;
          #(HCLK_LOW_PS / 1000.0);
        end
      end

      begin
        #((test_name == "sweep" ? SWEEP_STEP_NS * (MAX_DELAY + 1) : WATCHDOG_NS) * 1.0);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (delay < 0 || delay > MAX_DELAY) fail($sformatf("+delay=%0d is outside 0 to %0d", delay, MAX_DELAY));
    else if (test_name == "power") test_power(MEASURE_CYCLES);
    else if (test_name == "sweep") test_sweep();
    else fail($sformatf("unknown test %s", test_name));

    $display("txps_power_tb: %s, %0d errors", test_name, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
