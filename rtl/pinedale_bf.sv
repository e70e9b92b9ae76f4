// Four-lane tile beamformer: lane partitions, alignment, tracking, beams and output.
module pinedale_bf
  import bf_pkg::*;
(
  // LANE 0
  input  logic                      rx_clk0,
  input  logic                      rx_valid0,
  input  logic [1:0]                rx_header0,
  input  logic [63:0]               rx_data0,

  // LANE 1
  input  logic                      rx_clk1,
  input  logic                      rx_valid1,
  input  logic [1:0]                rx_header1,
  input  logic [63:0]               rx_data1,

  // CORE CLOCK AND RESET
  input  logic                      core_clk,
  input  logic                      rst_n,

  // LANE 2
  input  logic                      rx_clk2,
  input  logic                      rx_valid2,
  input  logic [1:0]                rx_header2,
  input  logic [63:0]               rx_data2,

  // LANE 3
  input  logic                      rx_clk3,
  input  logic                      rx_valid3,
  input  logic [1:0]                rx_header3,
  input  logic [63:0]               rx_data3,

  // BEAM OUTPUT
  output logic                      beam_valid,
  output logic                      beam_epoch,
  output logic [BEAMS*BEAM_BITS-1:0] beam_data,

  // TEST
  input  logic                      scan_clk,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [9:0]                scan_in,
  output logic [9:0]                scan_out
);

endmodule
