// Sizes, block codes and packet codes shared by the lane partition and the top.
package bf_pkg;

  // SIZE
  parameter int BEAMS = 2;                 // beams formed, 1 or 2
  parameter int LANES = 4;
  parameter int INPUTS_PER_LANE = 4;
  parameter int ELEMENTS = LANES * INPUTS_PER_LANE;
  parameter int SAMPLE_BITS = 8;
  parameter int STREAM_BITS = 10;          // fractional-delay output per input and beam
  parameter int TAP_BITS = BEAMS * INPUTS_PER_LANE * STREAM_BITS;
  parameter int BEAM_BITS = 32;            // X and Y, 16 bits each
  parameter int EPOCH_SAMPLES = 1024;
  parameter int DELAY_TAPS = 16;

  // 64B/66B SYNC HEADERS AND CONTROL BLOCK TYPES
  parameter logic [1:0] HDR_DATA = 2'b01;
  parameter logic [1:0] HDR_CTRL = 2'b10;
  parameter logic [7:0] TYPE_IDLE = 8'h1E;
  parameter logic [7:0] TYPE_AM = 8'h4B;
  parameter logic [7:0] TYPE_CONFIG = 8'h2D;

  // BLOCK KINDS IN THE ELASTIC BUFFER
  parameter logic [1:0] KIND_DATA = 2'd0;
  parameter logic [1:0] KIND_AM = 2'd1;
  parameter logic [1:0] KIND_CONFIG = 2'd2;
  parameter logic [1:0] KIND_ERROR = 2'd3;       // invalid sync header while locked

  // CONFIGURATION PACKETS
  parameter logic [7:0] PKT_POINTING = 8'h01;
  parameter logic [7:0] PKT_LANE_RESET = 8'h02;
  parameter int POINTING_BEAM_WORDS = 69;  // 4 map, 1 station delay, 64 coefficient
  parameter int POINTING_WORDS = 2 + BEAMS * POINTING_BEAM_WORDS + 1;

  // WEIGHT WORD TO THE PARTITIONS
  parameter int WEIGHT_BITS = 20;          // {k[3:0], w0[7:0], w1[7:0]}

  // STATION DELAY
  parameter int STATION_DELAY_BITS = 9;    // 0 to 511 samples

endpackage
