// =============================================================================
// txps_tb.sv: self-checking top-level testbench of txps
// =============================================================================

`timescale 1ns / 1ps

module txps_tb;

  import txps_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int    WATCHDOG       = 60000;
  localparam int    SWEEP_WATCHDOG = 300000;
  localparam int    TRANSFER_LIMIT = 48;
  localparam int    READY_HCLK     = 12;
  localparam int    LOAD_SLACK     = 64;
  localparam int    MAX_HYPOTHESES = 256;
  localparam int    MAX_MESSAGES   = 40;
  localparam int    VECTOR_WORDS   = 65536;
  localparam string VECTOR_FILE    = "tests/cases/txps_vectors.hex";
  localparam int    HCLK_PERIOD_PS = 2000;
  localparam int    HCLK_SWEEP_PS  = 2;
  localparam int    HCLK_CYCLE_PS  = HCLK_PERIOD_PS + HCLK_SWEEP_PS;
  localparam int    EDGE_SKEW_PS   = 2;

  // ---------------------------------------------------------------------------
  // Run options and clocks
  // ---------------------------------------------------------------------------

  real   period_ns = 1.0;
  int    clk_half_ps = 500;
  int    hclk_start_ps = 701;
  string test_name = "workload";
  int    seed = 1;
  int    watchdog_cycles = WATCHDOG;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  // hclk stops, each held low in place of a rising edge
  longint  hclk_pause_ps = 0;
  realtime pause_starts [$];
  realtime pause_ends [$];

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
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = '0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reporting and random numbers
  // ---------------------------------------------------------------------------

  int          errors = 0;
  longint      sample_checks = 0;
  longint      response_checks = 0;
  int          vector_checks = 0;
  int          aborted_transfers = 0;
  int          most_hypotheses = 1;
  logic [31:0] random_state [3] = '{32'h1234_5678, 32'h9abc_def1, 32'h0fed_cba9};

  localparam int RANDOM_CLK  = 0;
  localparam int RANDOM_BUS  = 1;
  localparam int RANDOM_TEST = 2;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_MESSAGES) $display("ERROR %0.1f ns [%s] %s", $realtime, test_name, message);
    if (errors == MAX_MESSAGES) $display("ERROR further messages suppressed");
  endfunction

  function automatic logic [31:0] random_word(int source);
    logic [31:0] value;
    value = random_state[source];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[source] = value;
    return value;
  endfunction

  function automatic int random_below(int source, int limit);
    return int'(random_word(source) % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Edge check
  // ---------------------------------------------------------------------------

  // Where an edge of clk meets one of hclk, or a reset falls on either, the
  // simulator alone decides which domain moves first. The initial values
  // of both clocks count as no edge.
  realtime clk_edge_time = -1.0;
  realtime hclk_edge_time = -2.0;
  realtime drop_time = -3.0;
  realtime hclk_rise_time = 0.0;

  always @(clk) begin
    if ($realtime > 0.0) begin
      clk_edge_time = $realtime;
      if (clk_edge_time == hclk_edge_time) fail("an edge of clk meets an edge of hclk");
      if (clk_edge_time == drop_time) fail("a reset falls at an edge of clk");
    end
  end

  always @(hclk) begin
    if ($realtime > 0.0) begin
      hclk_edge_time = $realtime;
      if (hclk) hclk_rise_time = $realtime;
      if (hclk_edge_time == clk_edge_time) fail("an edge of hclk meets an edge of clk");
      if (hclk_edge_time == drop_time) fail("a reset falls at an edge of hclk");
    end
  end

  // Phase of the present time in the cycle of each clock
  function automatic real clk_phase();
    return ($realtime - clk_rise_time) / period_ns;
  endfunction

  function automatic real hclk_phase();
    return ($realtime - hclk_rise_time) * 1000.0 / HCLK_PERIOD_PS;
  endfunction

  function automatic void note_drop();
    drop_time = $realtime;
    if (drop_time == clk_edge_time || drop_time == hclk_edge_time)
      fail("a reset falls at a clock edge");
  endfunction

  // ---------------------------------------------------------------------------
  // Shared models of registers and tap stores
  // ---------------------------------------------------------------------------

  // Register values as read over AHB, with a second value where an aborted
  // transfer may or may not have taken effect
  logic [5:0]  version_reg = '0;
  logic [6:0]  delay_reg = '0;
  logic [2:0]  shift_reg = '0;
  logic [31:0] register_alt [3] = '{default: '0};
  logic        register_has_alt [3] = '{default: 1'b0};
  logic [31:0] holding = '0;
  logic        holding_known = 1'b1;

  // A row cut by a reset may also hold one of up to two other values
  logic [63:0] store_row [2][256];
  logic [63:0] store_alt [2][256][2];
  int          store_alts [2][256];
  logic        store_known [2][256];

  // Edges in reset, entries into reset and the edge of the last entry
  int          clk_resets = 0;
  int          clk_entries = 0;
  realtime     entry_time = -1.0;
  logic        clk_in_reset = 1'b1;
  realtime     rst_fall_time = 0.0;
  realtime     rst_rise_time = 0.0;

  initial begin
    for (int store = 0; store < 2; store++) begin
      for (int row = 0; row < 256; row++) begin
        store_row[store][row] = '0;
        store_alt[store][row] = '{default: '0};
        store_alts[store][row] = 0;
        store_known[store][row] = 1'b0;
      end
    end
  end

  function automatic int register_index(logic [12:0] addr);
    return (addr == VERSION_ADDR) ? 0 : (addr == DELAY_ADDR) ? 1 : 2;
  endfunction

  function automatic logic [31:0] register_value(logic [12:0] addr);
    if (addr == VERSION_ADDR) return {26'd0, version_reg};
    if (addr == DELAY_ADDR) return {25'd0, delay_reg};
    return {29'd0, shift_reg};
  endfunction

  function automatic void set_register(logic [12:0] addr, logic [31:0] data);
    if (addr == VERSION_ADDR) version_reg = data[5:0];
    else if (addr == DELAY_ADDR) delay_reg = data[6:0];
    else shift_reg = data[2:0];
  endfunction

  function automatic logic [31:0] stored_register(logic [12:0] addr, logic [31:0] data);
    if (addr == VERSION_ADDR) return {26'd0, data[5:0]};
    if (addr == DELAY_ADDR) return {25'd0, clamp_delay(data)};
    return {29'd0, clamp_shift(data)};
  endfunction

  function automatic void reset_registers();
    version_reg = '0;
    delay_reg = '0;
    shift_reg = '0;
    holding = '0;
    holding_known = 1'b1;
    for (int index = 0; index < 3; index++) register_has_alt[index] = 1'b0;
  endfunction

  logic unknown_load_reported = 1'b0;

  function automatic tap_set_t version_taps(logic [5:0] version);
    logic [1:0][3:0][63:0] rows;
    for (int store = 0; store < 2; store++) begin
      for (int row = 0; row < 4; row++) begin
        rows[store][row] = store_row[store][4 * version + row];
        if (row < ROWS && (!store_known[store][4 * version + row]
                           || store_alts[store][4 * version + row] > 0)
            && !unknown_load_reported) begin
          fail($sformatf("bench loads version %0d with an unknown row", version));
          unknown_load_reported = 1'b1;
        end
      end
    end
    return taps_of_rows(rows);
  endfunction

  // ---------------------------------------------------------------------------
  // Clk-domain scoreboard
  // ---------------------------------------------------------------------------

  // The clk side keeps a set of hypotheses of the state. A transfer whose
  // edge in the clk domain is unknown spawns one at each candidate edge, and
  // every output cycle removes those that disagree with the pins.
  state_t hypotheses [$];

  typedef struct {
    logic        open;
    logic [12:0] addr;
    logic        write;
    logic [31:0] data;
    int          mode;
  } operation_t;

  localparam int CLOSE_DONE  = 0;
  localparam int CLOSE_MAYBE = 1;
  localparam int CLOSE_NONE  = 2;
  localparam int CLOSE_READ  = 3;

  operation_t operations [$];
  logic        operation_open = 1'b0;
  logic        operation_blocked = 1'b0;
  logic [12:0] operation_addr = '0;
  logic        operation_write = 1'b0;
  logic [31:0] operation_data = '0;
  realtime     load_deadline = 0.0;
  logic        load_deadline_set = 1'b0;

  logic        bus_frame = 1'b0;
  logic        bus_swap = 1'b0;
  logic [7:0]  bus_time = '0;
  logic        bus_known = 1'b0;
  logic        rst_first = 1'b1;
  logic        rst_second = 1'b1;
  longint      cycle = 0;

  initial begin
    state_t start;
    start = '0;
    hypotheses.push_back(start);
  end

  function automatic void merge_hypotheses();
    state_t kept [$];
    logic   duplicate;
    foreach (hypotheses[index]) begin
      duplicate = 1'b0;
      foreach (kept[other]) if (kept[other] == hypotheses[index]) duplicate = 1'b1;
      if (!duplicate) kept.push_back(hypotheses[index]);
    end
    if (kept.size() > most_hypotheses) most_hypotheses = kept.size();
    if (kept.size() > MAX_HYPOTHESES) begin
      fail($sformatf("bench holds %0d hypotheses", kept.size()));
      kept = kept[0:MAX_HYPOTHESES-1];
    end
    hypotheses = kept;
  endfunction

  function automatic string sample_text(logic [19:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[9:0]), $signed(sample[19:10]));
  endfunction

  function automatic void check_samples();
    state_t kept [$];
    state_t first;
    int     sample;
    if (!hypotheses[0].known) return;
    sample_checks++;

    // Samples are zero in every cycle without smp_valid
    if (smp_valid !== 1'b1 && smp_data !== '0)
      fail($sformatf("smp_data is not zero while smp_valid is %b", smp_valid));

    foreach (hypotheses[index]) begin
      if (hypotheses[index].out_valid === smp_valid && hypotheses[index].out_data === smp_data)
        kept.push_back(hypotheses[index]);
    end
    if (kept.size() > 0) begin
      hypotheses = kept;
      return;
    end

    first = hypotheses[0];
    sample = 0;
    for (int index = 15; index >= 0; index--) begin
      if (first.out_data[20 * index +: 20] !== smp_data[20 * index +: 20]) sample = index;
    end
    fail({$sformatf("samples of cycle %0d: smp_valid %b expected %b, sample %0d is %s expected %s",
                    cycle - 1, smp_valid, first.out_valid, sample,
                    sample_text(smp_data[20 * sample +: 20]),
                    sample_text(first.out_data[20 * sample +: 20])),
          $sformatf(" (%0d hypotheses, delay %0d, shift %0d, version %0d)", hypotheses.size(),
                    first.delay, first.shift, first.active_version)});
  endfunction

  function automatic void check_sync();
    if (!bus_known) return;
    if (sync_out_frame !== bus_frame || sync_out_swap !== bus_swap || sync_out_time !== bus_time)
      fail($sformatf("sync_out %b %b %02h, expected %b %b %02h", sync_out_frame, sync_out_swap,
                     sync_out_time, bus_frame, bus_swap, bus_time));
  endfunction

  function automatic void close_operation(operation_t event_item);
    state_t      kept [$];
    string       seen;
    foreach (hypotheses[index]) begin
      case (event_item.mode)
        CLOSE_DONE:  if (hypotheses[index].op_done) kept.push_back(hypotheses[index]);
        CLOSE_NONE:  if (!hypotheses[index].op_done) kept.push_back(hypotheses[index]);
        CLOSE_READ:  if (hypotheses[index].op_done
                         && hypotheses[index].read_value === event_item.data)
                       kept.push_back(hypotheses[index]);
        default:     kept.push_back(hypotheses[index]);
      endcase
    end
    if (kept.size() == 0) begin
      seen = "";
      foreach (hypotheses[index]) begin
        if (index < 4 && hypotheses[index].op_done)
          seen = {seen, $sformatf(" %08h", hypotheses[index].read_value)};
      end
      if (event_item.mode == CLOSE_READ)
        fail($sformatf("read of %04h returned %08h, expected one of:%s", operation_addr,
                       event_item.data, seen));
      else
        fail($sformatf("write of %04h never took effect in the clk domain", operation_addr));
      kept = hypotheses;
    end
    foreach (kept[index]) begin
      kept[index].op_done = 1'b0;
      kept[index].read_value = '0;
    end
    hypotheses = kept;
    operation_open = 1'b0;
  endfunction

  function automatic void take_operations();
    operation_t event_item;
    while (operations.size() > 0) begin
      event_item = operations.pop_front();
      if (event_item.open) begin
        if (operation_open) fail("bench issued overlapping clk-side operations");
        operation_open = 1'b1;
        operation_blocked = 1'b0;
        operation_addr = event_item.addr;
        operation_write = event_item.write;
        operation_data = event_item.data;
      end else begin
        close_operation(event_item);
      end
    end
  endfunction

  function automatic void spawn_hypotheses();
    int     count;
    state_t next;
    count = hypotheses.size();

    // Load completion at this edge
    for (int index = 0; index < count; index++) begin
      if (hypotheses[index].loading) begin
        next = complete_load(hypotheses[index], version_taps(hypotheses[index].load_version));
        hypotheses.push_back(next);
      end
    end

    // Open transfer executed at this edge. One that was open at a reset edge
    // can only have acted before the reset.
    if (operation_open && !operation_blocked) begin
      for (int index = 0; index < count; index++) begin
        if (!hypotheses[index].op_done) begin
          next = hypotheses[index];
          if (operation_write) next = apply_write(next, operation_addr, operation_data);
          else next = apply_read(next, operation_addr);
          hypotheses.push_back(next);
        end
      end
    end

    // A load must end within its slack
    if (load_deadline_set && $realtime > load_deadline) begin
      state_t kept [$];
      foreach (hypotheses[index]) if (!hypotheses[index].loading) kept.push_back(hypotheses[index]);
      if (kept.size() == 0) begin
        fail("LOADED not set within the load slack");
        kept = hypotheses;
      end
      hypotheses = kept;
      load_deadline_set = 1'b0;
    end
    merge_hypotheses();
  endfunction

  function automatic logic arm_clash();
    foreach (hypotheses[index]) if (frame_next(hypotheses[index])) return 1'b1;
    return 1'b0;
  endfunction

  // True when every hypothesis swaps on the edge at which a request driven
  // now would arm
  function automatic logic swap_due();
    foreach (hypotheses[index]) begin
      if (!hypotheses[index].armed || !frame_next(hypotheses[index])
          || (hypotheses[index].fi.valid && hypotheses[index].fi.frame))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Clk-domain stimulus
  // ---------------------------------------------------------------------------

  localparam int MODE_IDLE   = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_VECTOR = 2;

  // Written by the test at falling edges of clk
  int          stream_mode = MODE_IDLE;
  int          valid_percent = 100;
  int          frame_every = 16;
  int          saturate_percent = 0;
  logic        force_frame = 1'b0;
  logic        sync_random = 1'b1;
  logic        arm_request = 1'b0;
  logic        arm_on_swap = 1'b0;
  logic        arm_sent = 1'b0;
  logic [7:0]  arm_time = '0;
  int          arm_countdown = 0;
  int          rst_hold = 8;
  logic [31:0] fixed_data = '0;
  logic        use_fixed_data = 1'b0;
  int          clip_percent = 0;
  int          frames_since = 0;

  // Symbols for chosen cycles, and a reset that starts at a chosen cycle
  longint      marked_cycles [$];
  logic [31:0] marked_data = '0;
  longint      rst_cycle = -1;
  int          rst_cycle_hold = 0;

  // Edge of the last swap request and the last edge in reset
  longint      request_cycle = -1;
  longint      reset_cycle = -1;

  // Measurements
  logic        measuring = 1'b0;
  longint      measure_cycles = 0;
  longint      measure_valid = 0;
  logic        latency_probe = 1'b0;
  longint      latency_start = -1;
  longint      latency_cycles = -1;
  logic        capture_armed = 1'b0;
  logic [319:0] captured_data = '0;
  logic        gap_probe = 1'b0;
  int          gap_length = 0;
  realtime     clk_rise_time = 0.0;
  logic        watch_armed = 1'b0;
  logic [19:0] watch_sample = '0;
  longint      watch_cycle = -1;

  // Clipping cycles as the scoreboard and the pins show them. The pins tell
  // a clip only under the clip taps with symbols of 1+j and 3+3j alone,
  // where the real part reaches 511 in clipping samples only.
  longint      model_clips = 0;
  longint      pin_clips = 0;

  // Vector replay
  logic [31:0] vector_words [VECTOR_WORDS];
  int          vector_next = 0;
  int          vector_left = 0;
  int          vector_checked = -1;
  logic        vector_done = 1'b0;

  function automatic void check_vector_record();
    int          base;
    logic [31:0] expected;
    logic [319:0] expected_data;
    if (vector_checked < 0) return;
    base = vector_checked;
    expected = vector_words[base + 2];
    for (int word = 0; word < 10; word++) expected_data[32 * word +: 32] = vector_words[base + 3 + word];
    if (smp_valid !== expected[0] || smp_data !== expected_data)
      fail($sformatf("vector record at word %0d: smp_valid %b expected %b, data differs %b",
                     base, smp_valid, expected[0], smp_data !== expected_data));
    if (sync_out_frame !== expected[2] || sync_out_swap !== expected[3]
        || sync_out_time !== expected[15:8])
      fail($sformatf("vector record at word %0d: sync_out differs", base));
    vector_checked = -1;
    vector_checks++;
    if (vector_left == 0) vector_done = 1'b1;
  endfunction

  always @(posedge clk) begin
    slot_t      pins;
    logic       reset_edge;
    logic       request;
    logic [31:0] noise;

    cycle++;

    // Outputs of the cycle that just ended
    check_sync();
    check_samples();
    check_vector_record();
    if (hypotheses[0].known && hypotheses[0].clip_hit) model_clips++;
    if (smp_valid === 1'b1) begin
      for (int sample = 0; sample < 16; sample++) begin
        if (smp_data[20 * sample +: 10] === 10'd511) begin
          pin_clips++;
          break;
        end
      end
    end
    if (measuring) begin
      measure_cycles++;
      if (smp_valid === 1'b1) measure_valid++;
    end
    if (latency_start >= 0 && latency_cycles < 0 && smp_valid === 1'b1)
      latency_cycles = cycle - 1 - latency_start;
    if (capture_armed && smp_valid === 1'b1) begin
      captured_data = smp_data;
      capture_armed = 1'b0;
    end
    if (gap_probe) begin
      if (smp_valid !== 1'b1) gap_length++;
      else if (gap_length > 0) gap_probe = 1'b0;
    end
    if (watch_armed && smp_valid === 1'b1 && smp_data[19:0] === watch_sample) begin
      watch_cycle = cycle - 1;
      watch_armed = 1'b0;
    end
    clk_rise_time = $realtime;

    // Reset synchronizer, two stages, bypassed in test mode
    reset_edge = test_mode ? !rst_n : !rst_second;
    rst_second = rst_first;
    rst_first = rst_n;

    // Step every hypothesis
    take_operations();
    pins.valid = sym_valid;
    pins.frame = sym_frame & sym_valid;
    pins.data = sym_valid ? sym_data : '0;
    request = bus_known && bus_frame && bus_swap;
    foreach (hypotheses[index])
      hypotheses[index] = step(hypotheses[index], pins, reset_edge, request, bus_time);
    bus_frame = sync_in_frame;
    bus_swap = sync_in_swap;
    bus_time = sync_in_time;
    bus_known = 1'b1;
    if (reset_edge && !clk_in_reset) begin
      clk_entries++;
      entry_time = $realtime;
    end
    if (reset_edge && operation_open) operation_blocked = 1'b1;
    clk_in_reset = reset_edge;
    if (request) request_cycle = cycle;
    if (reset_edge) reset_cycle = cycle;
    if (reset_edge) begin
      reset_registers();
      clk_resets++;
    end
    if (!reset_edge) spawn_hypotheses();

    // rst_n
    if (cycle == rst_cycle) rst_hold = rst_cycle_hold;
    if (rst_hold > 0) begin
      if (rst_n) rst_fall_time = $realtime;
      rst_n <= 1'b0;
      rst_hold--;
    end else begin
      if (!rst_n) rst_rise_time = $realtime;
      rst_n <= 1'b1;
    end

    // Symbols
    noise = random_word(RANDOM_CLK);
    sym_valid <= 1'b0;
    sym_frame <= noise[0];
    sym_data <= random_word(RANDOM_CLK);
    if (stream_mode == MODE_RANDOM && random_below(RANDOM_CLK, 100) < valid_percent) begin
      sym_valid <= 1'b1;
      frames_since++;
      if (force_frame || (frame_every > 0 && frames_since >= frame_every)) begin
        sym_frame <= 1'b1;
        frames_since = 0;
        force_frame = 1'b0;
      end else begin
        sym_frame <= 1'b0;
      end
      if (use_fixed_data) begin
        sym_data <= fixed_data;
        if (clip_percent > 0 && random_below(RANDOM_CLK, 100) < clip_percent)
          sym_data <= fixed_data | 32'h5 << 4 * noise[3:1];
      end else if (random_below(RANDOM_CLK, 100) < saturate_percent)
        sym_data <= noise[1] ? 32'hFFFF_FFFF : (noise[2] ? 32'h5555_5555 : 32'hDDDD_DDDD);
      foreach (marked_cycles[index]) if (marked_cycles[index] == cycle) sym_data <= marked_data;
      if (latency_probe) begin
        latency_start = cycle;
        latency_probe = 1'b0;
      end
    end

    // Sync bus
    noise = random_word(RANDOM_CLK);
    sync_in_frame <= sync_random & noise[0];
    sync_in_swap <= sync_random & !noise[0] & noise[1];
    sync_in_time <= sync_random ? noise[15:8] : 8'h00;
    if (arm_countdown > 0) begin
      arm_countdown--;
      if (arm_countdown == 0) begin
        sync_in_frame <= 1'b1;
        sync_in_swap <= 1'b1;
        sync_in_time <= arm_time;
      end
    end else if (arm_request && !arm_sent && !arm_clash()) begin
      sync_in_frame <= 1'b1;
      sync_in_swap <= 1'b1;
      sync_in_time <= arm_time;
      arm_sent = 1'b1;
    end else if (arm_on_swap && !arm_sent && swap_due()) begin
      sync_in_frame <= 1'b1;
      sync_in_swap <= 1'b1;
      sync_in_time <= arm_time;
      arm_sent = 1'b1;
    end

    // Vector replay overrides the generators
    if (stream_mode == MODE_VECTOR && vector_left > 0) begin
      sym_data <= vector_words[vector_next];
      sym_valid <= vector_words[vector_next + 1][0];
      sym_frame <= vector_words[vector_next + 1][1];
      sync_in_frame <= vector_words[vector_next + 1][2];
      sync_in_swap <= vector_words[vector_next + 1][3];
      sync_in_time <= vector_words[vector_next + 1][15:8];
      vector_checked = vector_next;
      vector_next += 13;
      vector_left--;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB master, bus and response checks
  // ---------------------------------------------------------------------------

  localparam int REQ_DUT   = 0;
  localparam int REQ_OTHER = 1;

  localparam int STATE_QUEUED    = 0;
  localparam int STATE_PRESENTED = 1;
  localparam int STATE_ACCEPTED  = 2;
  localparam int STATE_DONE      = 3;

  localparam int RESP_OKAY      = 0;
  localparam int RESP_ERROR     = 1;
  localparam int RESP_ABANDONED = 2;
  localparam int RESP_DROPPED   = 3;

  localparam int EXPECT_OKAY      = 0;
  localparam int EXPECT_ERROR     = 1;
  localparam int EXPECT_ERROR_NOW = 2;
  localparam int EXPECT_EITHER    = 3;

  localparam int DATA_NONE  = 0;
  localparam int DATA_DUT   = 1;
  localparam int DATA_IDLE  = 2;
  localparam int DATA_OTHER = 3;

  typedef struct {
    int          id;
    int          kind;
    logic        write;
    logic [12:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    int          other_wait;
  } request_t;

  request_t    requests [$];
  int          next_id = 0;
  int          result_state [1024];
  int          result_resp [1024];
  logic [31:0] result_data [1024];
  int          result_cycles [1024];
  realtime     result_sampled [1024];
  realtime     result_entry [1024];

  int          hreset_hold = 4;
  logic        hreset_first = 1'b1;
  logic        hreset_second = 1'b1;
  logic        running_in_hreset = 1'b0;
  logic        rdata_cleared = 1'b0;
  logic [1:0]  ready_source = 2'd0;
  logic        other_ready = 1'b1;

  assign ahb_ready = (ready_source == 2'd1) ? ahb_readyout :
                     (ready_source == 2'd2) ? other_ready : 1'b1;

  logic        address_active = 1'b0;
  request_t    address_item;
  int          data_kind = DATA_NONE;
  request_t    data_item;
  int          data_cycles = 0;
  logic        error_first = 1'b0;
  logic        limit_reported = 1'b0;
  int          expect_resp = EXPECT_OKAY;
  logic        data_has_operation = 1'b0;
  int          data_resets = 0;
  int          data_entries = 0;
  logic        data_first_cycle = 1'b0;
  int          other_left = 0;
  logic        slave_known = 1'b0;
  logic [31:0] last_rdata = '0;
  logic        abandoned_pending = 1'b0;
  int          abandoned_wait = 0;
  realtime     data_item_time = 0.0;
  logic        hresetn_before = 1'b0;
  int          rise_transfer = -1;

  // Taken when the data phase starts: a write in flight uses the holding
  // register of that time, and a read cut by rst_n returns the value of then
  logic [31:0] data_holding = '0;
  logic        data_holding_known = 1'b1;
  logic [31:0] data_register = '0;
  logic [31:0] data_register_alt = '0;
  logic        data_register_has_alt = 1'b0;

  initial begin
    for (int index = 0; index < 1024; index++) begin
      result_state[index] = STATE_QUEUED;
      result_resp[index] = RESP_OKAY;
      result_data[index] = '0;
      result_cycles[index] = 0;
      result_sampled[index] = -1.0;
      result_entry[index] = -1.0;
    end
  end

  function automatic logic has_operation(request_t item);
    if (item.write) return item.addr == VERSION_ADDR || item.addr == DELAY_ADDR
                           || item.addr == SHIFT_ADDR || item.addr == CLIP_ADDR;
    return item.addr == STATUS_ADDR || item.addr == CLIP_ADDR;
  endfunction

  function automatic void push_close(int mode, logic [31:0] data);
    operation_t event_item;
    event_item.open = 1'b0;
    event_item.addr = '0;
    event_item.write = 1'b0;
    event_item.data = data;
    event_item.mode = mode;
    operations.push_back(event_item);
  endfunction

  // Time since a moment, less the time in which hclk was stopped
  function automatic realtime hclk_running_since(realtime from);
    realtime running;
    running = $realtime - from;
    foreach (pause_ends[index]) begin
      if (pause_ends[index] > from)
        running -= pause_ends[index] - (pause_starts[index] > from ? pause_starts[index] : from);
    end
    return running;
  endfunction

  // Expected response of a transfer from the clk domain's reset history. A
  // transfer sampled while the domain is in reset gets ERROR and has no
  // effect. One sampled between the fall of rst_n and the entry into reset
  // may be cut, and one sampled after the reset before the clk side is
  // ready again gets ERROR with no effect or completes normally. Only the
  // cycles in which hclk runs count toward the ready limit.
  function automatic int classify(request_t item);
    if (decode_error(item.addr, item.size, item.write)) return EXPECT_ERROR_NOW;
    if (clk_in_reset) return EXPECT_ERROR;
    if (rst_n === 1'b1
        && hclk_running_since(rst_rise_time) > READY_HCLK * HCLK_PERIOD_PS / 1000.0)
      return EXPECT_OKAY;
    return EXPECT_EITHER;
  endfunction

  function automatic void add_store_alt(int store, int row, logic [63:0] content);
    if (!store_known[store][row] || content === store_row[store][row]) return;
    for (int index = 0; index < store_alts[store][row]; index++)
      if (store_alt[store][row][index] === content) return;
    if (store_alts[store][row] == 2) begin
      store_known[store][row] = 1'b0;
      return;
    end
    store_alt[store][row][store_alts[store][row]] = content;
    store_alts[store][row]++;
  endfunction

  // Effect of a write that may or may not have happened. A write cut by a
  // clk-domain reset can only have acted before it, with the holding
  // register of then, and the reset has cleared the registers and the
  // holding register since.
  function automatic void uncertain_effect(request_t item, logic cleared);
    int store;
    int row;
    if (item.addr < VERSION_ADDR) begin
      store = item.addr[11];
      row = item.addr[10:3];
      if (item.addr[2]) begin
        if (!data_holding_known) store_known[store][row] = 1'b0;
        add_store_alt(store, row, {item.wdata, data_holding});
      end else if (!cleared) begin
        holding_known = 1'b0;
      end
    end else if (!cleared && item.addr != STATUS_ADDR && item.addr != CLIP_ADDR) begin
      register_alt[register_index(item.addr)] = stored_register(item.addr, item.wdata);
      register_has_alt[register_index(item.addr)] = 1'b1;
    end
  endfunction

  // An OKAY write took effect on the clk side before any later clk-domain
  // reset, which then cleared the registers and the holding register again
  function automatic void certain_effect(request_t item);
    int store;
    int row;
    if (item.addr < VERSION_ADDR) begin
      store = item.addr[11];
      row = item.addr[10:3];
      if (item.addr[2]) begin
        store_row[store][row] = {item.wdata, data_holding};
        store_known[store][row] = data_holding_known;
        store_alts[store][row] = 0;
      end else if (clk_resets == data_resets) begin
        holding = item.wdata;
        holding_known = 1'b1;
      end
    end else if (clk_resets == data_resets && item.addr != CLIP_ADDR) begin
      set_register(item.addr, stored_register(item.addr, item.wdata));
      register_has_alt[register_index(item.addr)] = 1'b0;
    end
  endfunction

  function automatic void check_read(request_t item, logic [31:0] data, logic cut);
    int          store;
    int          row;
    int          index;
    int          count;
    logic [63:0] kept [3];
    logic [31:0] word;
    string       choices;
    if (item.addr == STATUS_ADDR || item.addr == CLIP_ADDR) return;
    if (item.addr < VERSION_ADDR) begin
      store = item.addr[11];
      row = item.addr[10:3];
      if (!store_known[store][row]) return;

      // Keep the values of the row that agree with the word read
      count = 0;
      choices = "";
      for (index = -1; index < store_alts[store][row]; index++) begin
        kept[count] = index < 0 ? store_row[store][row] : store_alt[store][row][index];
        word = item.addr[2] ? kept[count][63:32] : kept[count][31:0];
        choices = {choices, $sformatf(" %08h", word)};
        if (word === data) count++;
      end
      if (count == 0) begin
        if (store_alts[store][row] > 0) choices = {" one of", choices};
        fail($sformatf("read of %04h returned %08h, expected%s", item.addr, data, choices));
        return;
      end
      store_row[store][row] = kept[0];
      store_alts[store][row] = count - 1;
      for (index = 1; index < count; index++) store_alt[store][row][index - 1] = kept[index];
      return;
    end

    // A read that the clk side completed before rst_n returns the value of then
    if (cut) begin
      if (data !== data_register && !(data_register_has_alt && data === data_register_alt))
        fail($sformatf("read of %04h across rst_n returned %08h, expected %08h", item.addr, data,
                       data_register));
      return;
    end
    index = register_index(item.addr);
    if (register_has_alt[index] && data === register_alt[index]) begin
      set_register(item.addr, data);
      register_has_alt[index] = 1'b0;
    end else if (data !== register_value(item.addr)) begin
      fail($sformatf("read of %04h returned %08h, expected %08h", item.addr, data,
                     register_value(item.addr)));
    end else begin
      register_has_alt[index] = 1'b0;
    end
  endfunction

  // A transfer is cut when rst_n falls after its address phase. The reset
  // has then cleared the registers if the domain has entered it since.
  function automatic void complete(int resp, logic [31:0] data);
    logic cut;
    logic cleared;
    int   id;
    id = data_item.id % 1024;
    cleared = clk_entries != data_entries;
    cut = cleared || rst_fall_time > data_item_time;
    result_resp[id] = resp;
    result_data[id] = data;
    result_cycles[id] = data_cycles;
    result_state[id] = STATE_DONE;

    // A transfer aborted by hresetn finishes on the clk side before this one
    if (abandoned_pending) begin
      push_close(CLOSE_MAYBE, '0);
      abandoned_pending = 1'b0;
    end

    if (resp == RESP_OKAY) begin
      if (expect_resp == EXPECT_ERROR || expect_resp == EXPECT_ERROR_NOW)
        fail($sformatf("transfer to %04h answered OKAY, expected ERROR", data_item.addr));
      if (data_item.write) begin
        certain_effect(data_item);
        if (data_item.addr == VERSION_ADDR && !cut) begin
          load_deadline = $realtime + LOAD_SLACK * period_ns;
          load_deadline_set = 1'b1;
        end
      end else begin
        check_read(data_item, data, cut);
      end
      if (data_has_operation) begin
        if (!data_item.write) push_close(CLOSE_READ, data);
        else push_close(cut ? CLOSE_MAYBE : CLOSE_DONE, '0);
      end
    end else begin
      if (expect_resp == EXPECT_OKAY && !cut)
        fail($sformatf("transfer to %04h answered ERROR, expected OKAY", data_item.addr));
      if (cut && data_item.write && (expect_resp == EXPECT_OKAY || expect_resp == EXPECT_EITHER))
        uncertain_effect(data_item, cleared);
      if (data_has_operation) push_close(cut ? CLOSE_MAYBE : CLOSE_NONE, '0);
    end
    data_kind = DATA_NONE;
  endfunction

  // Returns 1 when an OKAY read completes in this cycle
  function automatic logic check_response();
    logic readyout;
    logic resp;
    readyout = ahb_readyout;
    resp = ahb_resp;
    response_checks++;
    if (data_kind != DATA_DUT) begin
      if (readyout !== 1'b1 || resp !== 1'b0)
        fail($sformatf("slave not idle: ahb_readyout %b ahb_resp %b", readyout, resp));
      return 1'b0;
    end

    data_cycles++;
    if (error_first) begin
      if (readyout !== 1'b1 || resp !== 1'b1)
        fail($sformatf("second ERROR cycle is readyout %b resp %b", readyout, resp));
      if (readyout === 1'b1) complete(RESP_ERROR, ahb_rdata);
      return 1'b0;
    end
    if (readyout === 1'b0 && resp === 1'b0) begin
      if (expect_resp == EXPECT_ERROR_NOW && data_cycles == 1)
        fail($sformatf("transfer to %04h size %0d waits instead of a two-cycle ERROR",
                       data_item.addr, data_item.size));
      if (data_cycles > TRANSFER_LIMIT * (abandoned_pending ? 2 : 1) && !limit_reported) begin
        fail($sformatf("transfer to %04h still waiting after %0d cycles", data_item.addr,
                       data_cycles));
        limit_reported = 1'b1;
      end
      return 1'b0;
    end
    if (readyout === 1'b0 && resp === 1'b1) begin
      error_first = 1'b1;
      return 1'b0;
    end
    if (readyout === 1'b1 && resp === 1'b0) begin
      complete(RESP_OKAY, ahb_rdata);
      return !data_item.write;
    end
    fail($sformatf("transfer to %04h ended with readyout %b resp %b", data_item.addr, readyout,
                   resp));
    complete(RESP_ERROR, ahb_rdata);
    return 1'b0;
  endfunction

  function automatic void abandon_transfers();
    if (data_kind == DATA_DUT) begin
      aborted_transfers++;
      result_resp[data_item.id % 1024] = RESP_ABANDONED;
      result_state[data_item.id % 1024] = STATE_DONE;
      if (data_item.write && !decode_error(data_item.addr, data_item.size, 1'b1))
        uncertain_effect(data_item, clk_entries != data_entries);
      if (data_has_operation) abandoned_pending = 1'b1;
      abandoned_wait = 0;
    end
    if (address_active) begin
      result_resp[address_item.id % 1024] = RESP_DROPPED;
      result_state[address_item.id % 1024] = STATE_DONE;
      address_active = 1'b0;
    end
    data_kind = DATA_NONE;
  endfunction

  function automatic void start_data_phase();
    operation_t event_item;
    data_kind = DATA_NONE;
    data_first_cycle = 1'b0;
    if (!address_active) begin
      if (ahb_sel === 1'b1) data_kind = DATA_IDLE;
      return;
    end
    address_active = 1'b0;
    result_state[address_item.id % 1024] = STATE_ACCEPTED;
    if (address_item.kind == REQ_OTHER) begin
      data_kind = DATA_OTHER;
      other_left = address_item.other_wait;
      result_state[address_item.id % 1024] = STATE_DONE;
      return;
    end
    if (!address_item.trans[1]) begin
      data_kind = DATA_IDLE;
      result_state[address_item.id % 1024] = STATE_DONE;
      return;
    end
    data_kind = DATA_DUT;
    data_item = address_item;
    data_item_time = $realtime;
    result_sampled[address_item.id % 1024] = $realtime;
    result_entry[address_item.id % 1024] = clk_in_reset ? entry_time : -1.0;
    data_cycles = 0;
    error_first = 1'b0;
    limit_reported = 1'b0;
    data_resets = clk_resets;
    data_entries = clk_entries;
    data_first_cycle = 1'b1;
    data_holding = holding;
    data_holding_known = holding_known;
    if (address_item.addr >= VERSION_ADDR && address_item.addr < STATUS_ADDR) begin
      data_register = register_value(address_item.addr);
      data_register_alt = register_alt[register_index(address_item.addr)];
      data_register_has_alt = register_has_alt[register_index(address_item.addr)];
    end
    expect_resp = classify(address_item);
    data_has_operation = expect_resp != EXPECT_ERROR_NOW && expect_resp != EXPECT_ERROR
                         && has_operation(address_item);
    if (data_has_operation) begin
      event_item.open = 1'b1;
      event_item.addr = address_item.addr;
      event_item.write = address_item.write;
      event_item.data = address_item.wdata;
      event_item.mode = CLOSE_DONE;
      operations.push_back(event_item);
    end
  endfunction

  always @(posedge hclk) begin
    logic        ready_now;
    logic        hresetn_now;
    logic        slave_reset;
    logic        read_done;
    logic        drive_reset;
    logic [31:0] noise;
    request_t    item;

    ready_now = ahb_ready;
    hresetn_now = hresetn;

    // The fall of hresetn passes two stages, its rise acts at once
    slave_reset = test_mode === 1'b1 ? hresetn_now !== 1'b1
                                     : hresetn_now !== 1'b1 && hreset_second !== 1'b1;
    hreset_second = hreset_first;
    hreset_first = hresetn_now;

    // Responses of the cycle that just ended
    read_done = 1'b0;
    if (slave_known) begin
      read_done = check_response();
      if (read_done) begin
        last_rdata = ahb_rdata;
        rdata_cleared = 1'b0;
      end else if (ahb_rdata !== last_rdata && running_in_hreset)
        fail($sformatf("ahb_rdata %08h, held %08h: slave reset before the second edge of hresetn",
                       ahb_rdata, last_rdata));
      else if (ahb_rdata !== last_rdata && rdata_cleared)
        fail($sformatf("ahb_rdata %08h, expected zero after the slave reset", ahb_rdata));
      else if (ahb_rdata !== last_rdata)
        fail($sformatf("ahb_rdata %08h changed without an OKAY read, holds %08h", ahb_rdata,
                       last_rdata));
    end
    running_in_hreset = hresetn_now !== 1'b1 && !slave_reset;
    if (abandoned_pending && data_kind == DATA_NONE && requests.size() == 0) begin
      abandoned_wait++;
      if (abandoned_wait > 4 * TRANSFER_LIMIT) begin
        push_close(CLOSE_MAYBE, '0);
        abandoned_pending = 1'b0;
      end
    end

    // Slave reset, or the end of a data phase
    if (slave_reset) begin
      abandon_transfers();
      slave_known = 1'b1;
      last_rdata = '0;
      rdata_cleared = 1'b1;
    end else if (data_kind == DATA_OTHER && ready_now !== 1'b1) begin
      if (other_left > 0) other_left--;
    end else if (ready_now === 1'b1) begin
      start_data_phase();
    end

    // Transfer sampled at the first edge at which hresetn is high again
    if (hresetn_now === 1'b1 && hresetn_before !== 1'b1)
      rise_transfer = data_kind == DATA_DUT ? data_item.id : -1;
    hresetn_before = hresetn_now;

    // hresetn, with the next address phase on the bus when it rises
    drive_reset = hreset_hold > 0;
    if (drive_reset) begin
      hresetn <= 1'b0;
      hreset_hold--;
    end else begin
      hresetn <= 1'b1;
    end

    // Next address phase
    noise = random_word(RANDOM_BUS);
    if (!drive_reset && !address_active && requests.size() > 0) begin
      item = requests.pop_front();
      address_item = item;
      address_active = 1'b1;
      result_state[item.id % 1024] = STATE_PRESENTED;
    end
    if (address_active) begin
      ahb_sel <= address_item.kind == REQ_DUT;
      ahb_addr <= address_item.addr;
      ahb_trans <= address_item.trans;
      ahb_write <= address_item.write;
      ahb_size <= address_item.size;
    end else begin
      // Idle cycles carry random controls but never a transfer to the slave
      ahb_sel <= noise[0];
      ahb_trans <= noise[0] ? {1'b0, noise[1]} : noise[2:1];
      ahb_addr <= noise[15:3];
      ahb_write <= noise[16];
      ahb_size <= noise[19:17];
    end

    // Write data of the first data cycle only
    ahb_wdata <= random_word(RANDOM_BUS);
    if (data_kind == DATA_DUT && data_first_cycle) ahb_wdata <= data_item.wdata;
    data_first_cycle = 1'b0;

    // Ready of the selected slave
    ready_source <= (data_kind == DATA_DUT || data_kind == DATA_IDLE) ? 2'd1 :
                    (data_kind == DATA_OTHER) ? 2'd2 : 2'd0;
    other_ready <= data_kind == DATA_OTHER && other_left == 0;
  end

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------

  task automatic clk_wait(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic hclk_wait(int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic int issue(logic write, logic [12:0] addr, logic [31:0] wdata,
                               logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                               int kind = REQ_DUT, int other_wait = 0);
    request_t item;
    item.id = next_id;
    item.kind = kind;
    item.write = write;
    item.addr = addr;
    item.size = size;
    item.trans = trans;
    item.wdata = wdata;
    item.other_wait = other_wait;
    result_state[next_id % 1024] = STATE_QUEUED;
    requests.push_back(item);
    next_id++;
    return item.id;
  endfunction

  function automatic string response_name(int resp);
    case (resp)
      RESP_OKAY:      return "OKAY";
      RESP_ERROR:     return "ERROR";
      RESP_ABANDONED: return "cut by hresetn";
      RESP_DROPPED:   return "dropped";
      default:        return "never completed";
    endcase
  endfunction

  function automatic void expect_first_after_hreset(int id);
    if (rise_transfer != id)
      fail($sformatf("transfer %0d was not sampled at the first edge after hresetn", id));
  endfunction

  task automatic wait_done(int id, output int resp, output logic [31:0] data);
    int waited;
    waited = 0;
    while (result_state[id % 1024] != STATE_DONE) begin
      @(negedge hclk);
      waited++;
      if (waited > 600) begin
        fail($sformatf("transfer %0d never completed", id));
        resp = -1;
        data = '0;
        return;
      end
    end
    resp = result_resp[id % 1024];
    data = result_data[id % 1024];
  endtask

  task automatic wait_state(int id, int state);
    int waited;
    waited = 0;
    while (result_state[id % 1024] < state && waited < 600) begin
      @(negedge hclk);
      waited++;
    end
  endtask

  task automatic access(logic write, logic [12:0] addr, inout logic [31:0] data,
                        input int expected = RESP_OKAY, input logic [2:0] size = 3'd2);
    int id;
    int resp;
    id = issue(write, addr, data, size);
    wait_done(id, resp, data);
    if (expected >= 0 && resp != expected)
      fail($sformatf("%s of %04h size %0d answered %0d, expected %0d", write ? "write" : "read",
                     addr, size, resp, expected));
  endtask

  task automatic write_word(logic [12:0] addr, logic [31:0] data, int expected = RESP_OKAY);
    logic [31:0] value = '0;
    value = data;
    access(1'b1, addr, value, expected);
  endtask

  task automatic read_word(logic [12:0] addr, output logic [31:0] data,
                           input int expected = RESP_OKAY);
    logic [31:0] value = '0;
    value = '0;
    access(1'b0, addr, value, expected);
    data = value;
  endtask

  function automatic logic [12:0] row_addr(int store, int row, int high);
    return 13'(store * 'h800 + row * 8 + high * 4);
  endfunction

  task automatic write_row(int store, int row, logic [63:0] content);
    write_word(row_addr(store, row, 0), content[31:0]);
    write_word(row_addr(store, row, 1), content[63:32]);
  endtask

  localparam int STYLE_RANDOM  = 0;
  localparam int STYLE_EXTREME = 1;
  localparam int STYLE_SMALL   = 2;
  localparam int STYLE_UNIT    = 3;

  function automatic logic [63:0] make_row(int style);
    logic [63:0] content;
    logic [31:0] noise;
    for (int slot = 0; slot < 4; slot++) begin
      noise = random_word(RANDOM_TEST);
      case (style)
        STYLE_EXTREME: begin
          content[16 * slot +: 8] = noise[1:0] == 0 ? 8'h80 : noise[1:0] == 1 ? 8'h7F :
                                    noise[1:0] == 2 ? 8'h81 : noise[15:8];
          content[16 * slot + 8 +: 8] = noise[3:2] == 0 ? 8'h80 : noise[3:2] == 1 ? 8'h7F :
                                        noise[3:2] == 2 ? 8'h00 : noise[23:16];
        end
        STYLE_SMALL: content[16 * slot +: 16] = {{5{noise[3]}}, noise[2:0], {5{noise[7]}}, noise[6:4]};
        STYLE_UNIT:  content[16 * slot +: 16] = 16'h0001;
        default:     content[16 * slot +: 16] = noise[15:0];
      endcase
    end
    return content;
  endfunction

  task automatic write_version(int version, int style);
    for (int store = 0; store < 2; store++) begin
      for (int row = 0; row < 4; row++) write_row(store, 4 * version + row, make_row(style));
    end
  endtask

  task automatic wait_loaded();
    logic [31:0] status;
    for (int attempt = 0; attempt < 30; attempt++) begin
      read_word(STATUS_ADDR, status);
      if (status[17] && !status[16]) return;
    end
    fail("LOADED never set");
  endtask

  task automatic load_version(int version);
    write_word(VERSION_ADDR, version);
    wait_loaded();
  endtask

  task automatic arm_swap(logic [7:0] stamp);
    arm_time = stamp;
    arm_request = 1'b1;
    while (!arm_sent) @(negedge clk);
    arm_request = 1'b0;
    arm_sent = 1'b0;
  endtask

  task automatic arm_at_swap(logic [7:0] stamp);
    int waited;
    arm_time = stamp;
    arm_on_swap = 1'b1;
    waited = 0;
    while (!arm_sent && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!arm_sent) fail("no swap came for the request in its cycle");
    arm_on_swap = 1'b0;
    arm_sent = 1'b0;
  endtask

  function automatic logic [31:0] status_of(logic missed, logic armed, logic loaded,
                                            logic [7:0] stamp, logic [5:0] version);
    return {12'd0, missed, armed, loaded, 1'b0, stamp, 2'd0, version};
  endfunction

  // Length of the sample gap that a DELAY write leaves in a full stream
  task automatic check_delay_gap(logic [31:0] data, int expected);
    @(negedge clk);
    gap_length = 0;
    gap_probe = 1'b1;
    write_word(DELAY_ADDR, data);
    clk_wait(40 + expected);
    if (gap_length != expected)
      fail($sformatf("DELAY write of %08h left a gap of %0d cycles, expected %0d", data, gap_length,
                     expected));
    gap_probe = 1'b0;
  endtask

  // Latency of the first symbols from an empty pipeline
  task automatic check_latency(int expected);
    set_stream(MODE_IDLE, 0, 10, 0);
    clk_wait(90);
    @(negedge clk);
    latency_start = -1;
    latency_cycles = -1;
    latency_probe = 1'b1;
    force_frame = 1'b1;
    set_stream(MODE_RANDOM, 100, 10, 0);
    clk_wait(expected + 10);
    if (latency_cycles != expected)
      fail($sformatf("latency %0d cycles, expected %0d", latency_cycles, expected));
  endtask

  task automatic wait_ready();
    logic [31:0] value = '0;
    int          id;
    int          resp;
    for (int attempt = 0; attempt < 40; attempt++) begin
      id = issue(1'b0, VERSION_ADDR, '0);
      wait_done(id, resp, value);
      if (resp == RESP_OKAY) return;
    end
    fail("clk side never became ready");
  endtask

  task automatic pulse_rst(int cycles);
    @(negedge clk);
    rst_hold = cycles;
    wait (rst_n === 1'b0);
  endtask

  task automatic wait_rst_release();
    wait (rst_hold == 0);
    wait (rst_n === 1'b1);
  endtask

  task automatic set_stream(int mode, int valid, int frames, int saturate);
    @(negedge clk);
    stream_mode = mode;
    valid_percent = valid;
    frame_every = frames;
    saturate_percent = saturate;
  endtask

  task automatic start_up();
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    hclk_wait(2);
    wait_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Resets between clock edges, row groups and pin checks
  // ---------------------------------------------------------------------------

  // A fall lands an even number of picoseconds, and then 2 ps, after the
  // edge that it is timed from. Edges of clk lie on even picoseconds and
  // those of hclk on odd ones, so a fall timed from one clock never meets an
  // edge of the other.
  function automatic real skewed(real delay_ns);
    int half_ps;
    half_ps = $rtoi(delay_ns * 500.0 + 0.5);
    return (2 * half_ps + EDGE_SKEW_PS) / 1000.0;
  endfunction

  // The clock process then holds the reset low for the given edges
  task automatic drop_rst(real delay_ns, int cycles);
    #(skewed(delay_ns));
    note_drop();
    rst_fall_time = $realtime;
    rst_n <= 1'b0;
    rst_hold = cycles;
  endtask

  task automatic drop_hresetn(real delay_ns, int cycles);
    #(skewed(delay_ns));
    note_drop();
    hresetn <= 1'b0;
    hreset_hold = cycles;
  endtask

  task automatic lift_rst(real delay_ns);
    #(skewed(delay_ns));
    rst_rise_time = $realtime;
    rst_hold = 0;
    rst_n <= 1'b1;
  endtask

  function automatic int neighbour(int row, int bit_index);
    return bit_index < 0 ? row : row ^ (1 << bit_index);
  endfunction

  task automatic wait_all(int ids [$], string what);
    logic [31:0] value;
    int          resp;
    foreach (ids[index]) begin
      wait_done(ids[index], resp, value);
      if (resp != RESP_OKAY) fail($sformatf("%s: transfer %0d answered %0d", what, index, resp));
    end
  endtask

  // A row and every row one address bit away from it, in both stores
  task automatic fill_neighbourhood(int row);
    logic [63:0] content;
    int          ids [$];
    for (int store = 0; store < 2; store++) begin
      for (int bit_index = -1; bit_index < 8; bit_index++) begin
        content = make_row(STYLE_RANDOM);
        ids.push_back(issue(1'b1, row_addr(store, neighbour(row, bit_index), 0), content[31:0]));
        ids.push_back(issue(1'b1, row_addr(store, neighbour(row, bit_index), 1), content[63:32]));
      end
    end
    wait_all(ids, "row fill");
  endtask

  task automatic read_neighbourhood(int row, string what);
    int ids [$];
    for (int store = 0; store < 2; store++) begin
      for (int bit_index = -1; bit_index < 8; bit_index++) begin
        ids.push_back(issue(1'b0, row_addr(store, neighbour(row, bit_index), 0), '0));
        ids.push_back(issue(1'b0, row_addr(store, neighbour(row, bit_index), 1), '0));
      end
    end
    wait_all(ids, what);
  endtask

  // New content for a known row, with both words unlike the old ones
  function automatic logic [63:0] fresh_row(int store, int row);
    logic [63:0] content;
    do content = make_row(STYLE_RANDOM);
    while (content[31:0] == store_row[store][row][31:0] || content[31:0] == '0
           || content[63:32] == store_row[store][row][63:32]);
    return content;
  endfunction

  // Samples of a steady stream of 1+j symbols under the given taps
  function automatic logic [319:0] steady_samples(tap_set_t taps);
    int           real_sum [2];
    int           imag_sum [2];
    int           tap_real;
    int           tap_imag;
    logic [319:0] samples;
    for (int phase = 0; phase < 2; phase++) begin
      real_sum[phase] = 0;
      imag_sum[phase] = 0;
      for (int tap = 0; tap < K; tap++) begin
        tap_real = $signed(taps[phase][tap][7:0]);
        tap_imag = $signed(taps[phase][tap][15:8]);
        real_sum[phase] += tap_real - tap_imag;
        imag_sum[phase] += tap_real + tap_imag;
      end
    end
    for (int sample = 0; sample < 16; sample++)
      samples[20 * sample +: 20] = {shape(imag_sum[sample % 2], shift_reg),
                                    shape(real_sum[sample % 2], shift_reg)};
    return samples;
  endfunction

  // Needs a full stream of fixed zero data, so every symbol is 1+j
  task automatic check_pins(tap_set_t taps, string what);
    @(negedge clk);
    capture_armed = 1'b1;
    wait (!capture_armed);
    if (captured_data !== steady_samples(taps))
      fail($sformatf("%s: samples do not show the expected taps, sample 0 is %s expected %s", what,
                     sample_text(captured_data[19:0]), sample_text(steady_samples(taps)[19:0])));
  endtask

  // ---------------------------------------------------------------------------
  // Clip status
  // ---------------------------------------------------------------------------

  // Tap 0 alone, 127 - 128j in both phases. Symbols of 1+j give 255 - j and
  // never saturate, symbols of 3+3j give 765 - 3j and saturate at shift 0 only.
  localparam logic [63:0] CLIP_ROW         = 64'h0000_0000_0000_807F;
  localparam logic [31:0] CLIP_SYMBOLS     = 32'h5555_5555;
  localparam logic [19:0] PLAIN_AT_SHIFT_1 = {10'd0, 10'd128};
  localparam int          TIMED_WAIT       = 2;
  localparam int          TIMED_EDGES      = 12;

  int timed_reference_ps = -1;
  int timed_margin_ps = 0;
  int timed_phase_ps = 0;

  task automatic write_clip_version(int version);
    for (int store = 0; store < 2; store++) begin
      write_row(store, 4 * version, CLIP_ROW);
      for (int row = 1; row < 4; row++) write_row(store, 4 * version + row, '0);
    end
  endtask

  // A read with wdata on ahb_wdata in its data phase
  task automatic expect_clip(logic [31:0] expected, string what, logic [31:0] wdata = '0);
    logic [31:0] value;
    value = wdata;
    access(1'b0, CLIP_ADDR, value);
    if (value !== expected) fail($sformatf("CLIP %08h %s, expected %08h", value, what, expected));
  endtask

  // Edge 0 is a falling edge of hclk at phase_ps past a rising edge of clk,
  // and edge k the k-th rising edge of hclk after it, in picoseconds from
  // that clk edge
  function automatic int timed_edge(int phase_ps, int k);
    if (k == 0) return phase_ps;
    return phase_ps + HCLK_PERIOD_PS / 2 + HCLK_SWEEP_PS
           + (k - 1) * (HCLK_PERIOD_PS + HCLK_SWEEP_PS);
  endfunction

  // Closest approach of those edges to a rising edge of clk
  function automatic int timed_clearance(int phase_ps);
    int period_ps;
    int offset;
    int clearance;
    period_ps = 2 * clk_half_ps;
    clearance = period_ps;
    for (int k = 0; k <= TIMED_EDGES; k++) begin
      offset = timed_edge(phase_ps, k) % period_ps;
      if (offset < clearance) clearance = offset;
      if (period_ps - offset < clearance) clearance = period_ps - offset;
    end
    return clearance;
  endfunction

  // The reference phase keeps the edges furthest from the rising edges of
  // clk. A phase is taken if each edge lies in the same clk cycle as from
  // the reference and clear of its ends.
  function automatic logic timed_phase_fits(int phase_ps);
    int period_ps;
    int best;
    period_ps = 2 * clk_half_ps;
    if (timed_reference_ps < 0) begin
      best = -1;
      for (int phase = 0; phase < period_ps; phase++) begin
        if (timed_clearance(phase) > best) begin
          best = timed_clearance(phase);
          timed_reference_ps = phase;
        end
      end
      timed_margin_ps = (best / 2 < period_ps / 10) ? best / 2 : period_ps / 10;
    end
    if (timed_clearance(phase_ps) < timed_margin_ps) return 1'b0;
    for (int k = 0; k <= TIMED_EDGES; k++) begin
      if (timed_edge(phase_ps, k) / period_ps != timed_edge(timed_reference_ps, k) / period_ps)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Returns the clk cycle of a falling edge of hclk at a timed phase, with
  // the crossing idle. A transfer issued TIMED_WAIT hclk cycles after such an
  // edge reaches the clk side a fixed number of cycles later, and its answer
  // reaches hclk a fixed number of cycles after that, whatever the ratio of
  // the clocks.
  task automatic timed_start(output longint start);
    int phase_ps;
    hclk_wait(12);
    forever begin
      @(negedge hclk);
      phase_ps = $rtoi(($realtime - clk_rise_time) * 1000.0 + 0.5);
      if (timed_phase_fits(phase_ps)) break;
    end
    timed_phase_ps = phase_ps;
    start = cycle;
  endtask

  // Rising edges of hclk while cycle lies in a range
  longint count_from = -1;
  longint count_until = -1;
  int     counted_edges = 0;

  always @(posedge hclk) if (cycle >= count_from && cycle < count_until) counted_edges++;

  task automatic timed_write(logic [12:0] addr, logic [31:0] data, output int resp);
    logic [31:0] value;
    int          id;
    hclk_wait(TIMED_WAIT);
    id = issue(1'b1, addr, data);
    wait_done(id, resp, value);
  endtask

  task automatic timed_read(logic [12:0] addr, output int resp, output logic [31:0] data);
    int id;
    hclk_wait(TIMED_WAIT);
    id = issue(1'b0, addr, '0);
    wait_done(id, resp, data);
  endtask

  // The cycle that a timed write ends, counted from its start. A SHIFT write
  // from 0 to 1 takes effect at the end of cycle k and the first samples
  // scaled by it are on the pins in cycle k + 2.
  task automatic measure_write_cycle(output longint offset);
    longint start;
    int     resp;
    timed_start(start);
    watch_sample = PLAIN_AT_SHIFT_1;
    watch_cycle = -1;
    watch_armed = 1'b1;
    timed_write(SHIFT_ADDR, 1, resp);
    clk_wait(12);
    offset = watch_cycle - 2 - start;
    if (watch_cycle < 0) fail("the timed SHIFT write never showed on the pins");
    watch_armed = 1'b0;
    write_word(SHIFT_ADDR, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] value = '0;
    longint      clips_at_read;
    int          active;
    int          next;
    real         symbols;

    start_up();
    for (int version = 1; version <= 4; version++)
      write_version(version, version % 2 ? STYLE_RANDOM : STYLE_EXTREME);
    write_word(SHIFT_ADDR, 1);
    load_version(1);
    active = 1;
    arm_swap(8'h11);

    // Stream from an idle pipeline so the first valid cycle gives the latency
    @(negedge clk);
    latency_probe = 1'b1;
    force_frame = 1'b1;
    set_stream(MODE_RANDOM, 100, 16, 10);
    clk_wait(200);
    measuring = 1'b1;
    $display("FIGURE stream_start_ns %0d", $time);

    for (int round = 0; round < 12; round++) begin
      case (round % 4)
        0: write_word(SHIFT_ADDR, random_below(RANDOM_TEST, 8));
        1: begin
          // Rewriting the rows of a loaded version leaves the shadow as loaded
          next = active % 4 + 1;
          load_version(next);
          write_version(next, random_below(RANDOM_TEST, 3));
          read_word(row_addr(0, 4 * next, 0), value);
          read_word(row_addr(1, 4 * next + 3, 1), value);
          arm_swap(8'(random_word(RANDOM_TEST)));
          active = next;
        end
        2: begin
          read_word(STATUS_ADDR, value);
          read_word(CLIP_ADDR, value);
          read_word(row_addr(random_below(RANDOM_TEST, 2), 4 * active + 1, 1), value);
          read_word(SHIFT_ADDR, value);
          read_word(VERSION_ADDR, value);
          read_word(CLIP_ADDR, value);
        end
        default: write_version(active % 4 + 1, random_below(RANDOM_TEST, 3));
      endcase
      clk_wait(100 + random_below(RANDOM_TEST, 100));
    end
    measuring = 1'b0;

    symbols = 8.0 * measure_valid / measure_cycles;
    $display("FIGURE symbols_per_cycle %0.2f", symbols);
    $display("FIGURE latency_cycles %0d", latency_cycles);
    // Power is judged on the sustained stream above, not on the clip count
    // below, whose long saturated stream hardly toggles.
    $display("FIGURE workload_end_ns %0d", $time);
    if (measure_cycles < 1000 || symbols < 8.0) fail("sustained rate below 8 symbols per cycle");
    if (latency_cycles != 7) fail($sformatf("latency %0d cycles, specified 7", latency_cycles));

    // The clip count stops at 65,535. It is cleared with no samples in
    // flight, so the scoreboard keeps a single state through the long stream.
    write_clip_version(5);
    write_word(SHIFT_ADDR, 0);
    load_version(5);
    arm_swap(8'h12);
    clk_wait(40);
    set_stream(MODE_IDLE, 0, 16, 0);
    clk_wait(20);
    write_word(CLIP_ADDR, 1);
    expect_clip(32'h0, "after a clear with no samples");
    @(negedge clk);
    use_fixed_data = 1'b1;
    fixed_data = CLIP_SYMBOLS;
    set_stream(MODE_RANDOM, 100, 16, 0);
    clk_wait(65600);
    set_stream(MODE_IDLE, 0, 0, 0);
    use_fixed_data = 1'b0;
    clk_wait(30);
    expect_clip(32'hFFFF_0001, "after 65,600 saturated cycles");
    expect_clip(32'h0, "after a read of the full count");

    // A read of the saturated count while clips go on returns FFFF0001, and
    // CLIP counts again from its edge. The stream carries one read only,
    // because every read while clipping keeps a hypothesis for each of its
    // candidate edges, and a second one would multiply them.
    @(negedge clk);
    use_fixed_data = 1'b1;
    fixed_data = CLIP_SYMBOLS;
    set_stream(MODE_RANDOM, 100, 16, 0);
    clk_wait(65600);
    pin_clips = 0;
    read_word(CLIP_ADDR, value);
    if (value !== 32'hFFFF_0001)
      fail($sformatf("CLIP %08h read in a saturated stream, expected FFFF0001", value));
    clips_at_read = pin_clips;
    clk_wait(100);
    set_stream(MODE_IDLE, 0, 0, 0);
    use_fixed_data = 1'b0;
    clk_wait(30);
    read_word(CLIP_ADDR, value);
    $display("workload: CLIP %08h after a read in a saturated stream, %0d to %0d clips expected",
             value, pin_clips - clips_at_read, pin_clips);
    if (value[0] !== 1'b1 || value[15:1] !== '0 || value[31:16] < pin_clips - clips_at_read
        || value[31:16] > pin_clips)
      fail($sformatf("CLIP %08h after a read in a saturated stream, expected %0d to %0d clips",
                     value, pin_clips - clips_at_read, pin_clips));
    expect_clip(32'h0, "after a read of the clips since a read in a saturated stream");
  endtask

  task automatic test_reset_clk();
    logic [31:0] value = '0;
    int          id;
    int          resp;

    start_up();
    write_version(7, STYLE_RANDOM);
    write_version(6, STYLE_EXTREME);
    write_word(SHIFT_ADDR, 2);
    write_word(DELAY_ADDR, 3);
    load_version(7);
    arm_swap(8'h21);
    force_frame = 1'b1;
    set_stream(MODE_RANDOM, 90, 8, 10);
    clk_wait(150);
    read_word(STATUS_ADDR, value);
    read_word(SHIFT_ADDR, value);
    read_word(CLIP_ADDR, value);
    if (value[31:16] == 0) fail("no clips counted before rst_n");

    // rst_n alone, then an access in the first cycle after it
    pulse_rst(6 + random_below(RANDOM_TEST, 4));
    wait_rst_release();
    id = issue(1'b0, DELAY_ADDR, '0);
    wait_done(id, resp, value);
    if (resp != RESP_ERROR) fail($sformatf("access right after rst_n answered %0d, expected ERROR", resp));
    wait_ready();
    read_word(DELAY_ADDR, value);
    read_word(SHIFT_ADDR, value);
    read_word(VERSION_ADDR, value);
    read_word(STATUS_ADDR, value);
    if (value != 0) fail($sformatf("STATUS %08h after rst_n", value));
    expect_clip(32'h0, "after rst_n in traffic");
    clk_wait(40);

    // Tap stores keep their contents across rst_n
    read_word(row_addr(1, 4 * 7 + 2, 0), value);
    load_version(7);
    arm_swap(8'h22);
    clk_wait(120);

    // rst_n while a load runs, with a long bulk delay and a swap armed
    read_word(CLIP_ADDR, value);
    if (value[31:16] == 0) fail("no clips counted before the second rst_n");
    write_word(DELAY_ADDR, 40);
    clk_wait(80);
    id = issue(1'b1, VERSION_ADDR, 6);
    wait_state(id, STATE_DONE);
    arm_time = 8'h23;
    arm_countdown = 3;
    pulse_rst(4);
    wait_rst_release();
    wait_ready();
    read_word(DELAY_ADDR, value);
    read_word(STATUS_ADDR, value);
    expect_clip(32'h0, "after rst_n during a load");
    clk_wait(60);
    load_version(6);
    arm_swap(8'h24);
    clk_wait(120);
    read_word(STATUS_ADDR, value);

    // Test mode bypasses the synchronizer, so rst_n acts from its first edge
    @(negedge clk);
    test_mode = 1'b1;
    set_stream(MODE_RANDOM, 100, 8, 10);
    clk_wait(40);
    pulse_rst(5);
    wait_rst_release();
    clk_wait(2);
    wait_ready();
    read_word(STATUS_ADDR, value);
    if (value !== 0) fail($sformatf("STATUS %08h after rst_n in test mode", value));
    load_version(6);
    arm_swap(8'h26);
    clk_wait(40);
    read_word(CLIP_ADDR, value);
    if (value[31:16] == 0) fail("no clips counted before rst_n in test mode");
    pulse_rst(4);
    wait_rst_release();
    wait_ready();
    expect_clip(32'h0, "after rst_n in test mode");
    load_version(7);
    arm_swap(8'h27);
    clk_wait(60);
    @(negedge clk);
    test_mode = 1'b0;
    clk_wait(20);
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(30);
  endtask

  task automatic test_reset_hclk();
    logic [31:0] value = '0;
    logic [31:0] clip;
    int          id;
    int          resp;

    start_up();
    write_version(8, STYLE_RANDOM);
    write_row(1, 200, 64'h0123_4567_89AB_CDEF);
    write_row(0, 201, 64'h0BAD_CAFE_0000_0201);
    write_word(SHIFT_ADDR, 1);
    write_word(DELAY_ADDR, 5);
    load_version(8);
    arm_swap(8'h31);
    force_frame = 1'b1;
    set_stream(MODE_RANDOM, 100, 8, 5);
    clk_wait(100);

    // hresetn alone keeps the clip status. Each read comes with no samples in
    // flight, so the scoreboard's count since the first one is exact.
    set_stream(MODE_IDLE, 0, 8, 5);
    clk_wait(20);
    read_word(CLIP_ADDR, clip);
    if (clip[31:16] == 0) fail("no clips counted before hresetn");
    model_clips = 0;
    set_stream(MODE_RANDOM, 100, 8, 5);
    clk_wait(60);
    set_stream(MODE_IDLE, 0, 8, 5);
    clk_wait(20);
    if (model_clips == 0 || model_clips > 16'hFFFF)
      fail($sformatf("%0d clips before hresetn", model_clips));
    clip = {16'(model_clips), 15'd0, 1'b1};
    @(negedge hclk);
    hreset_hold = 4;
    hclk_wait(8);
    expect_clip(clip, "after hresetn alone");
    expect_clip(32'h0, "after a second read");
    set_stream(MODE_RANDOM, 100, 8, 5);
    clk_wait(40);

    for (int round = 0; round < 6; round++) begin
      // Transfer in flight when hresetn comes, or an idle bus
      case (round)
        0: id = -1;
        1: id = issue(1'b0, row_addr(1, 200, 1), '0);
        2: id = issue(1'b1, SHIFT_ADDR, 3);
        3: id = issue(1'b1, row_addr(0, 201, 1), 32'h5A5A_0000 + round);
        4: id = issue(1'b0, STATUS_ADDR, '0);
        default: id = issue(1'b1, DELAY_ADDR, 9);
      endcase
      if (id >= 0) wait_state(id, STATE_ACCEPTED);
      hclk_wait(round % 3);
      @(negedge hclk);
      hreset_hold = 4 + round % 2;
      hclk_wait(1);

      // Access in the first cycle after hresetn rises. A transfer that
      // follows an aborted register access carries no clk-side operation.
      case (round)
        0, 3: id = issue(1'b1, DELAY_ADDR, 5 + round);
        1: id = issue(1'b0, row_addr(1, 200, 0), '0);
        4: id = issue(1'b0, row_addr(1, 200, 1), '0);
        default: id = issue(1'b0, DELAY_ADDR, '0);
      endcase
      wait_done(id, resp, value);
      expect_first_after_hreset(id);
      if (resp != RESP_OKAY) fail($sformatf("access after hresetn answered %0d", resp));
      read_word(DELAY_ADDR, value);
      read_word(SHIFT_ADDR, value);
      read_word(CLIP_ADDR, value);
      clk_wait(30);
    end
    read_word(row_addr(0, 201, 1), value);
    read_word(row_addr(0, 201, 0), value);
    write_word(row_addr(0, 201, 1), 32'h0F0F_0F0F);
    read_word(row_addr(0, 201, 1), value);
    clk_wait(40);
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(40);
  endtask

  task automatic test_r1_reset_in_flight();
    logic [31:0] value = '0;
    int          id;
    int          resp;

    start_up();
    write_version(10, STYLE_RANDOM);
    write_row(0, 100, 64'hDEAD_BEEF_0BAD_F00D);
    write_word(SHIFT_ADDR, 2);
    load_version(10);
    arm_swap(8'h41);
    force_frame = 1'b1;
    set_stream(MODE_RANDOM, 95, 10, 5);
    clk_wait(80);

    for (int round = 0; round < 5; round++) begin
      read_word(CLIP_ADDR, value);
      if (value[31:16] == 0) fail($sformatf("no clips counted before rst_n in round %0d", round));
      case (round)
        0: begin
          write_word(row_addr(0, 100, 0), 32'h1111_2222);
          id = issue(1'b1, row_addr(0, 100, 1), 32'h3333_4444);
        end
        1: id = issue(1'b1, DELAY_ADDR, 17);
        2: id = issue(1'b1, VERSION_ADDR, 10);
        3: id = issue(1'b1, CLIP_ADDR, 1);
        default: begin
          // A CLIP read with clips to take
          model_clips = 0;
          clk_wait(60);
          if (model_clips == 0) fail("no clips before the CLIP read cut by rst_n");
          id = issue(1'b0, CLIP_ADDR, 32'hFFFF_FFFF);
        end
      endcase

      // rst_n falls while the transfer is on the bus. A read that the clk
      // side completed before the reset may still answer OKAY.
      wait_state(id, STATE_PRESENTED);
      @(negedge clk);
      rst_hold = 10;
      wait_done(id, resp, value);
      if (round < 4 && resp != RESP_ERROR)
        fail($sformatf("write in flight at rst_n answered %0d, expected ERROR", resp));
      if (round == 4) begin
        $display("r1_reset_in_flight: CLIP read cut by rst_n answered %s",
                 resp == RESP_OKAY ? $sformatf("OKAY with %08h", value) : $sformatf("%0d", resp));
        if (resp != RESP_ERROR && resp != RESP_OKAY)
          fail($sformatf("CLIP read in flight at rst_n answered %0d, expected ERROR or OKAY", resp));
      end

      // An access right after the reset, ERROR only while the clk side is not ready
      wait_rst_release();
      id = issue(1'b0, row_addr(0, 100, 1), '0);
      wait_done(id, resp, value);
      wait_ready();
      read_word(row_addr(0, 100, 1), value);
      read_word(row_addr(0, 100, 0), value);
      read_word(DELAY_ADDR, value);
      read_word(VERSION_ADDR, value);
      read_word(STATUS_ADDR, value);
      expect_clip(32'h0, $sformatf("after rst_n in round %0d", round));
      write_word(DELAY_ADDR, 12);
      read_word(DELAY_ADDR, value);
      write_word(DELAY_ADDR, 0);
      load_version(10);
      arm_swap(8'h42 + round);
      clk_wait(60);
    end
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(30);
  endtask

  task automatic test_r2_hreset_behind_load();
    logic [31:0] value = '0;
    int          write_id;
    int          id;
    int          resp;
    int          cut = 0;

    start_up();
    write_version(9, STYLE_RANDOM);
    write_version(20, STYLE_SMALL);
    write_row(0, 120, 64'h0000_0120_0000_0120);
    write_row(1, 200, 64'hFEDC_BA98_7654_3210);
    write_word(DELAY_ADDR, 42);
    write_word(SHIFT_ADDR, 3);
    load_version(9);
    arm_swap(8'h51);
    force_frame = 1'b1;
    set_stream(MODE_RANDOM, 100, 10, 5);
    clk_wait(60);

    for (int offset = 0; offset < 6; offset++) begin
      // Tap-store write queued behind a version load
      write_word(row_addr(0, 120, 0), 32'hA000_0000 + offset);
      void'(issue(1'b1, VERSION_ADDR, offset % 2 ? 9 : 20));
      write_id = issue(1'b1, row_addr(0, 120, 1), 32'hB000_0000 + offset);
      wait_state(write_id, STATE_ACCEPTED);
      hclk_wait(offset);
      @(negedge hclk);
      hreset_hold = 4;
      hclk_wait(1);

      // Read in the first cycle after hresetn: its own data
      id = issue(1'b0, offset % 2 ? row_addr(1, 200, 1) : DELAY_ADDR, '0);
      wait_done(id, resp, value);
      if (resp != RESP_OKAY) fail($sformatf("read after hresetn answered %0d", resp));
      if (value !== (offset % 2 ? 32'hFEDC_BA98 : 32'd42))
        fail($sformatf("read after hresetn returned %08h", value));
      expect_first_after_hreset(id);
      if (result_resp[write_id % 1024] == RESP_ABANDONED) cut++;
      $display("r2_hreset_behind_load: hresetn %0d hclk cycles after the row write was %s %s",
               offset, "accepted, write", response_name(result_resp[write_id % 1024]));

      // The write is whole or absent
      read_word(row_addr(0, 120, 1), value);
      read_word(row_addr(0, 120, 0), value);
      load_version(offset % 2 ? 20 : 9);
      arm_swap(8'h60 + offset);
      clk_wait(40);
    end
    if (cut == 0) fail("hresetn never met the row write in flight");
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(60);
  endtask

  task automatic test_bulk_delay();
    logic [31:0] value = '0;
    int          delays [14] = '{0, 1, 2, 3, 4, 5, 30, 31, 32, 33, 34, 62, 63, 64};
    int          changes [17] = '{5, 5, 40, 0, 0, 64, 64, 1, 33, 33, 2, 3, 4, 2, 31, 32, 5};
    int          repeats [8] = '{1, 5, 31, 32, 33, 63, 64, 0};
    logic [31:0] clamped [5] = '{32'h41, 32'h64, 32'h7F, 32'hFFFF_FFC0, 32'h0000_01E5};
    logic [31:0] shifts [4] = '{32'h6, 32'h7, 32'hFFFF_FFFE, 32'h0000_010F};

    start_up();
    write_version(3, STYLE_RANDOM);
    write_version(15, STYLE_UNIT);
    write_word(SHIFT_ADDR, 3);
    load_version(3);
    arm_swap(8'h71);
    force_frame = 1'b1;
    set_stream(MODE_RANDOM, 85, 10, 0);
    clk_wait(40);

    // Each delay from an empty line
    foreach (delays[index]) begin
      set_stream(MODE_IDLE, 0, 10, 0);
      clk_wait(80);
      write_word(DELAY_ADDR, delays[index]);
      read_word(DELAY_ADDR, value);
      set_stream(MODE_RANDOM, 85, 10, 0);
      clk_wait(60 + delays[index]);
    end

    // Changes in mid-stream, some to the value already held
    set_stream(MODE_RANDOM, 100, 10, 0);
    foreach (changes[index]) begin
      write_word(DELAY_ADDR, changes[index]);
      clk_wait(90 + changes[index]);
    end

    // Rewriting the held value restarts the delay, so a full stream loses D cycles
    foreach (repeats[index]) begin
      write_word(DELAY_ADDR, repeats[index]);
      clk_wait(80 + repeats[index]);
      check_delay_gap(repeats[index], repeats[index]);
      check_delay_gap(repeats[index] | 32'hFFFF_FF80, repeats[index]);
    end

    // Fields above 64 are stored as 64, bits above the field are ignored
    foreach (clamped[index]) begin
      write_word(DELAY_ADDR, clamped[index]);
      read_word(DELAY_ADDR, value);
      if (value !== 32'd64) fail($sformatf("DELAY write of %08h reads %08h", clamped[index], value));
      check_latency(7 + 64);
    end
    write_word(DELAY_ADDR, 32'h0000_0080);
    read_word(DELAY_ADDR, value);
    if (value !== 32'd0) fail($sformatf("DELAY write of 00000080 reads %08h", value));
    check_latency(7);

    // SHIFT above 5 acts as 5: unit taps and symbols of 3+3j give 48+48j before the shift
    load_version(15);
    arm_swap(8'h72);
    @(negedge clk);
    use_fixed_data = 1'b1;
    fixed_data = 32'h5555_5555;
    set_stream(MODE_RANDOM, 100, 10, 0);
    foreach (shifts[index]) begin
      write_word(SHIFT_ADDR, shifts[index]);
      read_word(SHIFT_ADDR, value);
      if (value !== 32'd5) fail($sformatf("SHIFT write of %08h reads %08h", shifts[index], value));
      clk_wait(20);
      @(negedge clk);
      capture_armed = 1'b1;
      clk_wait(2);
      for (int sample = 0; sample < 16; sample++) begin
        if (captured_data[20 * sample +: 20] !== {10'd2, 10'd2})
          fail($sformatf("SHIFT write of %08h: sample %0d is %s, expected (2, 2)", shifts[index],
                         sample, sample_text(captured_data[20 * sample +: 20])));
      end
    end
    use_fixed_data = 1'b0;

    // Values above 64 and bits above the field
    write_word(DELAY_ADDR, 32'h41);
    read_word(DELAY_ADDR, value);
    clk_wait(100);
    write_word(DELAY_ADDR, 32'hFFFF_FF7F);
    read_word(DELAY_ADDR, value);
    write_word(DELAY_ADDR, 32'h0000_0183);
    read_word(DELAY_ADDR, value);
    clk_wait(60);
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(40);
  endtask

  // A clear of CLIP with a single saturated output cycle one cycle before its
  // edge, at it and one cycle after it, then the same for a read, which
  // returns CLIP and clears it. Reads cut by hresetn and by rst_n after their
  // edge, and rst_n at the edge of a clear. The edge is found from the pins
  // with a SHIFT write of the same timing.
  task automatic test_clip_clear();
    logic [31:0] expected;
    logic [31:0] value;
    longint      offset;
    longint      again;
    longint      start;
    longint      clear_cycle;
    realtime     edge_time;
    realtime     sampled_time;
    int          resp;

    start_up();
    write_clip_version(16);
    write_word(DELAY_ADDR, 0);
    write_word(SHIFT_ADDR, 0);
    load_version(16);
    @(negedge clk);
    use_fixed_data = 1'b1;
    fixed_data = '0;
    marked_data = CLIP_SYMBOLS;
    set_stream(MODE_RANDOM, 100, 10, 0);
    arm_swap(8'h74);
    clk_wait(30);
    write_word(CLIP_ADDR, 1);
    expect_clip(32'h0, "with samples that never saturate");

    // The symbol of a clip one cycle before the edge goes on the pins offset - 8
    // cycles after the start, which must lie beyond the two early clips
    measure_write_cycle(offset);
    $display("clip_clear: a timed write ends cycle %0d after its start, %0d ps past a clk edge",
             offset, timed_phase_ps);
    if (offset < 11) fail($sformatf("timed write ends %0d cycles after its start", offset));

    // Two saturated cycles well before the clear, then one next to its edge
    for (int distance = -1; distance <= 1; distance++) begin
      timed_start(start);
      clear_cycle = start + offset;
      marked_cycles = '{start + 1, start + 2, clear_cycle + distance - 7};
      timed_write(CLIP_ADDR, 1, resp);
      clk_wait(20);
      marked_cycles.delete();
      expected = distance < 0 ? 32'h0 : 32'h0001_0001;
      expect_clip(expected,
                  $sformatf("after a clear with a clip %0d cycles from its edge", distance));
    end

    // The same for a read, which returns the two early clips and one in the
    // cycle before its edge
    for (int distance = -1; distance <= 1; distance++) begin
      timed_start(start);
      clear_cycle = start + offset;
      marked_cycles = '{start + 1, start + 2, clear_cycle + distance - 7};
      timed_read(CLIP_ADDR, resp, value);
      expected = distance < 0 ? 32'h0003_0001 : 32'h0002_0001;
      if (resp != RESP_OKAY || value !== expected)
        fail($sformatf("read with a clip %0d cycles from its edge answered %0d with %08h, %s %08h",
                       distance, resp, value, "expected", expected));
      clk_wait(20);
      marked_cycles.delete();
      expected = distance < 0 ? 32'h0 : 32'h0001_0001;
      expect_clip(expected,
                  $sformatf("after a read with a clip %0d cycles from its edge", distance));
      expect_clip(32'h0, $sformatf("after two reads with a clip %0d cycles from the first edge",
                                   distance));
    end

    // hresetn falls within the cycle that the edge of a read ends, so the
    // read is taken there and the slave is reset before it completes. CLIP
    // keeps only the clips of that cycle and the next. The first transfer
    // after the reset must carry no clk-side operation.
    for (int step = 0; step < 3; step++) begin
      timed_start(start);
      clear_cycle = start + offset;
      marked_cycles = '{start + 1, start + 2, clear_cycle - 7, clear_cycle - 6};
      fork
        timed_read(CLIP_ADDR, resp, value);
        begin
          wait (cycle == clear_cycle);
          edge_time = $realtime + period_ns;
          @(negedge clk);
          drop_hresetn(0.2 * step * period_ns, 4);
          @(posedge hclk);
          sampled_time = $realtime;
        end
      join
      $display("clip_clear: hresetn fell %0d ps before the edge of a read and %0d ps %s %s",
               $rtoi((edge_time - drop_time) * 1000.0 + 0.5),
               $rtoi((sampled_time - drop_time) * 1000.0 + 0.5), "before a rising hclk edge, read",
               response_name(resp));
      if (resp != RESP_ABANDONED)
        fail($sformatf("read of CLIP cut by hresetn answered %0d with %08h", resp, value));
      read_word(DELAY_ADDR, value);
      clk_wait(20);
      marked_cycles.delete();
      expect_clip(32'h0002_0001, $sformatf("after a read cut by hresetn %0.1f cycles before its edge",
                                           0.5 - 0.2 * step));
      expect_clip(32'h0, "after a read that followed a read cut by hresetn");
    end

    measure_write_cycle(again);
    if (again != offset) fail($sformatf("timed write moved from %0d to %0d cycles", offset, again));

    // rst_n reaches the domain at the edge of the clear, with a clip in its cycle
    timed_start(start);
    clear_cycle = start + offset;
    marked_cycles = '{start + 1, start + 2, clear_cycle - 7};
    rst_cycle_hold = 6;
    rst_cycle = clear_cycle - 2;
    timed_write(CLIP_ADDR, 1, resp);
    if (resp != RESP_ERROR)
      fail($sformatf("clear at the edge of rst_n answered %0d, expected ERROR", resp));
    wait_rst_release();
    rst_cycle = -1;
    marked_cycles.delete();
    wait_ready();
    expect_clip(32'h0, "after rst_n at the edge of a clear");

    // rst_n reaches the domain one to six edges after the edge of a read. The
    // clk side has completed the read, so it returns what it read, the clip
    // of the cycle before its edge included, and rst_n clears CLIP. The
    // acknowledge is up only until the reset, and if no hclk edge comes in
    // that time the read ends with ERROR.
    for (int late = 1; late <= 6; late++) begin
      load_version(16);
      arm_swap(8'h80 + 8'(late));
      clk_wait(20);
      timed_start(start);
      clear_cycle = start + offset;
      marked_cycles = '{start + 1, start + 2, clear_cycle - 8};
      rst_cycle_hold = 6;
      rst_cycle = clear_cycle + late - 2;
      count_from = clear_cycle + 1;
      count_until = clear_cycle + late + 1;
      counted_edges = 0;
      timed_read(CLIP_ADDR, resp, value);
      $display("clip_clear: rst_n %0d edges after the edge of a read, %0d hclk edges %s %s", late,
               counted_edges, "while it was acknowledged, read", response_name(resp));
      if (counted_edges == 0 && resp != RESP_ERROR)
        fail($sformatf("read cut by rst_n %0d edges after its own answered %0d, %s", late, resp,
                       "expected ERROR with no hclk edge while it was acknowledged"));
      if (counted_edges > 0 && (resp != RESP_OKAY || value !== 32'h0003_0001))
        fail($sformatf("read cut by rst_n %0d edges after its own answered %0d with %08h, %s",
                       late, resp, value, "expected OKAY with 00030001"));
      wait_rst_release();
      rst_cycle = -1;
      marked_cycles.delete();
      wait_ready();
      expect_clip(32'h0, $sformatf("after rst_n %0d edges after the edge of a read", late));
    end
    use_fixed_data = 1'b0;
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(30);
  endtask

  // Reads of CLIP at random gaps in a long stream of clipping and plain
  // cycles, with 0, all ones or random data on ahb_wdata, among reads of
  // every other register, of rows and of unmapped addresses, and writes of
  // CLIP without bit 0. The counts read must add up to the clipping cycles
  // of the stream. In a second stream, writes of 1 join them: the counts
  // read since the last such write lie between the clips since its
  // completion and those since its issue.
  task automatic test_clip_reads();
    logic [31:0] value;
    longint      returned;
    longint      issued;
    longint      low;
    longint      high;
    longint      stop;
    int          reads;
    int          clears;
    int          others;
    int          action;

    start_up();
    write_clip_version(17);
    write_word(DELAY_ADDR, 0);
    write_word(SHIFT_ADDR, 0);
    load_version(17);
    @(negedge clk);
    use_fixed_data = 1'b1;
    fixed_data = '0;
    set_stream(MODE_RANDOM, 100, 10, 0);
    arm_swap(8'hB7);
    clk_wait(30);
    set_stream(MODE_IDLE, 0, 10, 0);
    clk_wait(20);
    write_word(CLIP_ADDR, 1);
    expect_clip(32'h0, "before the streams of reads");

    for (int phase = 0; phase < 2; phase++) begin
      @(negedge clk);
      model_clips = 0;
      pin_clips = 0;
      returned = 0;
      low = 0;
      high = 0;
      reads = 0;
      clears = 0;
      others = 0;
      clip_percent = 40;
      set_stream(MODE_RANDOM, 90, 10, 0);
      stop = cycle + (phase == 0 ? 6000 : 3000);
      while (cycle < stop) begin
        clk_wait(random_below(RANDOM_TEST, 40));
        action = random_below(RANDOM_TEST, 10);
        case (action)
          0, 1, 2, 3: begin
            // Data on ahb_wdata: none, all ones, or random
            value = action == 0 ? '0 : action == 1 ? '1 : random_word(RANDOM_TEST);
            access(1'b0, CLIP_ADDR, value);
            if (value[15:1] !== '0 || value[0] !== (value[31:16] != 0))
              fail($sformatf("CLIP %08h read in a stream", value));
            returned += value[31:16];
            reads++;
          end
          4: begin
            if (phase == 1) begin
              issued = model_clips;
              write_word(CLIP_ADDR, random_word(RANDOM_TEST) | 32'h1);
              low = model_clips;
              high = issued;
              returned = 0;
              clears++;
            end else begin
              read_word(STATUS_ADDR, value);
              others++;
            end
          end
          5: begin
            read_word(VERSION_ADDR + 13'(4 * random_below(RANDOM_TEST, 4)), value);
            others++;
          end
          6: begin
            read_word(row_addr(random_below(RANDOM_TEST, 2), 4 * 17 + random_below(RANDOM_TEST, 4),
                               random_below(RANDOM_TEST, 2)), value);
            others++;
          end
          7: begin
            write_word(CLIP_ADDR, random_word(RANDOM_TEST) & ~32'h1);
            others++;
          end
          8: begin
            read_word(13'h1014 + 13'(4 * random_below(RANDOM_TEST, 1019)), value, RESP_ERROR);
            others++;
          end
          default: begin
            value = '0;
            if (random_word(RANDOM_TEST) % 2)
              read_word(CLIP_ADDR + 13'(1 + random_below(RANDOM_TEST, 3)), value, RESP_ERROR);
            else
              access(1'b0, CLIP_ADDR, value, RESP_ERROR, 3'(random_below(RANDOM_TEST, 2)));
            others++;
          end
        endcase
      end

      // The last read comes with no samples in flight
      set_stream(MODE_IDLE, 0, 10, 0);
      clk_wait(30);
      read_word(CLIP_ADDR, value);
      returned += value[31:16];
      reads++;
      $display("clip_reads: %0d reads, %0d clears and %0d other transfers; %0d clips read, %s",
               reads, clears, others, returned,
               $sformatf("%0d to %0d expected", model_clips - low, model_clips - high));
      $display("clip_reads: %0d clipping cycles by the scoreboard, %0d at the pins", model_clips,
               pin_clips);
      if (pin_clips != model_clips)
        fail($sformatf("%0d clipping cycles at the pins, %0d by the scoreboard", pin_clips,
                       model_clips));
      if (returned < model_clips - low || returned > model_clips - high)
        fail($sformatf("reads of CLIP returned %0d clips, expected %0d to %0d", returned,
                       model_clips - low, model_clips - high));
      if (model_clips < 1000) fail($sformatf("only %0d clipping cycles in a stream", model_clips));
    end
    clip_percent = 0;
    use_fixed_data = 1'b0;
    clk_wait(20);
  endtask

  task automatic test_first_samples();
    logic [319:0] expected;

    start_up();
    write_version(12, STYLE_RANDOM);
    write_version(13, STYLE_EXTREME);
    write_version(14, STYLE_UNIT);
    write_word(SHIFT_ADDR, 0);
    load_version(13);
    arm_swap(8'h81);
    force_frame = 1'b1;
    set_stream(MODE_RANDOM, 90, 8, 0);
    clk_wait(80);

    for (int round = 0; round < 3; round++) begin
      // Reset in mid-traffic, then no symbol until the taps are in
      pulse_rst(10);
      clk_wait(4);
      set_stream(MODE_IDLE, 0, 8, 0);
      wait_rst_release();
      wait_ready();
      load_version(round == 0 ? 14 : 12);
      arm_swap(8'h82 + round);
      clk_wait(4);

      // x[0] carries the frame start and sees silence before it
      @(negedge clk);
      force_frame = 1'b1;
      use_fixed_data = round == 0;
      fixed_data = 32'h0000_0000;
      capture_armed = round == 0;
      set_stream(MODE_RANDOM, round == 0 ? 100 : 80, 8, 0);
      clk_wait(1);
      if (round == 0) begin
        set_stream(MODE_IDLE, 0, 8, 0);
        use_fixed_data = 1'b0;
        clk_wait(20);

        // Unit taps and eight symbols of 1+j give (n+1)(1+j) for x[n]
        for (int sample = 0; sample < 16; sample++)
          expected[20 * sample +: 20] = {10'(sample / 2 + 1), 10'(sample / 2 + 1)};
        if (captured_data !== expected) fail("first samples after reset are not (n+1)(1+j)");
        set_stream(MODE_RANDOM, 90, 8, 0);
      end
      clk_wait(100);
    end
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(30);
  endtask

  task automatic test_vectors();
    logic [31:0] value = '0;
    int          position;
    int          command;
    int          count;

    $readmemh(VECTOR_FILE, vector_words);
    if (vector_words[0] !== 32'h5458_5053 || vector_words[1] !== 32'd1) begin
      fail($sformatf("vector file %s is missing or has another format", VECTOR_FILE));
      return;
    end
    if (vector_words[2] !== TAPS) begin
      fail($sformatf("vector file is for TAPS %0d, the bench for %0d", vector_words[2], TAPS));
      return;
    end
    sync_random = 1'b0;
    start_up();

    position = 3;
    while (1) begin
      command = vector_words[position];
      case (command)
        1: begin
          write_word(vector_words[position + 1][12:0], vector_words[position + 2]);
          position += 3;
        end
        2: begin
          read_word(vector_words[position + 1][12:0], value);
          if (value !== vector_words[position + 2])
            fail($sformatf("vector read of %04h returned %08h, model %08h",
                           vector_words[position + 1], value, vector_words[position + 2]));
          position += 3;
        end
        3: begin
          for (int attempt = 0; attempt < 30; attempt++) begin
            read_word(STATUS_ADDR, value);
            if (value[17]) break;
          end
          position += 1;
        end
        4: begin
          count = vector_words[position + 1];
          @(negedge clk);
          vector_next = position + 2;
          vector_left = count;
          vector_done = 1'b0;
          stream_mode = MODE_VECTOR;
          wait (vector_done);
          @(negedge clk);
          stream_mode = MODE_IDLE;
          position += 2 + 13 * count;
        end
        0: break;
        default: begin
          fail($sformatf("vector file has command %0d at word %0d", command, position));
          break;
        end
      endcase
    end
    clk_wait(20);
  endtask

  task automatic test_ahb_errors();
    logic [31:0] value = '0;
    logic [31:0] clip;
    logic [12:0] unmapped [6] = '{13'h1014, 13'h1018, 13'h1020, 13'h1800, 13'h1ABC, 13'h1FFC};
    logic [12:0] near_clip [8] = '{13'h1014, 13'h1030, 13'h1050, 13'h1090, 13'h1110, 13'h1210,
                                   13'h1410, 13'h1810};
    logic [12:0] burst_addr [3] = '{STATUS_ADDR, CLIP_ADDR, 13'h1014};
    logic [31:0] burst_data [3];
    logic [31:0] write_data;
    int          burst [3];
    int          id;
    int          resp;

    start_up();
    set_stream(MODE_RANDOM, 70, 12, 0);
    write_version(33, STYLE_SMALL);
    write_version(5, STYLE_SMALL);
    write_version(0, STYLE_SMALL);
    write_word(DELAY_ADDR, 7);
    write_word(SHIFT_ADDR, 2);
    write_word(VERSION_ADDR, 33);
    write_row(0, 4, 64'h0102_0304_0506_0708);
    write_row(1, 255, 64'h1112_1314_1516_1718);

    // Sizes other than a word
    value = '0;
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      access(1'b1, SHIFT_ADDR, value, RESP_ERROR, 3'(size));
      value = 32'hFFFF_FFFF;
      access(1'b1, DELAY_ADDR, value, RESP_ERROR, 3'(size));
      access(1'b0, DELAY_ADDR, value, RESP_ERROR, 3'(size));
      access(1'b1, row_addr(0, 4, 1), value, RESP_ERROR, 3'(size));
    end

    // Addresses off the word grid, unmapped, and STATUS writes
    for (int offset = 1; offset < 4; offset++) begin
      write_word(DELAY_ADDR + offset, 1, RESP_ERROR);
      read_word(SHIFT_ADDR + offset, value, RESP_ERROR);
      write_word(row_addr(1, 255, 1) + offset, 0, RESP_ERROR);
      read_word(row_addr(0, 4, 0) + offset, value, RESP_ERROR);
    end
    foreach (unmapped[index]) begin
      write_word(unmapped[index], 32'hFFFF_FFFF, RESP_ERROR);
      read_word(unmapped[index], value, RESP_ERROR);
    end
    write_word(STATUS_ADDR, 32'h0007_FF3F, RESP_ERROR);
    read_word(STATUS_ADDR, value);
    read_word(DELAY_ADDR, value);
    read_word(SHIFT_ADDR, value);
    read_word(VERSION_ADDR, value);
    read_word(row_addr(0, 4, 1), value);
    read_word(row_addr(1, 255, 1), value);

    // Register fields and clamps
    write_word(VERSION_ADDR, 32'hFFFF_FFC5);
    read_word(VERSION_ADDR, value);
    write_word(DELAY_ADDR, 32'h40);
    read_word(DELAY_ADDR, value);
    write_word(DELAY_ADDR, 32'h41);
    read_word(DELAY_ADDR, value);
    write_word(DELAY_ADDR, 32'h3F);
    read_word(DELAY_ADDR, value);
    write_word(DELAY_ADDR, 32'h7F);
    read_word(DELAY_ADDR, value);
    write_word(DELAY_ADDR, 32'hFFFF_FF80);
    read_word(DELAY_ADDR, value);
    for (int shift = 0; shift < 16; shift++) begin
      write_word(SHIFT_ADDR, {random_word(RANDOM_TEST)} & ~32'hF | shift);
      read_word(SHIFT_ADDR, value);
    end

    // Holding register of the tap stores
    write_word(row_addr(1, 17, 0), 32'hC0DE_0001);
    read_word(row_addr(0, 4, 0), value);
    write_word(row_addr(0, 17, 1), 32'hC0DE_0002);
    read_word(row_addr(0, 17, 0), value);
    read_word(row_addr(0, 17, 1), value);
    write_word(row_addr(1, 255, 0), 32'hAAAA_5555);
    read_word(row_addr(1, 255, 0), value);
    write_word(row_addr(1, 0, 1), 32'h1234_4321);
    write_word(row_addr(0, 255, 1), 32'h0000_FFFF);
    read_word(row_addr(1, 0, 0), value);
    read_word(row_addr(0, 255, 0), value);
    for (int row = 0; row < 24; row++) begin
      write_word(row_addr(row % 2, 7 * row + 30, 0), random_word(RANDOM_TEST));
      write_word(row_addr(row % 2, 7 * row + 30, 1), random_word(RANDOM_TEST));
    end
    for (int row = 0; row < 24; row++) begin
      read_word(row_addr(row % 2, 7 * row + 30, row % 3 == 0), value);
    end

    // IDLE and BUSY transfers, and an address held while another slave waits
    for (int round = 0; round < 8; round++) begin
      id = issue(1'b1, VERSION_ADDR, 0, 3'd2, 2'(round % 2));
      id = issue(1'b0, 13'h0, '0, 3'd2, 2'b10, REQ_OTHER, round % 4);
      id = issue(1'b1, DELAY_ADDR, 20 + round);
      id = issue(1'b0, DELAY_ADDR, '0);
      id = issue(1'b0, 13'h0, '0, 3'd2, 2'b10, REQ_OTHER, 2);
      id = issue(1'b0, row_addr(round % 2, 4 + 251 * (round % 2), 1), '0);
      id = issue(1'b1, 13'h1014 + 4 * round, '0);
      id = issue(1'b0, SHIFT_ADDR, '0);
      wait_done(id, resp, value);
    end

    // Back-to-back transfers
    for (int round = 0; round < 6; round++) begin
      id = issue(1'b1, row_addr(0, 60 + round, 0), random_word(RANDOM_TEST));
      id = issue(1'b1, row_addr(0, 60 + round, 1), random_word(RANDOM_TEST));
      id = issue(1'b0, row_addr(0, 60 + round, 0), '0);
      id = issue(1'b0, row_addr(0, 60 + round, 1), '0);
      id = issue(1'b1, SHIFT_ADDR, round);
      id = issue(1'b0, SHIFT_ADDR, '0);
    end
    wait_done(id, resp, value);

    // CLIP answers at 0x1010 only. A word read or a word write with bit 0 set
    // clears it, and no other transfer does. Every sample of the stream clips,
    // so the pins give the count.
    write_clip_version(34);
    write_word(SHIFT_ADDR, 0);
    write_word(DELAY_ADDR, 0);
    load_version(34);
    arm_swap(8'hA1);
    @(negedge clk);
    use_fixed_data = 1'b1;
    fixed_data = CLIP_SYMBOLS;
    clk_wait(60);
    set_stream(MODE_IDLE, 0, 12, 0);
    clk_wait(20);
    read_word(CLIP_ADDR, clip);
    if (clip[0] !== 1'b1 || clip[31:16] == 0)
      fail($sformatf("CLIP %08h after saturated samples", clip));
    expect_clip(32'h0, "after a read");
    pin_clips = 0;
    set_stream(MODE_RANDOM, 70, 12, 0);
    clk_wait(40);
    set_stream(MODE_IDLE, 0, 12, 0);
    clk_wait(20);
    if (pin_clips == 0) fail("no clipping samples after the read");
    clip = {16'(pin_clips), 15'd0, 1'b1};
    write_word(CLIP_ADDR, 0);
    write_word(CLIP_ADDR, 32'hFFFF_FFFE);
    foreach (near_clip[index]) begin
      write_word(near_clip[index], 32'hFFFF_FFFF, RESP_ERROR);
      read_word(near_clip[index], value, RESP_ERROR);
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_word(CLIP_ADDR + offset, 32'hFFFF_FFFF, RESP_ERROR);
      read_word(CLIP_ADDR + offset, value, RESP_ERROR);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      value = 32'hFFFF_FFFF;
      access(1'b1, CLIP_ADDR, value, RESP_ERROR, 3'(size));
      access(1'b0, CLIP_ADDR, value, RESP_ERROR, 3'(size));
    end
    expect_clip(clip, "after transfers that must not clear it");
    set_stream(MODE_RANDOM, 70, 12, 0);
    clk_wait(40);
    set_stream(MODE_IDLE, 0, 12, 0);
    clk_wait(20);
    write_word(CLIP_ADDR, 1);
    expect_clip(32'h0, "after a clear");

    // Reads with data on ahb_wdata clear CLIP as a read with 0 does
    write_data = 32'hFFFF_FFFF;
    for (int step = 0; step < 2; step++) begin
      pin_clips = 0;
      set_stream(MODE_RANDOM, 70, 12, 0);
      clk_wait(40);
      set_stream(MODE_IDLE, 0, 12, 0);
      clk_wait(20);
      if (pin_clips == 0) fail("no clipping samples before a read with data");
      expect_clip({16'(pin_clips), 15'd0, 1'b1},
                  $sformatf("read with %08h on ahb_wdata, clips since the last read", write_data),
                  write_data);
      write_data = random_word(RANDOM_TEST);
    end
    expect_clip(32'h0, "after reads with data on ahb_wdata");

    // Back-to-back reads of STATUS, CLIP and the first unmapped word while
    // clips go on. The next read of CLIP returns only the clips after the
    // edge of the one in the burst.
    pin_clips = 0;
    set_stream(MODE_RANDOM, 70, 12, 0);
    clk_wait(30);
    foreach (burst_addr[index]) burst[index] = issue(1'b0, burst_addr[index], '0);
    foreach (burst[index]) begin
      wait_done(burst[index], resp, burst_data[index]);
      if (resp != (index < 2 ? RESP_OKAY : RESP_ERROR))
        fail($sformatf("read of %04h in a burst answered %0d", burst_addr[index], resp));
    end
    clk_wait(40);
    set_stream(MODE_IDLE, 0, 12, 0);
    clk_wait(20);
    read_word(CLIP_ADDR, value);
    $display("ahb_errors: CLIP %08h in a burst and %08h after it, %0d clipping cycles at the pins",
             burst_data[1], value, pin_clips);
    if (burst_data[1][31:16] == 0 || value[31:16] == 0
        || burst_data[1][31:16] + value[31:16] != pin_clips)
      fail($sformatf("CLIP %08h in a burst and %08h after it, expected %0d clips in all",
                     burst_data[1], value, pin_clips));
    expect_clip(32'h0, "after a read that followed a burst");
    use_fixed_data = 1'b0;
    set_stream(MODE_RANDOM, 70, 12, 0);

    // Every transfer gets ERROR while rst_n is low
    pulse_rst(200);
    clk_wait(20);
    write_word(DELAY_ADDR, 5, RESP_ERROR);
    read_word(DELAY_ADDR, value, RESP_ERROR);
    read_word(row_addr(0, 4, 0), value, RESP_ERROR);
    write_word(row_addr(0, 4, 1), 32'h7777_7777, RESP_ERROR);
    read_word(STATUS_ADDR, value, RESP_ERROR);
    write_word(STATUS_ADDR, 0, RESP_ERROR);
    read_word(CLIP_ADDR, value, RESP_ERROR);
    write_word(CLIP_ADDR, 1, RESP_ERROR);
    wait_rst_release();
    wait_ready();
    expect_clip(32'h0, "after rst_n");

    // The holding register is cleared by rst_n
    write_word(row_addr(0, 5, 1), 32'h8765_4321);
    read_word(row_addr(0, 5, 0), value);
    read_word(row_addr(0, 4, 1), value);
    read_word(DELAY_ADDR, value);
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(20);
  endtask

  task automatic test_swap_timing();
    logic [31:0] value = '0;
    logic [5:0]  version;
    int          id;
    int          resp;

    start_up();
    write_version(20, STYLE_RANDOM);
    write_version(21, STYLE_EXTREME);
    write_version(22, STYLE_SMALL);
    write_word(SHIFT_ADDR, 1);
    set_stream(MODE_RANDOM, 100, 6, 5);

    // A request before any load is not taken, and the load alone never swaps
    arm_swap(8'h33);
    clk_wait(60);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b1, 1'b0, 1'b0, 8'h00, 6'd0))
      fail($sformatf("STATUS %08h after a request with no load", value));
    write_word(VERSION_ADDR, 20);
    clk_wait(80);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b1, 1'b0, 1'b1, 8'h00, 6'd0))
      fail($sformatf("STATUS %08h after the load, expected no swap", value));

    // The next request is taken and the next frame swaps
    arm_swap(8'h34);
    clk_wait(40);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b0, 1'b0, 1'b0, 8'h34, 6'd20))
      fail($sformatf("STATUS %08h after the swap of version 20", value));

    // Arming again while armed records the new timestamp
    set_stream(MODE_RANDOM, 100, 0, 5);
    load_version(21);
    arm_swap(8'h44);
    clk_wait(10);
    arm_swap(8'h55);
    clk_wait(10);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b0, 1'b1, 1'b1, 8'h55, 6'd20))
      fail($sformatf("STATUS %08h, expected armed at 55 with 20 active", value));

    // Frame bits on cycles without symbols are ignored
    set_stream(MODE_RANDOM, 60, 0, 5);
    clk_wait(60);
    read_word(STATUS_ADDR, value);
    set_stream(MODE_RANDOM, 100, 5, 5);
    clk_wait(40);
    read_word(STATUS_ADDR, value);

    // A second VERSION write restarts the load
    set_stream(MODE_RANDOM, 100, 0, 5);
    id = issue(1'b1, VERSION_ADDR, 22);
    id = issue(1'b1, VERSION_ADDR, 20);
    wait_done(id, resp, value);
    for (int attempt = 0; attempt < 30; attempt++) begin
      read_word(STATUS_ADDR, value);
      if (value[17]) break;
    end
    arm_swap(8'h66);
    set_stream(MODE_RANDOM, 100, 7, 5);
    clk_wait(60);
    read_word(STATUS_ADDR, value);

    // A load started while armed cancels the swap, and frames on every cycle
    // then pass without one
    set_stream(MODE_RANDOM, 100, 0, 5);
    load_version(21);
    arm_swap(8'h77);
    read_word(STATUS_ADDR, value);
    version = value[5:0];
    write_word(VERSION_ADDR, 22);
    set_stream(MODE_RANDOM, 100, 1, 5);
    clk_wait(80);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b1, 1'b0, 1'b1, 8'h77, version))
      fail($sformatf("STATUS %08h after a load that cancelled the swap", value));

    // Requests and VERSION writes at random distances, frames at random gaps
    for (int round = 0; round < 12; round++) begin
      set_stream(MODE_RANDOM, 100, 2 + random_below(RANDOM_TEST, 6), 5);
      clk_wait(random_below(RANDOM_TEST, 8));
      arm_time = 8'hC0 + round;
      arm_countdown = 1 + random_below(RANDOM_TEST, 12);
      id = issue(1'b1, VERSION_ADDR, 20 + round % 3);
      wait_done(id, resp, value);
      clk_wait(random_below(RANDOM_TEST, 20));
      write_word(row_addr(round % 2, 4 * (20 + (round + 1) % 3) + 3, 1), random_word(RANDOM_TEST));
      read_word(STATUS_ADDR, value);
      clk_wait(40);
    end

    // A request in the cycle of a swap is not taken. The swap clears LOADED,
    // so a later request finds no new version and no frame swaps.
    set_stream(MODE_RANDOM, 100, 12, 5);
    for (int attempt = 0; attempt < 8; attempt++) begin
      clk_wait(40);
      read_word(STATUS_ADDR, value);
      if (!value[18] && !value[16]) break;
    end
    version = (value[5:0] == 21) ? 22 : 21;
    load_version(version);
    read_word(STATUS_ADDR, value);
    if (value[18] || value[5:0] == version) fail($sformatf("STATUS %08h before the request", value));
    arm_swap(8'hD1);
    arm_at_swap(8'hD2);
    set_stream(MODE_RANDOM, 100, 0, 5);
    clk_wait(4);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b1, 1'b0, 1'b0, 8'hD1, version))
      fail($sformatf("STATUS %08h after a request in the cycle of a swap", value));
    @(negedge clk);
    force_frame = 1'b1;
    clk_wait(20);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b1, 1'b0, 1'b0, 8'hD1, version))
      fail($sformatf("STATUS %08h after a frame with no swap armed", value));
    arm_swap(8'hD3);
    clk_wait(4);
    @(negedge clk);
    force_frame = 1'b1;
    clk_wait(20);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b1, 1'b0, 1'b0, 8'hD1, version))
      fail($sformatf("STATUS %08h after a request with no new load", value));

    // Shift changes in mid-stream
    set_stream(MODE_RANDOM, 100, 7, 5);
    for (int shift = 0; shift < 8; shift++) begin
      write_word(SHIFT_ADDR, (shift * 5) % 8);
      clk_wait(30);
    end
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(30);
  endtask

  task automatic test_sync_bus();
    logic [31:0] value = '0;
    longint      distance;
    int          in_reset = 0;
    int          after_reset = 0;

    start_up();
    write_version(30, STYLE_RANDOM);
    load_version(30);
    set_stream(MODE_RANDOM, 80, 9, 0);

    // Requests during a long rst_n are forwarded but never arm
    @(negedge clk);
    rst_hold = 200;
    for (int request = 0; request < 6; request++) begin
      clk_wait(20);
      @(negedge clk);
      arm_time = 8'h90 + request;
      arm_countdown = 1;
    end
    wait_rst_release();
    wait_ready();
    read_word(STATUS_ADDR, value);
    if (value !== 0) fail($sformatf("STATUS %08h after requests during rst_n", value));

    // Requests around the end of rst_n: the clk domain leaves reset two edges later
    for (int offset = -2; offset <= 3; offset++) begin
      @(negedge clk);
      rst_hold = 6;
      arm_time = 8'hA0 + offset;
      arm_countdown = 6 + offset;
      wait_rst_release();
      wait_ready();
      read_word(STATUS_ADDR, value);
      distance = request_cycle - reset_cycle;
      if (distance <= 0) in_reset++;
      else after_reset++;
      $display("sync_bus: request %0d edges after the last edge in reset, MISSED %b", distance,
               value[19]);
      clk_wait(10);
    end
    if (in_reset == 0 || after_reset == 0) fail("the requests did not span the end of rst_n");

    // Quiet and busy stretches on the bus while the data path runs
    load_version(30);
    sync_random = 1'b0;
    for (int stretch = 0; stretch < 10; stretch++) begin
      @(negedge clk);
      sync_random = 1'b1;
      clk_wait(7);
      @(negedge clk);
      sync_random = 1'b0;
    end
    sync_random = 1'b1;
    arm_swap(8'hB1);
    clk_wait(60);
    read_word(STATUS_ADDR, value);
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(30);
  endtask

  // rst_n falls at each tenth of a clk cycle, from the edge after a row
  // write's address phase to past its response
  task automatic test_tap_write_at_rst();
    int          targets [2] = '{8'h5A, 8'hC3};
    int          outcome [3] = '{0, 0, 0};
    logic [9:0]  tenths = '0;
    logic [63:0] content;
    logic [31:0] value;
    int          store;
    int          row;
    int          id;
    int          resp;

    start_up();
    foreach (targets[index]) fill_neighbourhood(targets[index]);

    for (int step = 1; step <= 7; step++) begin
      for (int tenth = 0; tenth < 10; tenth++) begin
        store = (step + tenth) % 2;
        row = targets[tenth % 2];
        content = fresh_row(store, row);
        write_word(row_addr(store, row, 0), content[31:0]);

        // High word on the bus, then rst_n
        @(negedge hclk);
        id = issue(1'b1, row_addr(store, row, 1), content[63:32]);
        @(posedge hclk);
        @(posedge hclk);
        repeat (step) @(posedge clk);
        drop_rst(0.1 * tenth * period_ns, 3 + tenth % 3);
        tenths |= 10'(1) << $rtoi(10.0 * clk_phase());
        wait_done(id, resp, value);

        // From 12 hclk cycles after the release every transfer completes
        wait_rst_release();
        hclk_wait(12);
        read_neighbourhood(row, $sformatf("rows after rst_n at %0d.%0d cycles", step, tenth));
        if (resp == RESP_OKAY) outcome[2]++;
        else if (store_row[store][row] === content) outcome[1]++;
        else outcome[0]++;
      end
    end

    $display("tap_write_at_rst: ERROR with the old row %0d, with the new row %0d; OKAY %0d",
             outcome[0], outcome[1], outcome[2]);
    $display("tap_write_at_rst: rst_n fell in %0d of the 10 tenths of a clk cycle",
             $countones(tenths));
    if (outcome[0] == 0 || outcome[2] == 0) fail("the rst_n times did not span the row write");
    if (tenths != '1) fail("rst_n did not fall in every tenth of a clk cycle");
  endtask

  // The row write follows a read, so it waits for the crossing before its
  // request goes up. hresetn falls at fifths of an hclk cycle, from the edge
  // that accepts the write to past its response. The first transfer after
  // the reset alternates between a read of a known word and a row write next
  // to the target.
  task automatic test_write_at_hreset();
    int          targets [2] = '{8'h96, 8'h2D};
    int          outcome [3] = '{0, 0, 0};
    logic [4:0]  fifths = '0;
    logic [63:0] content;
    logic [63:0] other;
    logic [31:0] value;
    string       where;
    int          store;
    int          row;
    int          id;
    int          next;
    int          resp;

    start_up();
    foreach (targets[index]) fill_neighbourhood(targets[index]);

    for (int step = 0; step <= 7; step++) begin
      for (int fifth = 0; fifth < 5; fifth++) begin
        store = (step + fifth) % 2;
        row = targets[fifth % 2];
        content = fresh_row(store, row);
        write_word(row_addr(store, row, 0), content[31:0]);

        // The read leaves a non-zero word on ahb_rdata, which the reset clears
        next = issue(1'b0, row_addr(1 - store, row, 0), '0);
        id = issue(1'b1, row_addr(store, row, 1), content[63:32]);
        wait (result_state[id % 1024] >= STATE_ACCEPTED);
        repeat (step) @(posedge hclk);
        drop_hresetn(0.2 * fifth * HCLK_PERIOD_PS / 1000.0, 3 + fifth % 2);
        fifths |= 5'(1) << $rtoi(5.0 * hclk_phase());
        wait_done(next, resp, value);
        if (resp != RESP_OKAY || value === '0) fail("bench left no non-zero word on ahb_rdata");
        if ((fifth + step / 2) % 2) begin
          next = issue(1'b0, row_addr(store, neighbour(row, 3), 1), '0);
        end else begin
          other = fresh_row(store, neighbour(row, 0));
          next = issue(1'b1, row_addr(store, neighbour(row, 0), 1), other[63:32]);
        end
        wait_done(id, resp, value);
        wait_done(next, resp, value);
        where = $sformatf("hresetn at %0d.%0d cycles", step, 2 * fifth);
        if (resp != RESP_OKAY)
          fail($sformatf("first transfer after %s answered %0d", where, resp));
        if (result_cycles[next % 1024] < 2)
          fail($sformatf("first transfer after %s did not wait", where));

        read_neighbourhood(row, {"rows after ", where});
        if (result_resp[id % 1024] == RESP_OKAY) outcome[2]++;
        else if (store_row[store][row] === content) outcome[1]++;
        else outcome[0]++;
      end
    end

    $display("write_at_hreset: %0d cut with the old row, %0d cut with the new row, %0d OKAY",
             outcome[0], outcome[1], outcome[2]);
    $display("write_at_hreset: hresetn fell in %0d of the 5 fifths of an hclk cycle",
             $countones(fifths));
    if (outcome[0] + outcome[1] == 0 || outcome[2] == 0)
      fail("the hresetn times did not span the row write");
    if (fifths != '1) fail("hresetn did not fall in every fifth of an hclk cycle");
  endtask

  // rst_n falls around the cycle in which the clk side completes a read of
  // a non-zero row or register
  task automatic test_read_at_rst();
    int          outcome [2] = '{0, 0};
    logic [3:0]  quarters = '0;
    logic [12:0] addr;
    logic [31:0] value;
    int          row = 8'h71;
    int          id;
    int          resp;

    start_up();
    write_row(0, row, 64'h8BAD_F00D_0DEF_ACED);
    write_row(1, row, 64'h7654_3210_FEDC_BA98);

    for (int step = 1; step <= 16; step++) begin
      for (int kind = 0; kind < 4; kind++) begin
        case (kind)
          0: addr = row_addr(0, row, 1);
          1: addr = row_addr(1, row, 0);
          2: addr = DELAY_ADDR;
          default: addr = SHIFT_ADDR;
        endcase
        if (kind == 2) write_word(DELAY_ADDR, 40 + step);
        if (kind == 3) write_word(SHIFT_ADDR, 1 + step % 5);

        @(negedge hclk);
        id = issue(1'b0, addr, '0);
        @(posedge hclk);
        @(posedge hclk);
        repeat (step) @(posedge clk);
        drop_rst(0.25 * kind * period_ns, 3);
        quarters |= 4'(1) << $rtoi(4.0 * clk_phase());
        wait_done(id, resp, value);
        if (resp == RESP_OKAY && value === '0)
          fail($sformatf("read of %04h across rst_n answered OKAY with zero", addr));
        outcome[resp == RESP_OKAY]++;
        wait_rst_release();
        hclk_wait(12);
      end
    end

    $display("read_at_rst: %0d ERROR, %0d OKAY, rst_n in %0d of the 4 quarters of a clk cycle",
             outcome[0], outcome[1], $countones(quarters));
    if (outcome[0] == 0 || outcome[1] == 0) fail("the rst_n times did not span the read");
    if (quarters != '1) fail("rst_n did not fall in every quarter of a clk cycle");
  endtask

  // Transfers sampled at the first edge at which hresetn is high again
  task automatic test_first_after_hreset();
    int          phases [10] = '{-24, -14, -10, -6, -3, -1, 0, 2, 4, 8};
    int          outcome [2] = '{0, 0};
    logic [63:0] content;
    logic [31:0] value;
    int          row = 8'hB4;
    int          id;
    int          resp;

    start_up();
    write_row(0, row, make_row(STYLE_RANDOM));
    write_row(1, row, make_row(STYLE_RANDOM));

    // hresetn alone, a write and then a read
    for (int round = 0; round < 4; round++) begin
      content = fresh_row(round % 2, row);
      write_word(row_addr(round % 2, row, 0), content[31:0]);
      @(negedge hclk);
      hreset_hold = 4 + round % 2;
      hclk_wait(1);
      id = issue(1'b1, row_addr(round % 2, row, 1), content[63:32]);
      wait_done(id, resp, value);
      expect_first_after_hreset(id);
      if (resp != RESP_OKAY || result_cycles[id % 1024] < 2)
        fail($sformatf("write after hresetn answered %0d after %0d cycles", resp,
                       result_cycles[id % 1024]));

      @(negedge hclk);
      hreset_hold = 4;
      hclk_wait(1);
      id = issue(1'b0, row_addr(round % 2, row, 1), '0);
      wait_done(id, resp, value);
      expect_first_after_hreset(id);
      if (resp != RESP_OKAY || value !== content[63:32] || result_cycles[id % 1024] < 2)
        fail($sformatf("read after hresetn answered %0d with %08h after %0d cycles", resp, value,
                       result_cycles[id % 1024]));
      read_word(row_addr(round % 2, row, 0), value);
    end

    // In test mode hresetn resets the slave from its first low edge on
    @(negedge clk);
    test_mode = 1'b1;
    for (int round = 0; round < 2; round++) begin
      content = fresh_row(round, row);
      write_word(row_addr(round, row, 0), content[31:0]);
      read_word(row_addr(1 - round, row, 1), value);
      @(negedge hclk);
      hreset_hold = 4;
      hclk_wait(1);
      id = issue(1'b1, row_addr(round, row, 1), content[63:32]);
      wait_done(id, resp, value);
      expect_first_after_hreset(id);
      if (resp != RESP_OKAY)
        fail($sformatf("write after hresetn in test mode answered %0d", resp));
      read_word(row_addr(round, row, 1), value);
    end
    @(negedge clk);
    test_mode = 1'b0;

    // hresetn pulses of four cycles at distances in hclk cycles from a pulse
    // of rst_n. Where the clk side is not ready, ERROR is correct.
    foreach (phases[index]) begin
      content = fresh_row(index % 2, row);
      write_word(row_addr(index % 2, row, 0), content[31:0]);
      @(negedge hclk);
      if (phases[index] < 0) begin
        rst_hold = 4;
        hclk_wait(-phases[index]);
      end
      hreset_hold = 4;
      hclk_wait(1);
      id = issue(1'b1, row_addr(index % 2, row, 1), content[63:32]);
      if (phases[index] >= 0) begin
        hclk_wait(phases[index]);
        @(negedge clk);
        rst_hold = 4;
      end
      wait_done(id, resp, value);
      expect_first_after_hreset(id);
      outcome[resp == RESP_OKAY]++;
      wait_rst_release();
      wait_ready();
      read_word(row_addr(index % 2, row, 1), value);
      read_word(row_addr(index % 2, row, 0), value);
    end
    $display("first_after_hreset: next to rst_n, %0d ERROR, %0d OKAY", outcome[0], outcome[1]);
  endtask

  // ---------------------------------------------------------------------------
  // Short rst_n pulses
  // ---------------------------------------------------------------------------

  localparam int          TARGET_DELAY   = 0;
  localparam int          TARGET_ROW     = 1;
  localparam int          TARGET_VERSION = 2;
  localparam int          SHORT_ROW      = 8'h3C;
  localparam logic [31:0] SHORT_VERSION  = 32'd11;

  function automatic longint time_ps(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // Rising edge of clk at or before a time
  function automatic longint clk_edge_ps(longint at_ps);
    longint period_ps;
    longint base_ps;
    period_ps = 2 * clk_half_ps;
    base_ps = time_ps(clk_rise_time);
    return at_ps - (at_ps - base_ps) % period_ps;
  endfunction

  // Waits for a falling edge of hclk whose rising edge the given cycles
  // ahead falls in a bin not yet taken, and returns that edge and the bin.
  // Bin w * parts + k holds the edges w whole cycles and k parts of a cycle
  // after a rising edge of clk, and the lowest free w is taken for the
  // phase found.
  task automatic wait_free_bin(int parts, int cycles, int ahead, inout logic [63:0] taken,
                               output longint sample_ps, output int bin);
    longint period_ps;
    longint phase_ps;
    period_ps = 2 * clk_half_ps;
    for (int waited = 0; waited < 1000; waited++) begin
      @(negedge hclk);
      sample_ps = time_ps(hclk_rise_time) + ahead * HCLK_CYCLE_PS;
      phase_ps = sample_ps - clk_edge_ps(sample_ps);
      for (int whole = 0; whole < cycles; whole++) begin
        bin = whole * parts + int'(phase_ps * parts / period_ps);
        if (!taken[bin]) begin
          taken[bin] = 1'b1;
          return;
        end
      end
    end
    fail("no hclk edge came in a free bin");
    bin = 0;
  endtask

  // rst_n falls 0.05 cycles after edge e-1, so that the clk domain enters
  // reset at entry_ps (edge e+2), and rises the given edges and fraction of
  // a cycle later
  task automatic short_rst(longint entry_ps, int edges, real fraction);
    longint period_ps;
    longint fall_edge_ps;
    longint rise_edge_ps;
    period_ps = 2 * clk_half_ps;
    fall_edge_ps = entry_ps - 3 * period_ps;
    rise_edge_ps = entry_ps + (edges - 3) * period_ps;
    if (fall_edge_ps <= time_ps($realtime)) fail("bench timed a short rst_n pulse in the past");
    fork
      begin
        #((fall_edge_ps - time_ps($realtime)) / 1000.0);
        drop_rst(0.05 * period_ns, edges);
      end
      begin
        #((rise_edge_ps - time_ps($realtime)) / 1000.0);
        lift_rst((0.05 + fraction) * period_ns);
      end
    join
  endtask

  // The same with a write whose address phase is sampled at the hclk edge
  // sample_ps
  task automatic short_pulse(longint entry_ps, int edges, real fraction, longint sample_ps,
                             logic [12:0] addr, logic [31:0] data, output int id);
    longint issue_ps;
    issue_ps = sample_ps - HCLK_CYCLE_PS - 500;
    if (issue_ps <= time_ps($realtime)) fail("bench timed a write in the past");
    fork
      short_rst(entry_ps, edges, fraction);
      begin
        #((issue_ps - time_ps($realtime)) / 1000.0);
        id = issue(1'b1, addr, data);
      end
    join
  endtask

  // Write of a kind that must change nothing. A row write is the high word
  // of a fresh row, with its low word written first.
  task automatic short_target(int kind, int round, output logic [12:0] addr,
                              output logic [31:0] data);
    logic [63:0] content;
    case (kind)
      TARGET_DELAY: begin
        addr = DELAY_ADDR;
        data = 32'd9;
      end
      TARGET_ROW: begin
        content = fresh_row(round % 2, SHORT_ROW);
        write_word(row_addr(round % 2, SHORT_ROW, 0), content[31:0]);
        addr = row_addr(round % 2, SHORT_ROW, 1);
        data = content[63:32];
      end
      default: begin
        addr = VERSION_ADDR;
        data = SHORT_VERSION;
      end
    endcase
  endtask

  // Response of the write and the bench's own view of its timing
  task automatic short_response(int id, longint entry_ps, longint sample_ps, string what);
    logic [31:0] value;
    int          resp;
    wait_done(id, resp, value);
    if (time_ps(result_sampled[id % 1024]) != sample_ps)
      fail($sformatf("%s: bench sampled it at %0.3f ns, timed for %0.3f ns", what,
                     result_sampled[id % 1024], sample_ps / 1000.0));
    if (result_entry[id % 1024] < 0.0)
      fail($sformatf("%s: bench sampled it outside a clk-domain reset", what));
    else if (time_ps(result_entry[id % 1024]) != entry_ps)
      fail($sformatf("%s: bench saw the entry into reset at %0.3f ns, timed for %0.3f ns", what,
                     result_entry[id % 1024], entry_ps / 1000.0));
    if (resp != RESP_ERROR)
      fail($sformatf("%s answered %s, expected ERROR", what, response_name(resp)));
  endtask

  // DELAY writes, from one already issued, until one completes. Those that
  // end with ERROR must not act. Counts those refused after the clk domain
  // has left reset.
  task automatic wait_ready_writing(int id, logic [31:0] data, output logic [31:0] written,
                                    output int refused);
    logic [31:0] value;
    int          resp;
    refused = 0;
    written = data;
    for (int attempt = 1; attempt <= 40; attempt++) begin
      wait_done(id, resp, value);
      if (resp == RESP_OKAY) return;
      if (result_entry[id % 1024] < 0.0) refused++;
      written = data + 32'(attempt);
      id = issue(1'b1, DELAY_ADDR, written);
    end
    fail("clk side never became ready");
  endtask

  // Once the clk side is ready, the target must read as the reset and any
  // later DELAY write left it
  task automatic short_readback(logic [12:0] addr, logic [63:0] row_before, logic [31:0] delay,
                                string what);
    logic [31:0] value;
    logic        changed;
    if (addr == DELAY_ADDR || addr == VERSION_ADDR) begin
      read_word(addr, value);
      if (value !== (addr == DELAY_ADDR ? delay : '0))
        fail($sformatf("%s: the register reads %08h, expected %08h", what, value,
                       addr == DELAY_ADDR ? delay : '0));
      if (addr == VERSION_ADDR) begin
        read_word(STATUS_ADDR, value);
        if (value !== '0) fail($sformatf("%s: STATUS reads %08h, expected 0", what, value));
      end
    end else begin
      read_word(addr, value);
      if (value !== row_before[63:32])
        fail($sformatf("%s: the high word reads %08h, expected %08h", what, value,
                       row_before[63:32]));
      changed = value !== row_before[63:32];
      read_word(addr - 13'd4, value);
      if (value !== row_before[31:0])
        fail($sformatf("%s: the low word reads %08h, expected %08h", what, value,
                       row_before[31:0]));

      // A changed row is written again, so the next round starts from a known row
      if (changed || value !== row_before[31:0]) write_row(addr[11], addr[10:3], row_before);
    end
  endtask

  function automatic string short_text(logic [12:0] addr, realtime sampled, realtime reference,
                                       string event_name, int edges, real fraction);
    return $sformatf("write of %04h sampled %0.3f ns after %s, rst_n low for %0.3f cycles", addr,
                     sampled - reference, event_name, edges + fraction);
  endfunction

  // rst_n pulses of four to seven cycles and a fraction, with a write whose
  // address phase is sampled after the clk domain has entered reset. Each
  // write must end with ERROR and change nothing, which the readback and
  // the samples of a full stream show.
  task automatic test_short_rst();
    real         fractions [4] = '{0.078, 0.3, 0.55, 0.8};
    logic [63:0] taken;
    realtime     rise_low = 1.0e9;
    realtime     rise_high = 0.0;
    longint      period_ps;
    longint      sample_ps;
    longint      entry_ps;
    longint      rise_edge_ps;
    longint      second_entry_ps;
    longint      second_sample_ps;
    logic [12:0] addr;
    logic [31:0] data;
    logic [63:0] row_before;
    logic [31:0] delay;
    string       what;
    string       second_what;
    real         fraction;
    int          edges;
    int          bin;
    int          id;
    int          second_id;
    int          refused;
    int          refused_total = 0;
    int          distance;
    logic        first_write;
    int          both_writes = 0;

    start_up();
    period_ps = 2 * clk_half_ps;
    write_row(0, SHORT_ROW, make_row(STYLE_RANDOM));
    write_row(1, SHORT_ROW, make_row(STYLE_RANDOM));
    force_frame = 1'b1;
    set_stream(MODE_RANDOM, 100, 8, 0);
    clk_wait(20);

    // A pulse of 4.078 cycles with the write in each tenth of the first
    // four cycles in reset, then pulses of four to seven cycles with the
    // write in each fifth of the first two
    for (int round = 0; round < 80; round++) begin
      if (round == 0 || round >= 40 && round % 10 == 0) taken = '0;
      edges = round < 40 ? 4 : 4 + (round - 40) / 10;
      fraction = round < 40 ? 0.078 : fractions[(round / 10 + 1) % 4];
      short_target(round % 3, round, addr, data);
      row_before = store_row[round % 2][SHORT_ROW];
      if (round < 40) begin
        wait_free_bin(10, 4, 7, taken, sample_ps, bin);
        entry_ps = clk_edge_ps(sample_ps) - (bin / 10) * period_ps;
      end else begin
        wait_free_bin(5, 2, 7, taken, sample_ps, bin);
        entry_ps = clk_edge_ps(sample_ps) - (bin / 5) * period_ps;
      end
      short_pulse(entry_ps, edges, fraction, sample_ps, addr, data, id);
      what = short_text(addr, sample_ps / 1000.0, entry_ps / 1000.0, "the entry into reset",
                        edges, fraction);
      short_response(id, entry_ps, sample_ps, what);
      wait_rst_release();
      wait_ready();
      short_readback(addr, row_before, '0, what);
    end

    // The address phase at the first hclk edge after rst_n rises, with the
    // rise one or two clk cycles before the edge. DELAY writes follow from
    // the edge that ends its ERROR until one completes.
    for (int round = 0; round < 16; round++) begin
      if (round % 8 == 0) taken = '0;
      edges = 4 + round % 4;
      fraction = fractions[round / 8 * 3];
      short_target(round % 3, round, addr, data);
      row_before = store_row[round % 2][SHORT_ROW];
      wait_free_bin(4, 2, 7, taken, sample_ps, bin);
      rise_edge_ps = clk_edge_ps(sample_ps - time_ps(skewed((0.05 + fraction) * period_ns))
                                 - (bin / 4) * period_ps);
      entry_ps = rise_edge_ps - (edges - 3) * period_ps;
      short_pulse(entry_ps, edges, fraction, sample_ps, addr, data, id);
      second_id = issue(1'b1, DELAY_ADDR, 32'd20);
      what = short_text(addr, sample_ps / 1000.0, rst_rise_time, "rst_n rose", edges, fraction);
      if (sample_ps - time_ps(rst_rise_time) >= HCLK_CYCLE_PS)
        fail($sformatf("%s: not the first hclk edge after the rise", what));
      if (sample_ps / 1000.0 - rst_rise_time < rise_low)
        rise_low = sample_ps / 1000.0 - rst_rise_time;
      if (sample_ps / 1000.0 - rst_rise_time > rise_high)
        rise_high = sample_ps / 1000.0 - rst_rise_time;
      short_response(id, entry_ps, sample_ps, what);
      wait_ready_writing(second_id, 32'd20, delay, refused);
      refused_total += refused;
      short_readback(addr, row_before, delay, what);
    end

    // A second pulse of four cycles that enters reset 2 to 14 clk cycles
    // after the domain leaves the first, with its write in each quarter of
    // the first two cycles in reset, then 20 to 50 cycles after. The write
    // can meet a ready pulse that the reset cut short. A DELAY write in the
    // first reset joins where it and the hold-off after its ERROR end well
    // before the second.
    for (int round = 0; round < 108; round++) begin
      if (round % 8 == 0) taken = '0;
      distance = round < 104 ? 2 + round / 8 : 20 + 10 * (round - 104);
      fraction = fractions[round % 4];
      short_target((round + 1) % 3, round, addr, data);
      row_before = store_row[round % 2][SHORT_ROW];
      wait_free_bin(4, 2, 7 + (distance + 9) / 2, taken, second_sample_ps, bin);
      second_entry_ps = clk_edge_ps(second_sample_ps) - (bin / 4) * period_ps;
      entry_ps = second_entry_ps - (4 + distance) * period_ps;
      sample_ps = second_sample_ps;
      while (sample_ps - HCLK_CYCLE_PS > entry_ps) sample_ps -= HCLK_CYCLE_PS;
      first_write = second_sample_ps - sample_ps >= 12 * HCLK_CYCLE_PS;
      if (first_write) both_writes++;
      fork
        if (first_write) short_pulse(entry_ps, 4, 0.078, sample_ps, DELAY_ADDR, 32'd9, id);
        else short_rst(entry_ps, 4, 0.078);
        short_pulse(second_entry_ps, 4, fraction, second_sample_ps, addr, data, second_id);
      join
      what = short_text(DELAY_ADDR, sample_ps / 1000.0, entry_ps / 1000.0,
                        "the entry into the first of two resets", 4, 0.078);
      second_what = short_text(addr, second_sample_ps / 1000.0, second_entry_ps / 1000.0,
                               $sformatf("the entry into reset %0d cycles after the domain left it",
                                         distance), 4, fraction);
      if (first_write) short_response(id, entry_ps, sample_ps, what);
      short_response(second_id, second_entry_ps, second_sample_ps, second_what);
      wait_rst_release();
      wait_ready();
      if (first_write) short_readback(DELAY_ADDR, '0, '0, what);
      short_readback(addr, row_before, '0, second_what);
    end

    $display("short_rst: 80 writes in each tenth of 4 cycles or fifth of 2 cycles in reset");
    $display("short_rst: 16 writes at the first hclk edge, %0.3f to %0.3f ns after rst_n rose",
             rise_low, rise_high);
    $display("short_rst: %0d DELAY writes refused after the clk domain left reset", refused_total);
    $display("short_rst: 108 second resets 2 to 50 cycles after the first, %0d with two writes",
             both_writes);
    if (refused_total == 0) fail("no DELAY write came between the reset and the clk side ready");
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(30);
  endtask

  // Requests that find no new version are not taken, set MISSED and never
  // swap later on their own
  task automatic test_swap_requests();
    int          outcome [3] = '{0, 0, 0};
    string       pattern = "";
    logic [31:0] value;
    logic [31:0] status;
    logic [7:0]  stamp;
    logic [5:0]  active;
    logic [5:0]  loaded;
    tap_set_t    zero_taps = '0;
    int          id;
    int          resp;

    start_up();
    pulse_rst(6);
    wait_rst_release();
    wait_ready();
    for (int version = 40; version <= 44; version++) write_version(version, STYLE_RANDOM);
    write_word(SHIFT_ADDR, 2);
    @(negedge clk);
    use_fixed_data = 1'b1;
    fixed_data = '0;
    set_stream(MODE_RANDOM, 100, 8, 0);
    clk_wait(20);

    // Before any load
    arm_swap(8'h61);
    clk_wait(4);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b1, 1'b0, 1'b0, 8'h00, 6'd0))
      fail($sformatf("STATUS %08h after a request before any load", value));
    load_version(40);
    clk_wait(64);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b1, 1'b0, 1'b1, 8'h00, 6'd0))
      fail($sformatf("STATUS %08h frames after the load, expected no swap", value));
    check_pins(zero_taps, "after a request before any load");

    // A taken request clears MISSED
    set_stream(MODE_RANDOM, 100, 0, 0);
    arm_swap(8'h62);
    clk_wait(4);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b0, 1'b1, 1'b1, 8'h62, 6'd0))
      fail($sformatf("STATUS %08h after a taken request", value));
    set_stream(MODE_RANDOM, 100, 8, 0);
    clk_wait(40);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b0, 1'b0, 1'b0, 8'h62, 6'd40))
      fail($sformatf("STATUS %08h after the swap of version 40", value));
    check_pins(version_taps(40), "after the swap of version 40");

    // After a swap, LOADED is clear
    arm_swap(8'h63);
    clk_wait(4);
    load_version(41);
    clk_wait(64);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b1, 1'b0, 1'b1, 8'h62, 6'd40))
      fail($sformatf("STATUS %08h after a request that followed a swap", value));
    check_pins(version_taps(40), "after a request that followed a swap");

    // In the cycle of a swap
    arm_swap(8'h64);
    arm_at_swap(8'h65);
    load_version(42);
    clk_wait(64);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b1, 1'b0, 1'b1, 8'h64, 6'd41))
      fail($sformatf("STATUS %08h after a request in the cycle of a swap", value));
    check_pins(version_taps(41), "after a request in the cycle of a swap");

    // A load started while armed
    set_stream(MODE_RANDOM, 100, 0, 0);
    arm_swap(8'h66);
    load_version(43);
    set_stream(MODE_RANDOM, 100, 8, 0);
    clk_wait(64);
    read_word(STATUS_ADDR, value);
    if (value !== status_of(1'b1, 1'b0, 1'b1, 8'h66, 6'd41))
      fail($sformatf("STATUS %08h after a load that cancelled the swap", value));
    check_pins(version_taps(41), "after a load that cancelled the swap");

    // Requests at each clk cycle across a load. With LOADED set before it, a
    // request before the load start is taken and then cancelled, one from the
    // load start until LOADED is not taken, and a later one swaps.
    active = 6'd41;
    loaded = 6'd43;
    for (int step = 0; step <= 24; step++) begin
      stamp = 8'h80 + 8'(step);
      set_stream(MODE_RANDOM, 100, 0, 0);
      if (loaded == 6'd0) begin
        loaded = (active == 6'd44) ? 6'd40 : active + 6'd1;
        load_version(loaded);
      end
      read_word(STATUS_ADDR, status);
      loaded = (loaded == 6'd44) ? 6'd40 : loaded + 6'd1;
      if (loaded == active) loaded = (loaded == 6'd44) ? 6'd40 : loaded + 6'd1;

      @(negedge hclk);
      id = issue(1'b1, VERSION_ADDR, loaded);
      @(posedge hclk);
      @(posedge hclk);
      repeat (step) @(negedge clk);
      arm_time = stamp;
      arm_countdown = 1;
      wait_done(id, resp, value);
      wait_loaded();
      set_stream(MODE_RANDOM, 100, 8, 0);
      clk_wait(64);
      read_word(STATUS_ADDR, value);

      if (value === status_of(1'b1, 1'b0, 1'b1, stamp, active)) begin
        outcome[0]++;
        pattern = {pattern, "c"};
        check_pins(version_taps(active), $sformatf("request %0d cycles into a load", step));
      end else if (value === status_of(1'b1, 1'b0, 1'b1, status[15:8], active)) begin
        outcome[1]++;
        pattern = {pattern, "n"};
        check_pins(version_taps(active), $sformatf("request %0d cycles into a load", step));
      end else if (value === status_of(1'b0, 1'b0, 1'b0, stamp, loaded)) begin
        outcome[2]++;
        pattern = {pattern, "s"};
        active = loaded;
        loaded = 6'd0;
        check_pins(version_taps(active), $sformatf("request %0d cycles into a load", step));
      end else begin
        fail($sformatf("STATUS %08h after a request %0d cycles into a load", value, step));
        pattern = {pattern, "?"};
      end
    end
    $display("swap_requests: across a load, %0d cancelled, %0d not taken, %0d swapped", outcome[0],
             outcome[1], outcome[2]);
    $display("swap_requests: by clk cycle, %s (c cancelled, n not taken, s swapped)", pattern);
    if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0)
      fail("the requests did not span the load");

    // Requests while the clk domain is in reset are ignored
    arm_swap(8'h70);
    clk_wait(40);
    arm_swap(8'h71);
    @(negedge clk);
    rst_hold = 24;
    for (int request = 0; request < 4; request++) begin
      clk_wait(5);
      @(negedge clk);
      arm_time = 8'hE0 + 8'(request);
      arm_countdown = 1;
    end
    wait_rst_release();
    wait_ready();
    read_word(STATUS_ADDR, value);
    if (value !== '0) fail($sformatf("STATUS %08h after requests during rst_n", value));
    use_fixed_data = 1'b0;
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(30);
  endtask

  // ---------------------------------------------------------------------------
  // hclk stops
  // ---------------------------------------------------------------------------

  localparam int          STOP_ROW    = 8'h5A;
  localparam int          STOP_PULSE  = 20;
  localparam int          STOP_WRITES = 6;
  localparam logic [31:0] STOP_DELAY  = 32'd20;

  // Rising edge of hclk due after the present falling edge
  function automatic longint next_hclk_edge_ps();
    return time_ps(hclk_rise_time) + HCLK_CYCLE_PS;
  endfunction

  // Holds hclk low from the rising edge due at stop_ps until the first edge
  // at or after target_ps that keeps the stop an even number of picoseconds
  function automatic longint stop_hclk(longint stop_ps, longint target_ps);
    longint restart_ps;
    if (hclk !== 1'b0 || stop_ps != next_hclk_edge_ps() || target_ps <= stop_ps)
      fail("bench stopped hclk outside its low phase");
    restart_ps = stop_ps + 2 * ((target_ps - stop_ps + 1) / 2);
    hclk_pause_ps = restart_ps - stop_ps;
    return restart_ps;
  endfunction

  function automatic int restart_bin(longint restart_ps);
    return int'((restart_ps - clk_edge_ps(restart_ps)) * 10 / (2 * clk_half_ps));
  endfunction

  // Puts a write on the bus for the rising edge that the caller then holds
  // back, so that the edge which restarts hclk samples its address phase
  task automatic stop_ahead(logic [12:0] addr, logic [31:0] data, output int id,
                            output longint stop_ps);
    @(negedge hclk);
    if (requests.size() > 0 || address_active || data_kind == DATA_DUT)
      fail("bench stops hclk with a transfer in flight");
    id = issue(1'b1, addr, data);
    @(negedge hclk);
    stop_ps = next_hclk_edge_ps();
  endtask

  task automatic stop_response(int id, longint restart_ps, int expected, string what);
    logic [31:0] value;
    int          resp;
    wait_done(id, resp, value);
    if (time_ps(result_sampled[id % 1024]) != restart_ps)
      fail($sformatf("%s: bench sampled it at %0.3f ns, not at the restart at %0.3f ns", what,
                     result_sampled[id % 1024], restart_ps / 1000.0));
    if (resp != expected)
      fail($sformatf("%s answered %s, expected %s", what, response_name(resp),
                     response_name(expected)));
  endtask

  function automatic void queue_delay_writes(ref int ids [$]);
    ids.delete();
    for (int index = 0; index < STOP_WRITES; index++)
      ids.push_back(issue(1'b1, DELAY_ADDR, STOP_DELAY + 32'(index)));
  endfunction

  // The DELAY writes queued behind the write at the restart. Those that end
  // with ERROR must not act, and the last must complete. Returns the value
  // that DELAY must hold and the hclk cycle of the first that completed.
  task automatic stop_writes(int ids [$], longint restart_ps, string what,
                             output logic [31:0] delay, output int ready_cycle);
    logic [31:0] value;
    int          resp;
    delay = '0;
    ready_cycle = -1;
    resp = RESP_ERROR;
    foreach (ids[index]) begin
      wait_done(ids[index], resp, value);
      if (resp == RESP_OKAY) begin
        delay = STOP_DELAY + 32'(index);
        if (ready_cycle < 0)
          ready_cycle = int'((time_ps(result_sampled[ids[index] % 1024]) - restart_ps)
                             / HCLK_CYCLE_PS);
      end
    end
    if (resp != RESP_OKAY)
      fail($sformatf("%s: the last DELAY write behind it answered %s", what, response_name(resp)));
  endtask

  // hclk stops with the bus idle and the stream running. After a stop alone
  // a write at the restart edge completes. After a rst_n pulse within the
  // stop, or a restart with the clk domain in reset, it ends with ERROR and
  // changes nothing, and DELAY writes queued behind it find the clk side
  // ready within the limit of running hclk cycles.
  task automatic test_hclk_stop();
    int          pauses [6] = '{40, 95, 160, 230, 310, 64};
    real         phases [4] = '{0.1, 0.35, 0.6, 0.85};
    int          pulse_edges [4] = '{4, 4, 20, 4};
    real         pulse_fractions [4] = '{0.078, 0.55, 0.3, 0.8};
    int          delays [16] = '{0, 1, 2, 3, 4, 5, 7, 9, 11, 14, 18, 25, 40, 60, 100, 150};
    real         offsets [8] = '{0.2, 3.6, 9.4, 13.3, 15.1, 16.7, 0.4, 1.3};
    realtime     start_time;
    longint      period_ps;
    longint      stop_ps;
    longint      restart_ps;
    longint      entry_ps;
    longint      rise_ps;
    longint      high_ps;
    longint      target_ps;
    logic [9:0]  phase_bins = '0;
    logic [12:0] addr;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] delay;
    logic [63:0] content;
    logic [63:0] row_before;
    string       what;
    real         fraction;
    int          edges;
    int          store;
    int          id;
    int          high_id;
    int          read_id;
    int          low_id;
    int          ids [$];
    int          resp;
    int          ready_cycle;
    int          ready_low = 1000;
    int          ready_high = -1;

    start_up();
    start_time = $realtime;
    period_ps = 2 * clk_half_ps;

    // Known rows for the targets, and for a load that a refused VERSION
    // write must not start
    write_row(0, SHORT_ROW, make_row(STYLE_RANDOM));
    write_row(1, SHORT_ROW, make_row(STYLE_RANDOM));
    write_version(SHORT_VERSION, STYLE_RANDOM);
    force_frame = 1'b1;
    set_stream(MODE_RANDOM, 100, 8, 0);
    clk_wait(20);

    // Stops alone, with a DELAY write or a tap store row at the restart
    for (int round = 0; round < 6; round++) begin
      hclk_wait(round % 3);
      store = round / 2 % 2;
      if (round % 2 == 0) begin
        addr = DELAY_ADDR;
        data = 32'(1 + random_below(RANDOM_TEST, 64));
        stop_ahead(addr, data, id, stop_ps);
        read_id = issue(1'b0, addr, '0);
      end else begin
        content = fresh_row(store, STOP_ROW);
        addr = row_addr(store, STOP_ROW, 0);
        stop_ahead(addr, content[31:0], id, stop_ps);
        high_id = issue(1'b1, addr + 13'd4, content[63:32]);
        read_id = issue(1'b0, addr + 13'd4, '0);
        low_id = issue(1'b0, addr, '0);
      end
      target_ps = clk_edge_ps(stop_ps) + longint'((pauses[round] + phases[round % 4]) * period_ps);
      restart_ps = stop_hclk(stop_ps, target_ps);
      phase_bins[restart_bin(restart_ps)] = 1'b1;
      what = $sformatf("write of %04h at the restart after a stop of %0.3f ns", addr,
                       (restart_ps - stop_ps) / 1000.0);
      stop_response(id, restart_ps, RESP_OKAY, what);
      if (round % 2 == 0) begin
        wait_done(read_id, resp, value);
        if (resp != RESP_OKAY || value !== data)
          fail($sformatf("%s: DELAY read back %s %08h, expected OKAY %08h", what,
                         response_name(resp), value, data));
      end else begin
        wait_done(high_id, resp, value);
        if (resp != RESP_OKAY)
          fail($sformatf("%s: the high word answered %s", what, response_name(resp)));
        wait_done(read_id, resp, value);
        if (resp != RESP_OKAY || value !== content[63:32])
          fail($sformatf("%s: the high word read back %s %08h, expected OKAY %08h", what,
                         response_name(resp), value, content[63:32]));
        wait_done(low_id, resp, value);
        if (resp != RESP_OKAY || value !== content[31:0])
          fail($sformatf("%s: the low word read back %s %08h, expected OKAY %08h", what,
                         response_name(resp), value, content[31:0]));
      end
    end

    // A pulse of rst_n within the stop, with the restart from the first edge
    // at which rst_n is high to 150 cycles after it
    for (int round = 0; round < 16; round++) begin
      edges = pulse_edges[round % 4];
      fraction = pulse_fractions[round % 4];
      short_target(round % 3, round, addr, data);
      row_before = store_row[round % 2][SHORT_ROW];
      hclk_wait(round % 3);
      stop_ahead(addr, data, id, stop_ps);
      queue_delay_writes(ids);
      entry_ps = clk_edge_ps(stop_ps) + (4 + round % 3) * period_ps;
      rise_ps = entry_ps + (edges - 3) * period_ps + time_ps(skewed((0.05 + fraction) * period_ns));
      high_ps = clk_edge_ps(rise_ps) + period_ps;
      target_ps = high_ps + longint'((delays[round] + phases[(round + round / 4) % 4]) * period_ps);
      restart_ps = stop_hclk(stop_ps, target_ps);
      phase_bins[restart_bin(restart_ps)] = 1'b1;
      short_rst(entry_ps, edges, fraction);
      if (time_ps(rst_fall_time) <= stop_ps || time_ps(rst_rise_time) != rise_ps)
        fail("bench timed the rst_n pulse outside the stop");
      what = $sformatf("write of %04h at the restart %0.3f ns after rst_n rose, low %0.3f cycles",
                       addr, (restart_ps - rise_ps) / 1000.0, edges + fraction);
      stop_response(id, restart_ps, RESP_ERROR, what);
      stop_writes(ids, restart_ps, what, delay, ready_cycle);
      if (ready_cycle >= 0 && ready_cycle < ready_low) ready_low = ready_cycle;
      if (ready_cycle > ready_high) ready_high = ready_cycle;
      short_readback(addr, row_before, delay, what);
      if (addr != DELAY_ADDR) begin
        read_word(DELAY_ADDR, value);
        if (value !== delay)
          fail($sformatf("%s: DELAY reads %08h, expected %08h", what, value, delay));
      end
    end

    // Restarts with the clk domain in reset, six before rst_n rises and two
    // after it
    for (int round = 0; round < 8; round++) begin
      fraction = pulse_fractions[round % 4];
      short_target((round + 1) % 3, round, addr, data);
      row_before = store_row[round % 2][SHORT_ROW];
      hclk_wait(round % 3);
      stop_ahead(addr, data, id, stop_ps);
      queue_delay_writes(ids);
      entry_ps = clk_edge_ps(stop_ps) + (4 + round % 3) * period_ps;
      rise_ps = entry_ps + (STOP_PULSE - 3) * period_ps
                + time_ps(skewed((0.05 + fraction) * period_ns));
      if (round < 6) target_ps = entry_ps + longint'(offsets[round] * period_ps);
      else target_ps = rise_ps + longint'(offsets[round] * period_ps);
      restart_ps = stop_hclk(stop_ps, target_ps);
      phase_bins[restart_bin(restart_ps)] = 1'b1;
      what = $sformatf("write of %04h at the restart %0.3f ns after the entry into reset", addr,
                       (restart_ps - entry_ps) / 1000.0);
      fork
        short_rst(entry_ps, STOP_PULSE, fraction);
        stop_response(id, restart_ps, RESP_ERROR, what);
      join
      if (result_entry[id % 1024] < 0.0 || time_ps(result_entry[id % 1024]) != entry_ps)
        fail($sformatf("%s: bench did not sample it in the reset entered at %0.3f ns", what,
                       entry_ps / 1000.0));
      stop_writes(ids, restart_ps, what, delay, ready_cycle);
      short_readback(addr, row_before, delay, what);
      if (addr != DELAY_ADDR) begin
        read_word(DELAY_ADDR, value);
        if (value !== delay)
          fail($sformatf("%s: DELAY reads %08h, expected %08h", what, value, delay));
      end
    end

    $display("hclk_stop: 6 stops of 40 to 310 clk cycles, each with a write at the restart");
    $display("hclk_stop: 16 rst_n pulses within a stop, restarts 0 to 150 cycles after rst_n rose");
    $display("hclk_stop: first completed write sampled %0d to %0d hclk cycles after the restart",
             ready_low, ready_high);
    $display("hclk_stop: 8 restarts with the clk domain in reset, 6 of them before rst_n rose");
    $display("hclk_stop: restarts in %0d of 10 tenths of a clk cycle, %0.3f us simulated",
             $countones(phase_bins), ($realtime - start_time) / 1000.0);
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(30);
  endtask

  // ---------------------------------------------------------------------------
  // hclk stops before the clk side is ready
  // ---------------------------------------------------------------------------

  // A first rst_n pulse with hclk running, a DELAY write put on the bus some
  // hclk edges after rst_n rose, and hclk stopped in place of the edge that
  // would sample it. A second pulse comes and goes within the stop, and the
  // edge that restarts hclk samples the write. It is sampled at the first
  // hclk edge after rst_n rose, so it must end with ERROR and change nothing.
  // The rounds sweep the stop over the clk side's way back to ready after
  // the first pulse, and the restart over its way back after the second.
  task automatic test_stop_before_ready();
    longint      period_ps;
    longint      entry_ps;
    longint      stop_ps;
    longint      restart_ps;
    longint      second_entry_ps;
    longint      leave_ps;
    logic [31:0] value;
    string       what;
    int          id;
    int          resp;
    int          rounds = 0;
    int          answered_okay = 0;
    int          acted = 0;

    start_up();
    period_ps = 2 * clk_half_ps;
    force_frame = 1'b1;
    set_stream(MODE_RANDOM, 100, 8, 0);
    clk_wait(20);

    for (int edges = 1; edges <= 12; edges++) begin
      for (int offset = -3; offset <= 8; offset++) begin
        @(negedge hclk);
        entry_ps = clk_edge_ps(time_ps($realtime)) + 5 * period_ps;
        short_rst(entry_ps, 4, 0.078);

        // Write on the bus, its sampling edge held back
        hclk_wait(edges - 1);
        stop_ahead(DELAY_ADDR, 32'd9, id, stop_ps);
        second_entry_ps = clk_edge_ps(stop_ps) + 5 * period_ps;
        leave_ps = second_entry_ps + 4 * period_ps;
        restart_ps = stop_hclk(stop_ps, leave_ps + offset * period_ps + period_ps / 3);
        short_rst(second_entry_ps, 4, 0.078);
        what = $sformatf({"DELAY write %0d hclk edges after a first rst_n pulse, sampled at the ",
                          "restart %0.3f ns after the clk domain left a second one"},
                         edges, (restart_ps - leave_ps) / 1000.0);

        // Response, then the register
        wait_done(id, resp, value);
        if (time_ps(result_sampled[id % 1024]) != restart_ps)
          fail($sformatf("%s: bench sampled it at %0.3f ns", what, result_sampled[id % 1024]));
        wait_ready();
        read_word(DELAY_ADDR, value);
        rounds++;
        if (resp != RESP_ERROR) begin
          answered_okay++;
          fail($sformatf("%s answered %s, expected ERROR", what, response_name(resp)));
        end else if (value !== '0) begin
          acted++;
          fail($sformatf("%s ended with ERROR, and DELAY reads %08h, expected 00000000", what,
                         value));
        end
        write_word(DELAY_ADDR, '0);
      end
    end

    $display("stop_before_ready: %0d rounds, %0d answered OKAY, %0d ended with ERROR and acted",
             rounds, answered_okay, acted);
    set_stream(MODE_IDLE, 0, 0, 0);
    clk_wait(30);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // Both halves of clk are an even number of picoseconds and every edge of
    // hclk lies on an odd one, so the two clocks never meet. The sample
    // period is rounded down to a multiple of 4 ps for that (832 ps for
    // 0.833 ns), and the hclk start sets the phase of the sweep.
    clk_half_ps = 2 * ($rtoi(period_ns * 1000.0 + 0.5) / 4);
    period_ns = 2 * clk_half_ps / 1000.0;
    hclk_start_ps = 601 + 100 * (seed % 4);

    random_state[RANDOM_CLK] ^= 32'(seed) * 32'h9E37_79B9;
    random_state[RANDOM_BUS] ^= 32'(seed) * 32'h85EB_CA6B;
    random_state[RANDOM_TEST] ^= 32'(seed) * 32'hC2B2_AE35;
    if (test_name == "reset_edges" || test_name == "tap_write_at_rst"
        || test_name == "write_at_hreset" || test_name == "workload")
      watchdog_cycles = SWEEP_WATCHDOG;

    fork
      forever #(clk_half_ps / 1000.0) clk = ~clk;

      // hclk runs 2 ps slow, so its phase against clk drifts. At a sample
      // period of 832 ps it takes only 32 values, 26 ps apart, because 2002
      // and 832 share the factor 26. A stop lasts an even number of
      // picoseconds, so the edges stay on odd ones.
      begin
        #(hclk_start_ps / 1000.0);
        forever begin
          hclk = 1'b1;
          #(HCLK_PERIOD_PS / 2 / 1000.0);
          hclk = 1'b0;
          #((HCLK_PERIOD_PS / 2 + HCLK_SWEEP_PS) / 1000.0);
          if (hclk_pause_ps > 0) begin
            pause_starts.push_back($realtime);
            #(hclk_pause_ps / 1000.0);
            pause_ends.push_back($realtime);
            hclk_pause_ps = 0;
          end
        end
      end

      begin
        #(watchdog_cycles * period_ns);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload":              test_workload();
      "reset_clk":             test_reset_clk();
      "reset_hclk":            test_reset_hclk();
      "r1_reset_in_flight":    test_r1_reset_in_flight();
      "r2_hreset_behind_load": test_r2_hreset_behind_load();
      "bulk_delay":            test_bulk_delay();
      "first_samples":         test_first_samples();
      "vectors":               test_vectors();
      "ahb_errors":            test_ahb_errors();
      "sync_bus":              test_sync_bus();
      "swap_timing", "swap_requests", "reset_edges", "tap_write_at_rst", "write_at_hreset",
      "read_at_rst", "first_after_hreset", "clip_clear", "clip_reads", "short_rst",
      "hclk_stop", "stop_before_ready": ;
      default:                 fail($sformatf("unknown test %s", test_name));
    endcase

    // Runs of several parts. Every task call is compiled inline, so each
    // part has one call whichever run it belongs to.
    if (test_name == "bulk_delay" || test_name == "clip_clear") test_clip_clear();
    if (test_name == "workload" || test_name == "clip_reads") test_clip_reads();
    if (test_name == "swap_timing") test_swap_timing();
    if (test_name == "swap_timing" || test_name == "swap_requests") test_swap_requests();
    if (test_name == "reset_edges" || test_name == "tap_write_at_rst") test_tap_write_at_rst();
    if (test_name == "reset_edges" || test_name == "write_at_hreset") test_write_at_hreset();
    if (test_name == "reset_edges" || test_name == "read_at_rst") test_read_at_rst();
    if (test_name == "reset_edges" || test_name == "first_after_hreset") test_first_after_hreset();
    if (test_name == "reset_clk" || test_name == "short_rst") test_short_rst();
    if (test_name == "reset_clk" || test_name == "hclk_stop") test_hclk_stop();
    if (test_name == "reset_clk" || test_name == "stop_before_ready") test_stop_before_ready();

    $display("txps_tb: %s, %0d sample cycles, %0d bus cycles and %0d vector records checked",
             test_name, sample_checks, response_checks, vector_checks);
    $display("txps_tb: %0d transfers cut by hresetn, at most %0d hypotheses, %0d errors",
             aborted_transfers, most_hypotheses, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
