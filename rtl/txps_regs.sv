// =============================================================================
// txps_regs.sv: VERSION, DELAY, SHIFT, STATUS and CLIP registers
// =============================================================================

module txps_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic [12:2] access_addr,
  input  logic        access_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        regs_done,
  output logic        regs_error,
  output logic [31:0] regs_rdata,

  output logic [5:0]  cfg_version,
  output logic        cfg_version_load,
  output logic [6:0]  cfg_delay,
  output logic        cfg_delay_load,
  output logic [2:0]  cfg_shift,

  input  logic [5:0]  active_version,
  input  logic [7:0]  swap_time,
  input  logic        taps_loaded,
  input  logic        swap_armed,
  input  logic        swap_missed,
  input  logic        load_busy,
  input  logic        clip_hit
);

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  localparam logic [1:0] INDEX_VERSION = 2'd0;
  localparam logic [1:0] INDEX_DELAY   = 2'd1;
  localparam logic [1:0] INDEX_SHIFT   = 2'd2;
  localparam logic [1:0] INDEX_STATUS  = 2'd3;
  localparam logic [12:2] ADDR_CLIP    = 11'h404;

  logic       mapped;
  logic       write_strobe;
  logic       write_version;
  logic       write_delay;
  logic       write_shift;
  logic       clip_clear;
  logic [6:0] delay_value;
  logic [2:0] shift_value;

  assign mapped = access_addr[12] && (access_addr[11:4] == '0 || access_addr == ADDR_CLIP);

  // The slave already rejects these, so the flag only guards the block itself
  assign regs_done  = access_valid && access_addr[12];
  assign regs_error = !mapped || (access_write && access_addr[4:2] == {1'b0, INDEX_STATUS});

  assign write_strobe  = regs_done && mapped && access_write;
  assign write_version = write_strobe && access_addr[4:2] == {1'b0, INDEX_VERSION};
  assign write_delay   = write_strobe && access_addr[4:2] == {1'b0, INDEX_DELAY};
  assign write_shift   = write_strobe && access_addr[4:2] == {1'b0, INDEX_SHIFT};
  // Release 1.2: a read of CLIP clears it at the edge that takes the read
  // data into the response word; a write clears it only with bit 0 set.
  assign clip_clear    = regs_done && access_addr == ADDR_CLIP && (!access_write || access_wdata[0]);

  // Clamp to the legal range
  assign delay_value = (access_wdata[6:0] > 7'd64) ? 7'd64 : access_wdata[6:0];
  assign shift_value = (access_wdata[2:0] > 3'd5)  ? 3'd5  : access_wdata[2:0];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic version_clk;
  logic delay_clk;
  logic shift_clk;

  txps_clock_gate u_gate_version (
    .clk         (clk),
    .enable      (write_version || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (version_clk)
  );

  txps_clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (write_delay || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  txps_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (write_shift || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge version_clk) begin
    if (!reset_n)
      cfg_version <= '0;
    else
      cfg_version <= access_wdata[5:0];
  end

  always_ff @(posedge delay_clk) begin
    if (!reset_n)
      cfg_delay <= '0;
    else
      cfg_delay <= delay_value;
  end

  always_ff @(posedge shift_clk) begin
    if (!reset_n)
      cfg_shift <= '0;
    else
      cfg_shift <= shift_value;
  end

  // Load pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_version_load <= 1'b0;
      cfg_delay_load   <= 1'b0;
    end else begin
      cfg_version_load <= write_version;
      cfg_delay_load   <= write_delay;
    end
  end

  // ---------------------------------------------------------------------------
  // Clip status
  // ---------------------------------------------------------------------------

  // clip_hit is high in the cycle in which a valid sample that saturated is
  // on the output pins. A clear, by a read or by a write of 1, takes the hit
  // of its own cycle, so no event is lost or returned twice, and the count
  // saturates at 65,535.
  logic        clipped;
  logic [15:0] clips;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clipped <= 1'b0;
      clips   <= '0;
    end else if (clip_clear) begin
      clipped <= clip_hit;
      clips   <= {15'd0, clip_hit};
    end else begin
      clipped <= clipped | clip_hit;
      if (clip_hit && clips != 16'hffff)
        clips <= clips + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    regs_rdata = '0;
    if (access_addr[4])
      regs_rdata = {clips, 15'd0, clipped};
    else case (access_addr[3:2])
      INDEX_VERSION: regs_rdata[5:0]  = cfg_version;
      INDEX_DELAY:   regs_rdata[6:0]  = cfg_delay;
      INDEX_SHIFT:   regs_rdata[2:0]  = cfg_shift;
      INDEX_STATUS:  regs_rdata[19:0] = {swap_missed, swap_armed, taps_loaded, load_busy, swap_time, 2'b00, active_version};
    endcase
  end

endmodule
