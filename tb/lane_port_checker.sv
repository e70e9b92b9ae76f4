`timescale 1ns/1ps

// Bound into every bf_lane by the lane's extra bench in signoff/bf_lane.toml. It reads the
// partition's ports only and holds them to the reset rules of doc/interface.rst.
module lane_port_checker
  import bf_pkg::*;
(
  input logic                   rx_clk,
  input logic                   core_clk,
  input logic                   rst_n,
  input logic                   lane_locked,
  input logic [4:0]             dsk_level,
  input logic                   dsk_head_am,
  input logic                   lane_reset,
  input logic                   ctl_valid,
  input logic                   wt_valid,
  input logic [WEIGHT_BITS-1:0] wt_data,
  input logic                   tap_valid,
  input logic [TAP_BITS-1:0]    tap_sum
);

  localparam int LOCK_RX_CYCLES = 60;    // lane_locked stays low this long after a reset, at least

  // The bench drives rst_n at times of its own, so one edge of slack is allowed at each end of a
  // reset. Lane resets come from the top's registers and are held exactly.
  bit     armed = 1'b0;
  bit     seen_1;                        // rst_n as two synchronizer stages would see it
  bit     seen_2;
  bit     lane_reset_in;
  int     stretch;                       // core cycles of lane reset still to come
  bit     held;                          // the core half was in reset at the last edge
  bit     held_before;
  int     released_edges;                // edges since the core half left reset
  int     rx_edges;                      // rx_clk edges since the core half left reset
  bit     locked_since;                  // lane_locked has been high since the last reset
  bit     weights_zero;                  // no weight other than zero written since the last reset
  string  name;

  task automatic fail(input string text);
    $display("BENCH FAIL at %0.3f ns: %s: %s", $realtime, name, text);
    $finish;
  endtask

  initial
    name = $sformatf("%m");

  always @(posedge rx_clk) begin
    if (rx_edges < LOCK_RX_CYCLES)
      rx_edges++;
  end

  always @(posedge core_clk) begin
    // Reset rules
    held_before = held;
    held = !seen_2 || stretch > 0;
    if (stretch > 0)
      stretch--;
    if (lane_reset_in)
      stretch = 16;
    lane_reset_in = lane_reset;
    seen_2 = seen_1;
    seen_1 = rst_n;
    if (!seen_2) begin
      armed = 1'b1;
      stretch = 0;
    end

    if (held) begin
      released_edges = 0;
      rx_edges = 0;
      locked_since = 1'b0;
      weights_zero = 1'b1;
    end else if (released_edges < 1000) begin
      released_edges++;
    end

    // Outputs, registered at the last edge
    if (armed && held && held_before && released_edges == 0) begin
      if (lane_locked || dsk_level != 0 || dsk_head_am || ctl_valid || tap_valid)
        fail($sformatf("in reset: lane_locked %b, dsk_level %0d, dsk_head_am %b, ctl_valid %b, tap_valid %b",
                       lane_locked, dsk_level, dsk_head_am, ctl_valid, tap_valid));
    end
    if (armed && !held) begin
      if (lane_locked && rx_edges < LOCK_RX_CYCLES)
        fail($sformatf("lane_locked high %0d rx_clk cycles after a reset", rx_edges));
      if (lane_locked)
        locked_since = 1'b1;
      if (!locked_since && released_edges > 1 && (dsk_level != 0 || dsk_head_am || ctl_valid || tap_valid))
        fail($sformatf("before the lane has locked again: dsk_level %0d, dsk_head_am %b, ctl_valid %b, tap_valid %b",
                       dsk_level, dsk_head_am, ctl_valid, tap_valid));
      if (wt_valid && wt_data[15:0] != '0)
        weights_zero = 1'b0;
      if (tap_valid && weights_zero && tap_sum != '0)
        fail($sformatf("tap_sum %h with every weight cleared by the last reset", tap_sum));
    end
  end

endmodule

bind bf_lane lane_port_checker u_port_checker (.*);
