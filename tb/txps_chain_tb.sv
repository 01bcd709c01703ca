// =============================================================================
// txps_chain_tb.sv: column of txps copies on one sync bus
// =============================================================================

`timescale 1ns / 1ps

module txps_chain_tb;

  // ---------------------------------------------------------------------------
  // Column and frame plan
  // ---------------------------------------------------------------------------

  localparam int    COPIES        = 16;
  localparam int    LONE_COPY     = 5;
  localparam int    FRAME_CYCLES  = 256;
  localparam int    FIRST_FRAME   = 100;
  localparam int    HISTORY       = 16384;
  localparam int    WATCHDOG      = 20000;
  localparam int    LATE_LIMIT    = 15 + 64 + 3;
  localparam int    EARLY_LIMIT   = 3 + 64 + 1;
  localparam string COLUMN_FILE   = "tests/cases/column.hex";

  localparam logic [12:0] VERSION_ADDR = 13'h1000;
  localparam logic [12:0] DELAY_ADDR   = 13'h1004;
  localparam logic [12:0] STATUS_ADDR  = 13'h100C;

  // Versions with a single tap h[0] in both phases, so each sample is h[0]
  // times its own symbol and the tap set can be read back from every cycle
  localparam int SET_ZERO = 0;
  localparam int SET_A    = 1;
  localparam int SET_B    = 2;

  localparam int VERSION_A = 1;
  localparam int VERSION_B = 2;

  function automatic int gain(int set);
    return (set == SET_A) ? 1 : (set == SET_B) ? 2 : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks, resets and shared pins
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // A copy may also be reset alone
  logic [COPIES-1:0] copy_rst_n = '1;

  // The sample period comes from +period_ns, 1.0 ns by default
  real period_ns = 1.0;
  int  clk_half_ps = 500;

  // hclk keeps its own period at either sample period and runs 2 ps slow,
  // so its phase drifts against clk. Its edges lie on odd picoseconds and
  // those of clk on even ones, so the two never meet.
  initial begin
    #0.301;
    forever begin
      hclk = 1'b1;
      #1.0;
      hclk = 1'b0;
      #1.002;
    end
  end

  logic [31:0] sym_data = '0;
  logic        sym_valid = 1'b0;
  logic        sym_frame = 1'b0;

  logic [COPIES:0]        sync_frame;
  logic [COPIES:0]        sync_swap;
  logic [COPIES:0][7:0]   sync_time;

  logic                   request_frame = 1'b0;
  logic                   request_swap = 1'b0;
  logic [7:0]             request_time = '0;

  assign sync_frame[0] = request_frame;
  assign sync_swap[0]  = request_swap;
  assign sync_time[0]  = request_time;

  logic [COPIES-1:0]        ahb_sel = '0;
  logic [12:0]              ahb_addr = '0;
  logic [1:0]               ahb_trans = '0;
  logic                     ahb_write = 1'b0;
  logic [2:0]               ahb_size = 3'd2;
  logic [31:0]              ahb_wdata = '0;
  logic                     ahb_ready;
  logic [COPIES-1:0]        ahb_readyout;
  logic [COPIES-1:0][31:0]  ahb_rdata;
  logic [COPIES-1:0]        ahb_resp;
  logic [COPIES-1:0]        data_phase = '0;

  // A write may go to several copies at once, and the bus waits for all
  assign ahb_ready = &(ahb_readyout | ~data_phase);

  logic [COPIES-1:0][319:0] smp_data;
  logic [COPIES-1:0]        smp_valid;

  // ---------------------------------------------------------------------------
  // Column
  // ---------------------------------------------------------------------------

  for (genvar copy = 0; copy < COPIES; copy++) begin : column
    logic [7:0] scan_out;

    txps dut (
      .clk            (clk),
      .rst_n          (rst_n & copy_rst_n[copy]),
      .hclk           (hclk),
      .hresetn        (hresetn),
      .sym_data       (sym_data),
      .sym_valid      (sym_valid),
      .sym_frame      (sym_frame),
      .smp_data       (smp_data[copy]),
      .smp_valid      (smp_valid[copy]),
      .sync_in_frame  (sync_frame[copy]),
      .sync_in_swap   (sync_swap[copy]),
      .sync_in_time   (sync_time[copy]),
      .sync_out_frame (sync_frame[copy+1]),
      .sync_out_swap  (sync_swap[copy+1]),
      .sync_out_time  (sync_time[copy+1]),
      .ahb_sel        (ahb_sel[copy]),
      .ahb_addr       (ahb_addr),
      .ahb_trans      (ahb_trans),
      .ahb_write      (ahb_write),
      .ahb_size       (ahb_size),
      .ahb_wdata      (ahb_wdata),
      .ahb_ready      (ahb_ready),
      .ahb_readyout   (ahb_readyout[copy]),
      .ahb_rdata      (ahb_rdata[copy]),
      .ahb_resp       (ahb_resp[copy]),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        (8'd0),
      .scan_out       (scan_out)
    );
  end

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns %s", $realtime, message);
  endfunction

  // Where edges of the two clocks meet, the simulator alone decides which
  // domain moves first
  realtime clk_edge_time = -1.0;
  realtime hclk_edge_time = -2.0;

  always @(clk) begin
    if ($realtime > 0.0) begin
      clk_edge_time = $realtime;
      if (clk_edge_time == hclk_edge_time) fail("an edge of clk meets an edge of hclk");
    end
  end

  always @(hclk) begin
    if ($realtime > 0.0) begin
      hclk_edge_time = $realtime;
      if (hclk_edge_time == clk_edge_time) fail("an edge of hclk meets an edge of clk");
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol stream and sync bus
  // ---------------------------------------------------------------------------

  // cycle counts clk edges. Pins driven at edge n belong to cycle n and are
  // taken at edge n+1.
  int          cycle = 0;
  logic [31:0] sent [HISTORY];
  logic [31:0] random_state = 32'h2545_F491;
  logic        stream_on = 1'b0;
  int          request_cycle = -1;
  logic [7:0]  request_stamp = '0;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic is_frame(int at);
    return at >= FIRST_FRAME && (at - FIRST_FRAME) % FRAME_CYCLES == 0;
  endfunction

  function automatic int frame_index(int at);
    return (at - FIRST_FRAME) / FRAME_CYCLES;
  endfunction

  function automatic int frame_cycle(int index);
    return FIRST_FRAME + index * FRAME_CYCLES;
  endfunction

  always @(posedge clk) begin
    logic [31:0] noise;

    check_outputs();
    cycle++;

    sent[cycle % HISTORY] = random_word();
    sym_valid <= stream_on;
    sym_frame <= stream_on && is_frame(cycle);
    sym_data  <= sent[cycle % HISTORY];

    // Frame or swap alone never arms, so both appear on the bus as noise
    noise = random_word();
    request_frame <= noise[0] & noise[1];
    request_swap  <= !noise[0] & noise[1];
    request_time  <= noise[15:8];
    if (cycle == request_cycle) begin
      request_frame <= 1'b1;
      request_swap  <= 1'b1;
      request_time  <= request_stamp;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample monitor
  // ---------------------------------------------------------------------------

  int                delays [COPIES];
  logic              steady = 1'b0;
  logic [COPIES-1:0] watched = '1;
  int                active_set [COPIES];
  int                swaps [COPIES];
  int                swap_cycle [COPIES];
  int                first_swap_cycle [COPIES];

  initial begin
    for (int copy = 0; copy < COPIES; copy++) begin
      active_set[copy] = SET_ZERO;
      swaps[copy] = 0;
      swap_cycle[copy] = -1;
      first_swap_cycle[copy] = -1;
    end
  end

  function automatic logic [319:0] expected_samples(int set, logic [31:0] symbols);
    logic [319:0] samples;
    int           level_real;
    int           level_imag;
    for (int index = 0; index < 8; index++) begin
      level_real = symbols[4 * index + 3] ? -1 : 1;
      level_imag = symbols[4 * index + 1] ? -1 : 1;
      if (symbols[4 * index + 2]) level_real *= 3;
      if (symbols[4 * index]) level_imag *= 3;
      for (int phase = 0; phase < 2; phase++) begin
        samples[40 * index + 20 * phase +: 20] = {10'(gain(set) * level_imag),
                                                  10'(gain(set) * level_real)};
      end
    end
    return samples;
  endfunction

  // Outputs of the cycle that ends at this edge, matched against the tap
  // sets on the symbols of its input cycle
  function automatic void check_outputs();
    int output_cycle;
    int input_cycle;
    int set;
    if (!steady) return;
    for (int copy = 0; copy < COPIES; copy++) begin
      if (!watched[copy]) continue;
      output_cycle = cycle;
      input_cycle = output_cycle - 7 - delays[copy];
      if (smp_valid[copy] !== 1'b1) begin
        fail($sformatf("copy %0d: smp_valid low in cycle %0d", copy, output_cycle));
        continue;
      end
      set = -1;
      for (int candidate = SET_ZERO; candidate <= SET_B; candidate++) begin
        if (smp_data[copy] === expected_samples(candidate, sent[input_cycle % HISTORY]))
          set = candidate;
      end
      if (set < 0) begin
        fail($sformatf("copy %0d: samples of cycle %0d match no tap set", copy, output_cycle));
      end else if (set != active_set[copy]) begin
        if (!is_frame(input_cycle))
          fail($sformatf("copy %0d: taps changed at input cycle %0d, no frame start", copy,
                         input_cycle));
        active_set[copy] = set;
        if (swaps[copy] == 0) first_swap_cycle[copy] = input_cycle;
        swaps[copy]++;
        swap_cycle[copy] = input_cycle;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------

  task automatic transfer(logic [COPIES-1:0] mask, logic write, logic [12:0] addr,
                          logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge hclk);
    data_phase = '0;
    ahb_sel = mask;
    ahb_addr = addr;
    ahb_write = write;
    ahb_trans = 2'b10;
    @(negedge hclk);
    ahb_sel = '0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    data_phase = mask;
    waited = 0;
    while (!(&(ahb_readyout | ~mask))) begin
      @(negedge hclk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("transfer to %04h never completed", addr));
        break;
      end
    end
    if ((ahb_resp & mask) != '0) fail($sformatf("transfer to %04h answered ERROR", addr));
    rdata = '0;
    for (int copy = 0; copy < COPIES; copy++) if (mask[copy]) rdata = ahb_rdata[copy];
  endtask

  task automatic write_all(logic [12:0] addr, logic [31:0] data);
    logic [31:0] unused;
    transfer('1, 1'b1, addr, data, unused);
  endtask

  task automatic write_one(int copy, logic [12:0] addr, logic [31:0] data);
    logic [31:0] unused;
    transfer(COPIES'(1) << copy, 1'b1, addr, data, unused);
  endtask

  task automatic read_one(int copy, logic [12:0] addr, output logic [31:0] data);
    transfer(COPIES'(1) << copy, 1'b0, addr, '0, data);
  endtask

  // Tap h[0] = value in both stores, the other taps of the version zero
  task automatic write_version(int version, int value);
    for (int store = 0; store < 2; store++) begin
      for (int row = 0; row < 4; row++) begin
        write_all(13'(store * 'h800 + (4 * version + row) * 8), row == 0 ? value : 0);
        write_all(13'(store * 'h800 + (4 * version + row) * 8 + 4), 0);
      end
    end
  endtask

  task automatic load_all(int version);
    logic [31:0] status;
    write_all(VERSION_ADDR, version);
    for (int copy = 0; copy < COPIES; copy++) begin
      status = '0;
      for (int attempt = 0; attempt < 20 && !status[17]; attempt++) read_one(copy, STATUS_ADDR, status);
      if (!status[17]) fail($sformatf("copy %0d: version %0d never loaded", copy, version));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  int request_offset = 0;

  // Swap frame of copy k by the rules of the interface definition: the copy
  // arms in cycle c + k + 2 and swaps at the first frame start on its filter
  // input (cycle T + 2 + D) from then on.
  function automatic int predicted_frame(int copy, int request);
    for (int index = 0; index < 64; index++) begin
      if (frame_cycle(index) + delays[copy] - copy >= request) return index;
    end
    return -1;
  endfunction

  // anchor 0 counts the offset from the start of the frame before the
  // target, anchor 1 from the target frame itself
  task automatic run_case(string name, logic in_window, int anchor, int offset, int set);
    int          target;
    int          request;
    int          first;
    int          last;
    int          expected;
    logic        split;
    logic        bad;
    logic [31:0] status;
    string       frames;
    string       wanted;

    for (int copy = 0; copy < COPIES; copy++) swaps[copy] = 0;
    load_all(set == SET_A ? VERSION_A : VERSION_B);

    // The next target frame that leaves room for the request
    target = frame_index(cycle) + 2;
    request = frame_cycle(target - 1 + anchor) + offset + (in_window ? request_offset : 0);
    while (request < cycle + 8) begin
      target++;
      request += FRAME_CYCLES;
    end
    request_stamp = 8'(random_word());
    request_cycle = request;

    // Two frames after the latest possible swap have left every copy
    wait (cycle > frame_cycle(target + 2) + 7 + 64 + 4);

    frames = "";
    wanted = "";
    first = 999;
    last = -999;
    split = 1'b0;
    bad = 1'b0;
    for (int copy = 0; copy < COPIES; copy++) begin
      expected = predicted_frame(copy, request) - target;
      if (expected != predicted_frame(0, request) - target) split = 1'b1;
      wanted = {wanted, $sformatf(" %0d", expected)};
      if (swaps[copy] != 1 || active_set[copy] != set) begin
        fail($sformatf("copy %0d: %0d tap changes, set %0d, expected one change to set %0d",
                       copy, swaps[copy], active_set[copy], set));
        if (swaps[copy] > 0)
          frames = {frames, $sformatf(" %0d?", frame_index(first_swap_cycle[copy]) - target)};
        else
          frames = {frames, " ?"};
        bad = 1'b1;
        continue;
      end
      expected = frame_index(swap_cycle[copy]) - target;
      frames = {frames, $sformatf(" %0d", expected)};
      if (expected < first) first = expected;
      if (expected > last) last = expected;
      if (expected != predicted_frame(copy, request) - target) bad = 1'b1;

      // The taken request cleared MISSED, the swap ARMED and LOADED
      read_one(copy, STATUS_ADDR, status);
      if (status[19:16] !== 4'b0000 || status[15:8] !== request_stamp
          || status[5:0] != (set == SET_A ? VERSION_A : VERSION_B))
        fail($sformatf("copy %0d: STATUS %08h after the swap", copy, status));
    end

    $display("%s: request in cycle %0d, frame %0d starts in cycle %0d (window %0d to %0d)",
             name, request, target, frame_cycle(target), frame_cycle(target - 1) + EARLY_LIMIT,
             frame_cycle(target) - LATE_LIMIT);
    $display("%s: swap frame by copy, relative to it:%s", name, frames);
    if (in_window) begin
      if (bad || first != 0 || last != 0)
        fail($sformatf("%s: the copies did not all swap on the target frame", name));
    end else begin
      $display("%s: expected:%s", name, wanted);
      if (!split) fail($sformatf("%s: the request does not split the column", name));
      if (bad || first == last) fail($sformatf("%s: the copies did not split as expected", name));
    end
  endtask

  // One copy is reset alone after the column has swapped. A request then
  // finds no new version in any copy, and none may swap on it later.
  task automatic reset_one_copy();
    logic [31:0] status;
    logic [31:0] lone_status;
    int          request;

    watched[LONE_COPY] = 1'b0;
    @(negedge clk);
    copy_rst_n[LONE_COPY] = 1'b0;
    repeat (8) @(negedge clk);
    copy_rst_n[LONE_COPY] = 1'b1;
    repeat (20) @(negedge hclk);
    read_one(LONE_COPY, STATUS_ADDR, status);
    if (status !== '0) fail($sformatf("copy %0d: STATUS %08h after its reset", LONE_COPY, status));
    write_one(LONE_COPY, DELAY_ADDR, delays[LONE_COPY]);
    repeat (7 + 64 + 8) @(posedge clk);
    active_set[LONE_COPY] = SET_ZERO;
    watched[LONE_COPY] = 1'b1;

    for (int copy = 0; copy < COPIES; copy++) swaps[copy] = 0;
    request = cycle + 16;
    request_stamp = 8'(random_word());
    request_cycle = request;
    wait (cycle > request + COPIES + 2 * FRAME_CYCLES);
    for (int copy = 0; copy < COPIES; copy++) begin
      read_one(copy, STATUS_ADDR, status);
      if (copy == LONE_COPY) lone_status = status;
      if (status[19:16] !== 4'b1000)
        fail($sformatf("copy %0d: STATUS %08h after a request with no new version", copy, status));
      if (swaps[copy] != 0) fail($sformatf("copy %0d: taps changed with no new version", copy));
    end
    $display("lone reset: request in cycle %0d with no new version, copy %0d STATUS %08h", request,
             LONE_COPY, lone_status);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] column_words [COPIES];
    logic [31:0] value;

    void'($value$plusargs("request_offset=%d", request_offset));
    void'($value$plusargs("period_ns=%f", period_ns));

    // Both halves of clk are an even number of picoseconds, so the sample
    // period is rounded down to a multiple of 4 ps (832 ps for 0.833 ns).
    clk_half_ps = 2 * ($rtoi(period_ns * 1000.0 + 0.5) / 4);
    period_ns = 2 * clk_half_ps / 1000.0;
    $display("txps_chain_tb: clk period %0d ps, hclk high 1000 ps and low 1002 ps", 2 * clk_half_ps);

    $readmemh(COLUMN_FILE, column_words);
    for (int copy = 0; copy < COPIES; copy++) begin
      if ($isunknown(column_words[copy]) || column_words[copy] > 64) begin
        $display("ERROR %s has no bulk delay for copy %0d", COLUMN_FILE, copy);
        $display("CHAIN FAIL");
        $fatal(1);
      end
      delays[copy] = column_words[copy];
    end

    fork
      forever #(clk_half_ps / 1000.0) clk = ~clk;

      begin
        #(WATCHDOG * period_ns);
        fail("watchdog expired");
        $display("CHAIN FAIL");
        $fatal(1);
      end
    join_none

    // Resets, then the stream, the tap stores and the delays
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(negedge hclk);
    @(negedge clk);
    stream_on = 1'b1;

    write_version(VERSION_A, 1);
    write_version(VERSION_B, 2);
    for (int copy = 0; copy < COPIES; copy++) begin
      write_one(copy, DELAY_ADDR, delays[copy]);
      read_one(copy, DELAY_ADDR, value);
      if (value != delays[copy]) fail($sformatf("copy %0d: DELAY reads %0d", copy, value));
    end
    repeat (80) @(posedge clk);
    steady = 1'b1;

    // In the window, then outside it at either end
    run_case("in window, middle", 1'b1, 0, 120, SET_A);
    run_case("in window, last cycle", 1'b1, 1, -LATE_LIMIT, SET_B);
    run_case("in window, first cycle", 1'b1, 0, EARLY_LIMIT, SET_A);
    run_case("late request", 1'b0, 1, -4, SET_B);
    run_case("early request", 1'b0, 0, 30, SET_A);

    // Copy 5 must swap with the column, not at its first frame after the load
    reset_one_copy();
    run_case("after a lone reset", 1'b1, 0, 120, SET_B);

    $display("txps_chain_tb: %0d copies at %0d ps, bulk delays %p, %0d errors", COPIES, 2 * clk_half_ps,
             delays, errors);
    if (errors == 0) begin
      $display("CHAIN PASS");
      $finish;
    end
    $display("CHAIN FAIL");
    $fatal(1);
  end

endmodule
