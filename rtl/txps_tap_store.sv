// =============================================================================
// txps_tap_store.sv: tap stores, holding register and version loader
// =============================================================================

module txps_tap_store #(
  parameter int TAPS = 24
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic [12:2] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        store_done,
  output logic [31:0] store_rdata,

  input  logic [5:0]  cfg_version,
  input  logic        cfg_version_load,

  output logic        load_start,
  output logic        shadow_write,
  output logic [2:0]  shadow_row,
  output logic [63:0] shadow_data0,
  output logic [63:0] shadow_data1,
  output logic        load_done,
  output logic [5:0]  load_version,
  output logic        load_busy
);

  localparam logic [2:0] ROWS     = 3'((TAPS / 2 + 3) / 4);
  localparam logic [2:0] LAST_ROW = ROWS - 3'd1;

  // ---------------------------------------------------------------------------
  // Version loader
  // ---------------------------------------------------------------------------

  logic [2:0] issue_row;
  logic       issue_active;
  logic       read_valid;
  logic [2:0] read_row;
  logic       finish;

  assign issue_active = load_busy && (issue_row < ROWS);

  // A VERSION write restarts the load and discards the read in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_busy  <= 1'b0;
      issue_row  <= '0;
      read_valid <= 1'b0;
      read_row   <= '0;
      finish     <= 1'b0;
    end else if (cfg_version_load) begin
      load_busy  <= 1'b1;
      issue_row  <= '0;
      read_valid <= 1'b0;
      finish     <= 1'b0;
    end else begin
      read_valid <= issue_active;
      read_row   <= issue_row;
      finish     <= read_valid && (read_row == LAST_ROW);
      if (issue_active)
        issue_row <= issue_row + 3'd1;
      if (finish)
        load_busy <= 1'b0;
    end
  end

  // cfg_version can only change by a write that restarts the load, so it
  // stays equal to the version being loaded until load_done.
  assign load_version = cfg_version;
  assign load_start   = cfg_version_load;
  assign shadow_write = read_valid && !cfg_version_load;
  assign shadow_row   = read_row;
  assign load_done    = finish && !cfg_version_load;

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  logic       store_access;
  logic       store_select;
  logic       hold_write;
  logic       row_write;
  logic       row_read;
  logic       read_wait;
  logic       port_free;
  logic [7:0] access_row;

  assign store_access = access_valid && !access_addr[12];
  assign store_select = access_addr[11];
  assign access_row   = access_addr[10:3];

  assign hold_write = store_access && access_write && !access_addr[2];
  assign row_write  = store_access && access_write && access_addr[2];
  assign row_read   = store_access && !access_write;

  // Loader first
  assign port_free = !issue_active;

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_wait <= 1'b0;
    else
      read_wait <= row_read && port_free && !read_wait;
  end

  assign store_done = hold_write || (row_write && port_free) || (row_read && read_wait);

  // Holding register
  logic        hold_clk;
  logic [31:0] hold_word;

  txps_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!reset_n)
      hold_word <= '0;
    else
      hold_word <= access_wdata;
  end

  // ---------------------------------------------------------------------------
  // Tap stores
  // ---------------------------------------------------------------------------

  logic        access_port;
  logic [7:0]  store_address;
  logic [1:0]  store_enable;
  logic [1:0]  store_write;
  logic [63:0] store_data [2];
  logic [1:0]  store_clk;

  assign access_port   = port_free && (row_write || (row_read && !read_wait));
  assign store_address = issue_active ? {cfg_version, issue_row[1:0]} : access_row;

  for (genvar phase = 0; phase < 2; phase++) begin : g_store
    assign store_enable[phase] = issue_active || (access_port && store_select == 1'(phase));
    assign store_write[phase]  = row_write && port_free && store_select == 1'(phase);

    // The store sees a clock edge only in a cycle in which the loader or a
    // register access uses it.
    txps_clock_gate u_gate_store (
      .clk         (clk),
      .enable      (store_enable[phase]),
      .test_enable (scan_en),
      .gated_clk   (store_clk[phase])
    );

    txps_sram_sp256x64 u_sram (
      .clk          (store_clk[phase]),
      .enable       (store_enable[phase]),
      .write_enable (store_write[phase]),
      .address      (store_address),
      .write_data   ({access_wdata, hold_word}),
      .read_data    (store_data[phase])
    );
  end

  assign shadow_data0 = store_data[0];
  assign shadow_data1 = store_data[1];

  // Read data
  logic [63:0] read_data;

  assign read_data   = store_data[store_select];
  assign store_rdata = access_addr[2] ? read_data[63:32] : read_data[31:0];

endmodule
