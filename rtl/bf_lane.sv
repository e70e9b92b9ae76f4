// Lane partition: one PHY lane from block lock to fractional-delay products.
module bf_lane
  import bf_pkg::*;
(
  // LANE
  input  logic                 rx_clk,
  input  logic                 rx_valid,
  input  logic [1:0]           rx_header,
  input  logic [63:0]          rx_data,

  // CLOCK AND RESET
  input  logic                 core_clk,
  input  logic                 rst_n,

  // DESKEW
  output logic                 lane_locked,
  output logic [4:0]           dsk_level,
  output logic                 dsk_head_am,
  input  logic                 dsk_pop,
  input  logic                 dsk_flush,
  input  logic                 lane_reset,

  // CONTROL BLOCKS
  output logic                 ctl_valid,
  output logic                 ctl_marker,
  output logic [55:0]          ctl_data,

  // WEIGHTS
  input  logic                 wt_valid,
  input  logic [3:0]           wt_sel,
  input  logic [WEIGHT_BITS-1:0] wt_data,
  input  logic                 epoch_swap,

  // SAMPLES
  output logic                 tap_valid,
  output logic [TAP_BITS-1:0]  tap_sum,

  // TEST
  input  logic                 scan_clk,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

endmodule
