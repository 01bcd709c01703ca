// =============================================================================
// txps.sv: transmit pulse-shaping filter macro
// =============================================================================

module txps #(
  parameter int TAPS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [31:0]  sym_data,
  input  logic         sym_valid,
  input  logic         sym_frame,
  output logic [319:0] smp_data,
  output logic         smp_valid,

  input  logic         sync_in_frame,
  input  logic         sync_in_swap,
  input  logic [7:0]   sync_in_time,
  output logic         sync_out_frame,
  output logic         sync_out_swap,
  output logic [7:0]   sync_out_time,

  input  logic         ahb_sel,
  input  logic [12:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int K = TAPS / 2;

  assign scan_out = 8'd0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic reset_synced;
  logic hreset_synced;
  logic reset_n;
  logic hreset_n;

  // rst_n is asynchronous at both edges, so both pass the synchronizer.
  txps_sync u_sync_reset (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_synced)
  );

  // hresetn may fall asynchronously but rises on an hclk edge (AHB). Its fall
  // reaches the hclk logic only when the synchronizer's output falls, on an
  // hclk edge. Its rise acts at once, so the first address phase after the
  // reset is sampled.
  txps_sync u_sync_hreset (
    .clk      (hclk),
    .data_in  (hresetn),
    .data_out (hreset_synced)
  );

  logic hreset_held;

  assign hreset_held = hresetn | hreset_synced;

  // test_mode hands both resets to their ports in shift
  txps_reset_bypass u_bypass_reset (
    .test_mode    (test_mode),
    .test_reset_n (rst_n),
    .func_reset_n (reset_synced),
    .reset_n      (reset_n)
  );

  txps_reset_bypass u_bypass_hreset (
    .test_mode    (test_mode),
    .test_reset_n (hresetn),
    .func_reset_n (hreset_held),
    .reset_n      (hreset_n)
  );

  // ===========================================================================
  // AHB slave, crossing and registers
  // ===========================================================================

  logic         host_start;
  logic [12:2]  host_addr;
  logic         host_write;
  logic [31:0]  host_wdata;
  logic         host_idle;
  logic         host_ready;
  logic         host_done;
  logic         host_abort;
  logic         host_error;
  logic [31:0]  host_rdata;

  logic         access_valid;
  logic [12:2]  access_addr;
  logic         access_write;
  logic [31:0]  access_wdata;
  logic         regs_done;
  logic         regs_error;
  logic [31:0]  regs_rdata;
  logic         store_done;
  logic [31:0]  store_rdata;

  logic [5:0]   cfg_version;
  logic         cfg_version_load;
  logic [6:0]   cfg_delay;
  logic         cfg_delay_load;
  logic [2:0]   cfg_shift;

  logic [5:0]   active_version;
  logic [7:0]   swap_time;
  logic         taps_loaded;
  logic         swap_armed;
  logic         swap_missed;

  logic         load_start;
  logic         shadow_write;
  logic [2:0]   shadow_row;
  logic [63:0]  shadow_data0;
  logic [63:0]  shadow_data1;
  logic         load_done;
  logic [5:0]   load_version;
  logic         load_busy;
  logic         clip_hit;

  txps_ahb u_ahb (
    .hclk         (hclk),
    .hreset_n     (hreset_n),
    .scan_en      (scan_en),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .host_start   (host_start),
    .host_addr    (host_addr),
    .host_write   (host_write),
    .host_wdata   (host_wdata),
    .host_idle    (host_idle),
    .host_ready   (host_ready),
    .host_done    (host_done),
    .host_abort   (host_abort),
    .host_error   (host_error),
    .host_rdata   (host_rdata)
  );

  txps_cdc u_cdc (
    .clk          (clk),
    .reset_n      (reset_n),
    .hclk         (hclk),
    .hreset_n     (hreset_n),
    .scan_en      (scan_en),
    .host_start   (host_start),
    .host_addr    (host_addr),
    .host_write   (host_write),
    .host_wdata   (host_wdata),
    .host_idle    (host_idle),
    .host_ready   (host_ready),
    .host_done    (host_done),
    .host_abort   (host_abort),
    .host_error   (host_error),
    .host_rdata   (host_rdata),
    .access_valid (access_valid),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .regs_done    (regs_done),
    .regs_error   (regs_error),
    .regs_rdata   (regs_rdata),
    .store_done   (store_done),
    .store_rdata  (store_rdata)
  );

  txps_regs u_regs (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_addr      (access_addr),
    .access_write     (access_write),
    .access_wdata     (access_wdata),
    .regs_done        (regs_done),
    .regs_error       (regs_error),
    .regs_rdata       (regs_rdata),
    .cfg_version      (cfg_version),
    .cfg_version_load (cfg_version_load),
    .cfg_delay        (cfg_delay),
    .cfg_delay_load   (cfg_delay_load),
    .cfg_shift        (cfg_shift),
    .active_version   (active_version),
    .swap_time        (swap_time),
    .taps_loaded      (taps_loaded),
    .swap_armed       (swap_armed),
    .swap_missed      (swap_missed),
    .load_busy        (load_busy),
    .clip_hit         (clip_hit)
  );

  txps_tap_store #(
    .TAPS (TAPS)
  ) u_tap_store (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_addr      (access_addr),
    .access_write     (access_write),
    .access_wdata     (access_wdata),
    .store_done       (store_done),
    .store_rdata      (store_rdata),
    .cfg_version      (cfg_version),
    .cfg_version_load (cfg_version_load),
    .load_start       (load_start),
    .shadow_write     (shadow_write),
    .shadow_row       (shadow_row),
    .shadow_data0     (shadow_data0),
    .shadow_data1     (shadow_data1),
    .load_done        (load_done),
    .load_version     (load_version),
    .load_busy        (load_busy)
  );

  // ===========================================================================
  // Symbol path
  // ===========================================================================

  logic        in_valid;
  logic        in_frame;
  logic [31:0] in_symbols;
  logic        delayed_valid;
  logic        delayed_frame;
  logic [31:0] delayed_symbols;

  txps_input u_input (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .sym_frame  (sym_frame),
    .in_valid   (in_valid),
    .in_frame   (in_frame),
    .in_symbols (in_symbols)
  );

  txps_bulk_delay u_bulk_delay (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .delay       (cfg_delay),
    .delay_load  (cfg_delay_load),
    .in_valid    (in_valid),
    .in_frame    (in_frame),
    .in_symbols  (in_symbols),
    .out_valid   (delayed_valid),
    .out_frame   (delayed_frame),
    .out_symbols (delayed_symbols)
  );

  logic              frame_start;
  logic              window_valid;
  logic [K+6:0][6:0] window_decoded;

  txps_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .in_valid     (delayed_valid),
    .in_frame     (delayed_frame),
    .in_symbols   (delayed_symbols),
    .frame_start  (frame_start),
    .window_valid (window_valid),
    .decoded      (window_decoded)
  );

  // ===========================================================================
  // Taps
  // ===========================================================================

  logic [1:0][K-1:0][15:0] taps;
  logic [1:0][K-1:0][19:0] taps_triple;

  txps_taps #(
    .TAPS (TAPS)
  ) u_taps (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .load_start     (load_start),
    .shadow_write   (shadow_write),
    .shadow_row     (shadow_row),
    .shadow_data0   (shadow_data0),
    .shadow_data1   (shadow_data1),
    .load_done      (load_done),
    .load_version   (load_version),
    .sync_frame     (sync_out_frame),
    .sync_swap      (sync_out_swap),
    .sync_time      (sync_out_time),
    .frame_start    (frame_start),
    .taps           (taps),
    .taps_triple    (taps_triple),
    .active_version (active_version),
    .swap_time      (swap_time),
    .taps_loaded    (taps_loaded),
    .swap_armed     (swap_armed),
    .swap_missed    (swap_missed)
  );

  // ===========================================================================
  // Filter lanes
  // ===========================================================================

  // Lane i of phase p gives sample 2i+p. Its tap k takes window slot
  // K-1+i-k, which holds x[n-k] for current symbol i.
  logic [15:0]       sum_valid;
  logic [15:0][14:0] sum_real;
  logic [15:0][14:0] sum_imag;

  for (genvar p = 0; p < 2; p++) begin : phase
    for (genvar i = 0; i < 8; i++) begin : lane
      logic [K-1:0][6:0] decoded;

      for (genvar k = 0; k < K; k++) begin : tap
        assign decoded[k] = window_decoded[K-1+i-k];
      end

      txps_fir_lane #(
        .TAPS (TAPS)
      ) u_lane (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .window_valid (window_valid),
        .decoded      (decoded),
        .taps         (taps[p]),
        .taps_triple  (taps_triple[p]),
        .sum_valid    (sum_valid[2*i+p]),
        .sum_real     (sum_real[2*i+p]),
        .sum_imag     (sum_imag[2*i+p])
      );
    end
  end

  // ===========================================================================
  // Output and sync bus
  // ===========================================================================

  txps_output u_output (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .shift          (cfg_shift),
    .sum_valid      (sum_valid),
    .sum_real       (sum_real),
    .sum_imag       (sum_imag),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .clip_hit       (clip_hit),
    .sync_in_frame  (sync_in_frame),
    .sync_in_swap   (sync_in_swap),
    .sync_in_time   (sync_in_time),
    .sync_out_frame (sync_out_frame),
    .sync_out_swap  (sync_out_swap),
    .sync_out_time  (sync_out_time)
  );

endmodule
