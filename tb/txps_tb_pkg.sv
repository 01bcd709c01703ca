// =============================================================================
// txps_tb_pkg.sv: scoreboard state and data-path functions
// =============================================================================

package txps_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and addresses
  // ---------------------------------------------------------------------------

  localparam int TAPS       = 32;
  localparam int K          = TAPS / 2;
  localparam int ROWS       = (K + 3) / 4;
  localparam int LINE_DEPTH = 64;

  localparam logic [12:0] VERSION_ADDR = 13'h1000;
  localparam logic [12:0] DELAY_ADDR   = 13'h1004;
  localparam logic [12:0] SHIFT_ADDR   = 13'h1008;
  localparam logic [12:0] STATUS_ADDR  = 13'h100C;
  localparam logic [12:0] CLIP_ADDR    = 13'h1010;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic        frame;
    logic [31:0] data;
  } slot_t;

  // A tap is {imag, real}, a raw sum {imag, real} at 15 bits each
  typedef logic [1:0][15:0][15:0] tap_set_t;
  typedef logic [15:0][29:0]      sum_set_t;

  // One hypothesis of the clk-domain state, compared whole when merging
  typedef struct packed {
    logic                   known;
    logic [6:0]             delay;
    logic [2:0]             shift;
    logic                   load_pending;
    logic                   loading;
    logic                   loaded;
    logic [5:0]             load_version;
    logic [5:0]             shadow_version;
    logic [5:0]             active_version;
    logic                   armed;
    logic                   missed;
    logic [7:0]             timestamp;
    logic                   clip_hit;
    logic                   clip_taken;
    logic                   clipped;
    logic [15:0]            clips;
    logic [31:0]            clip_before;
    tap_set_t               shadow;
    tap_set_t               active;
    slot_t                  inreg;
    slot_t [LINE_DEPTH-1:0] line;
    slot_t                  fi;
    logic [14:0][4:0]       history;
    logic [3:0]             pipe_valid;
    sum_set_t [3:0]         pipe;
    logic                   out_valid;
    logic [319:0]           out_data;
    logic                   op_done;
    logic [31:0]            read_value;
  } state_t;

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  function automatic int level(logic [1:0] bits);
    int magnitude;
    magnitude = bits[0] ? 3 : 1;
    return bits[1] ? -magnitude : magnitude;
  endfunction

  function automatic logic [9:0] shape(int value, int shift);
    int result;
    result = value;
    if (shift > 0) result = (value + (1 << (shift - 1))) >>> shift;
    if (result > 511) result = 511;
    if (result < -512) result = -512;
    return result[9:0];
  endfunction

  function automatic logic saturates(int value, int shift);
    int result;
    result = value;
    if (shift > 0) result = (value + (1 << (shift - 1))) >>> shift;
    return result > 511 || result < -512;
  endfunction

  function automatic logic [6:0] clamp_delay(logic [31:0] data);
    return (data[6:0] > 7'd64) ? 7'd64 : data[6:0];
  endfunction

  function automatic logic [2:0] clamp_shift(logic [31:0] data);
    return (data[2:0] > 3'd5) ? 3'd5 : data[2:0];
  endfunction

  function automatic logic decode_error(logic [12:0] addr, logic [2:0] size, logic write);
    if (size != 3'd2 || addr[1:0] != 2'd0) return 1'b1;
    if (addr > CLIP_ADDR) return 1'b1;
    return write && addr == STATUS_ADDR;
  endfunction

  function automatic logic [31:0] status_word(state_t state);
    return {12'd0, state.missed, state.armed, state.loaded, state.loading, state.timestamp, 2'd0,
            state.active_version};
  endfunction

  function automatic logic [31:0] clip_word(state_t state);
    return {state.clips, 15'd0, state.clipped};
  endfunction

  // Taps of one version from its store rows
  function automatic tap_set_t taps_of_rows(logic [1:0][3:0][63:0] rows);
    tap_set_t taps;
    taps = '0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int tap = 0; tap < K; tap++) begin
        taps[phase][tap] = rows[phase][tap / 4][16 * (tap % 4) +: 16];
      end
    end
    return taps;
  endfunction

  // ---------------------------------------------------------------------------
  // Filter
  // ---------------------------------------------------------------------------

  // History entry 0 is the newest symbol before this cycle
  function automatic sum_set_t filter(slot_t fi, logic [14:0][4:0] history, tap_set_t taps);
    sum_set_t   sums;
    logic [4:0] entry;
    int         position;
    int         real_sum;
    int         imag_sum;
    int         symbol_real;
    int         symbol_imag;
    int         tap_real;
    int         tap_imag;
    for (int index = 0; index < 8; index++) begin
      for (int phase = 0; phase < 2; phase++) begin
        real_sum = 0;
        imag_sum = 0;
        for (int tap = 0; tap < K; tap++) begin
          position = index - tap;
          if (position >= 0) entry = {1'b1, fi.data[4 * position +: 4]};
          else entry = history[-position - 1];
          if (entry[4]) begin
            symbol_real = level(entry[3:2]);
            symbol_imag = level(entry[1:0]);
            tap_real = $signed(taps[phase][tap][7:0]);
            tap_imag = $signed(taps[phase][tap][15:8]);
            real_sum += tap_real * symbol_real - tap_imag * symbol_imag;
            imag_sum += tap_real * symbol_imag + tap_imag * symbol_real;
          end
        end
        sums[2 * index + phase] = {imag_sum[14:0], real_sum[14:0]};
      end
    end
    return sums;
  endfunction

  // ---------------------------------------------------------------------------
  // One clk edge
  // ---------------------------------------------------------------------------

  function automatic state_t step(state_t state, slot_t pins, logic reset_edge, logic request,
                                  logic [7:0] request_time);
    state_t   next;
    tap_set_t taps;
    logic     swap;
    int       real_value;
    int       imag_value;

    next = state;
    if (reset_edge) begin
      next = '0;
      next.known = 1'b1;
      next.op_done = state.op_done;
      next.read_value = state.read_value;
      return next;
    end

    // Swap at a frame start
    taps = state.active;
    swap = state.fi.valid && state.fi.frame && state.armed;
    if (swap) begin
      taps = state.shadow;
      next.active = state.shadow;
      next.active_version = state.shadow_version;
      next.armed = 1'b0;
      next.loaded = 1'b0;
    end

    // Load start, one edge after the VERSION write
    if (state.load_pending) begin
      next.load_pending = 1'b0;
      next.loading = 1'b1;
      next.loaded = 1'b0;
      next.armed = 1'b0;
      if (state.armed) next.missed = 1'b1;
    end

    // Swap request
    if (request) begin
      if (state.loaded && !swap && !state.load_pending) begin
        next.armed = 1'b1;
        next.timestamp = request_time;
        next.missed = 1'b0;
      end else begin
        next.missed = 1'b1;
      end
    end

    // Filter and history
    next.pipe[0] = '0;
    next.pipe_valid[0] = state.fi.valid;
    if (state.fi.valid) begin
      next.pipe[0] = filter(state.fi, state.history, taps);
      for (int entry = 0; entry < 15; entry++) begin
        if (entry >= K - 1) next.history[entry] = '0;
        else if (entry < 8) next.history[entry] = {1'b1, state.fi.data[4 * (7 - entry) +: 4]};
        else next.history[entry] = state.history[entry - 8];
      end
    end
    for (int stage = 1; stage < 4; stage++) begin
      next.pipe[stage] = state.pipe[stage - 1];
      next.pipe_valid[stage] = state.pipe_valid[stage - 1];
    end

    // Clip status, from the samples on the pins in the cycle that ends here
    next.clip_before = clip_word(state);
    next.clip_taken = state.clip_hit;
    if (state.clip_hit) begin
      next.clipped = 1'b1;
      if (state.clips != 16'hFFFF) next.clips = state.clips + 16'd1;
    end

    // Output register
    next.out_valid = state.pipe_valid[3];
    next.out_data = '0;
    next.clip_hit = 1'b0;
    if (state.pipe_valid[3]) begin
      for (int sample = 0; sample < 16; sample++) begin
        real_value = $signed(state.pipe[3][sample][14:0]);
        imag_value = $signed(state.pipe[3][sample][29:15]);
        next.out_data[20 * sample +: 20] = {shape(imag_value, state.shift),
                                            shape(real_value, state.shift)};
        if (saturates(real_value, state.shift) || saturates(imag_value, state.shift))
          next.clip_hit = 1'b1;
      end
    end

    // Bulk delay and input register
    next.fi = (state.delay == 0) ? state.inreg : state.line[state.delay - 1];
    next.line = {state.line[LINE_DEPTH-2:0], state.inreg};
    next.inreg = '0;
    if (pins.valid) next.inreg = pins;
    return next;
  endfunction

  // A clip taken at the edge of the clear is kept
  function automatic state_t clear_clip(state_t state);
    state_t next;
    next = state;
    next.clipped = state.clip_taken;
    next.clips = {15'd0, state.clip_taken};
    next.clip_before = '0;
    return next;
  endfunction

  // Register writes as seen by the data path
  function automatic state_t apply_write(state_t state, logic [12:0] addr, logic [31:0] data);
    state_t next;
    next = state;
    next.op_done = 1'b1;
    if (addr == VERSION_ADDR) begin
      next.load_version = data[5:0];
      next.load_pending = 1'b1;
    end else if (addr == DELAY_ADDR) begin
      next.delay = clamp_delay(data);
      next.line = '0;
    end else if (addr == SHIFT_ADDR) begin
      next.shift = clamp_shift(data);
    end else if (addr == CLIP_ADDR && data[0]) begin
      next = clear_clip(next);
    end
    return next;
  endfunction

  // A read of CLIP returns it as it stood in the cycle that the edge ends,
  // then clears it as a write of 1 does. STATUS is taken as it stands after
  // the edge.
  function automatic state_t apply_read(state_t state, logic [12:0] addr);
    state_t next;
    next = state;
    next.op_done = 1'b1;
    if (addr == CLIP_ADDR) begin
      next.read_value = state.clip_before;
      next = clear_clip(next);
    end else begin
      next.read_value = status_word(state);
    end
    return next;
  endfunction

  function automatic state_t complete_load(state_t state, tap_set_t taps);
    state_t next;
    next = state;
    next.shadow = taps;
    next.shadow_version = state.load_version;
    next.loading = 1'b0;
    next.loaded = 1'b1;
    return next;
  endfunction

  // Frame start that reaches the filter input on the next edge
  function automatic logic frame_next(state_t state);
    slot_t slot;
    slot = (state.delay == 0) ? state.inreg : state.line[state.delay - 1];
    return slot.valid && slot.frame;
  endfunction

endpackage
