// =============================================================================
// txps_gating_monitor.sv: clock edge counts of gated memories
// =============================================================================

`timescale 1ns / 1ps

// Bound into the design, so the locked bench stays as it is. Each monitor
// counts the rising edges (to 1) of the memories' clock pins, and apart
// from them the edges to X or Z, split by whether reset_n stood at 1 before
// the edge. It prints its counts from a final block as lines that
// scripts/check_gating.py reads.
//
// Bad cases, for the check's own test (+gating_bad=MODE):
//   second  the second file's gate enable forced to 1 at delays 1 to 31
//   store   store 0's gate enable forced to 1 throughout

// -----------------------------------------------------------------------------
// Tap stores
// -----------------------------------------------------------------------------

// A store edge is judged by the store's ce_in as it stood before the edge
// ($sampled), which is what the macro model sees at that edge.
module txps_gating_store_monitor (
  input logic       clk,
  input logic       reset_n,
  input logic [1:0] store_clk,
  input logic [1:0] store_ce
);

  longint clk_edges = 0;
  longint edges [2] = '{0, 0};
  longint edges_enabled [2] = '{0, 0};
  longint edges_disabled [2] = '{0, 0};
  longint edges_unknown [2] = '{0, 0};
  longint edges_x [2] = '{0, 0};
  longint edges_x_reset [2] = '{0, 0};
  longint enabled_cycles [2] = '{0, 0};
  string  bad_mode = "";

  always @(posedge clk) begin
    if (clk === 1'b1) begin
      clk_edges++;
      for (int store = 0; store < 2; store++)
        if ($sampled(store_ce[store]) === 1'b1) enabled_cycles[store]++;
    end
  end

  // Not g_store, which would hide the design's block of that name
  for (genvar store = 0; store < 2; store++) begin : g_count
    always @(posedge store_clk[store]) begin
      if (store_clk[store] !== 1'b1) begin
        if ($sampled(reset_n) === 1'b1) edges_x[store]++;
        else edges_x_reset[store]++;
      end else begin
        edges[store]++;
        case ($sampled(store_ce[store]))
          1'b1:    edges_enabled[store]++;
          1'b0:    edges_disabled[store]++;
          default: edges_unknown[store]++;
        endcase
      end
    end
  end

  // Bad case: store 0's gate open throughout
  initial begin
    void'($value$plusargs("gating_bad=%s", bad_mode));
    if (bad_mode == "store") force g_store[0].u_gate_store.enable = 1'b1;
  end

  final begin
    if (bad_mode == "store") $display("GATING bad %m store 0 gate enable forced to 1 throughout");
    for (int store = 0; store < 2; store++)
      $display("GATING store %m store=%0d clk=%0d edges=%0d enabled=%0d disabled=%0d unknown=%0d x_edges=%0d x_edges_in_reset=%0d enabled_cycles=%0d",
               store, clk_edges, edges[store], edges_enabled[store], edges_disabled[store],
               edges_unknown[store], edges_x[store], edges_x_reset[store], enabled_cycles[store]);
    $display("GATING store_end %m");
  end

endmodule

// -----------------------------------------------------------------------------
// Bulk delay
// -----------------------------------------------------------------------------

// Each edge counts under the delay held at the falling edge of clk before
// it; slot 128 stands for an unknown delay (before the first falling edge,
// or X).
module txps_gating_bulk_monitor (
  input logic       clk,
  input logic       reset_n,
  input logic [6:0] delay,
  input logic       first_rclk,
  input logic       first_wclk,
  input logic       second_rclk,
  input logic       second_wclk,
  input logic       relay_clk
);

  localparam int UNKNOWN = 128;
  localparam int CLOCKS  = 6;

  // Counted clocks
  localparam int CLK         = 0;
  localparam int FIRST_RCLK  = 1;
  localparam int FIRST_WCLK  = 2;
  localparam int SECOND_RCLK = 3;
  localparam int SECOND_WCLK = 4;
  localparam int RELAY_CLK   = 5;

  int      held = UNKNOWN;
  longint  counts [CLOCKS][UNKNOWN + 1] = '{default: '{default: 0}};
  longint  x_edges [CLOCKS] = '{default: 0};
  longint  x_edges_reset [CLOCKS] = '{default: 0};
  string   bad_mode = "";
  bit      forced = 1'b0;
  realtime last_rise = -1.0;
  longint  period_min = 0;
  longint  period_max = 0;

  function automatic void count(int which, logic level);
    if (level === 1'b1) counts[which][held]++;
    else if ($sampled(reset_n) === 1'b1) x_edges[which]++;
    else x_edges_reset[which]++;
  endfunction

  initial void'($value$plusargs("gating_bad=%s", bad_mode));


  // Period of clk in ps, from the rising edges
  always @(posedge clk) begin
    longint interval;
    if (clk === 1'b1) begin
      if (last_rise >= 0.0) begin
        interval = longint'(($realtime - last_rise) * 1000.0);
        if (period_min == 0 || interval < period_min) period_min = interval;
        if (interval > period_max) period_max = interval;
      end
      last_rise = $realtime;
    end
  end

  always @(posedge clk)         count(CLK, clk);
  always @(posedge first_rclk)  count(FIRST_RCLK, first_rclk);
  always @(posedge first_wclk)  count(FIRST_WCLK, first_wclk);
  always @(posedge second_rclk) count(SECOND_RCLK, second_rclk);
  always @(posedge second_wclk) count(SECOND_WCLK, second_wclk);
  always @(posedge relay_clk)   count(RELAY_CLK, relay_clk);

  // Held delay. Bad case: the second file's gate open at delays 1 to 31,
  // set and released while clk is low, when the gate's latch is open, so
  // that it acts from the next rising edge on.
  always @(negedge clk) begin
    held = $isunknown(delay) ? UNKNOWN : int'(delay);
    if (bad_mode == "second") begin
      if (held >= 1 && held <= 31) begin
        if (!forced) force u_gate_second.enable = 1'b1;
        forced = 1'b1;
      end else begin
        if (forced) release u_gate_second.enable;
        forced = 1'b0;
      end
    end
  end

  final begin
    if (bad_mode == "second") $display("GATING bad %m second gate enable forced to 1 at delays 1 to 31");
    $display("GATING clock %m period_min_ps=%0d period_max_ps=%0d", period_min, period_max);
    for (int value = 0; value <= UNKNOWN; value++) begin
      if (counts[CLK][value] != 0 || counts[FIRST_RCLK][value] != 0 || counts[FIRST_WCLK][value] != 0
          || counts[SECOND_RCLK][value] != 0 || counts[SECOND_WCLK][value] != 0
          || counts[RELAY_CLK][value] != 0)
        $display("GATING bulk %m delay=%s clk=%0d first_rclk=%0d first_wclk=%0d second_rclk=%0d second_wclk=%0d relay=%0d",
                 value == UNKNOWN ? "x" : $sformatf("%0d", value), counts[CLK][value],
                 counts[FIRST_RCLK][value], counts[FIRST_WCLK][value], counts[SECOND_RCLK][value],
                 counts[SECOND_WCLK][value], counts[RELAY_CLK][value]);
    end
    $display("GATING bulk_x_edges %m clk=%0d first_rclk=%0d first_wclk=%0d second_rclk=%0d second_wclk=%0d relay=%0d",
             x_edges[CLK], x_edges[FIRST_RCLK], x_edges[FIRST_WCLK], x_edges[SECOND_RCLK],
             x_edges[SECOND_WCLK], x_edges[RELAY_CLK]);
    $display("GATING bulk_x_edges_in_reset %m clk=%0d first_rclk=%0d first_wclk=%0d second_rclk=%0d second_wclk=%0d relay=%0d",
             x_edges_reset[CLK], x_edges_reset[FIRST_RCLK], x_edges_reset[FIRST_WCLK],
             x_edges_reset[SECOND_RCLK], x_edges_reset[SECOND_WCLK], x_edges_reset[RELAY_CLK]);
    $display("GATING bulk_end %m");
  end

endmodule

// -----------------------------------------------------------------------------
// Binds
// -----------------------------------------------------------------------------

bind txps_tap_store txps_gating_store_monitor u_gating_monitor (
  .clk       (clk),
  .reset_n   (reset_n),
  .store_clk ({g_store[1].u_sram.u_macro.clk, g_store[0].u_sram.u_macro.clk}),
  .store_ce  ({g_store[1].u_sram.u_macro.ce_in, g_store[0].u_sram.u_macro.ce_in})
);

bind txps_bulk_delay txps_gating_bulk_monitor u_gating_monitor (
  .clk         (clk),
  .reset_n     (reset_n),
  .delay       (delay),
  .first_rclk  (u_first.u_macro.rclk),
  .first_wclk  (u_first.u_macro.wclk),
  .second_rclk (u_second.u_macro.rclk),
  .second_wclk (u_second.u_macro.wclk),
  .relay_clk   (relay_clk)
);
