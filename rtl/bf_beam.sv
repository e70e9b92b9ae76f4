// One beam: crossbar, X and Y adder trees and the station delay.
module bf_beam
  import bf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          tap_valid,
  input  logic                          tap_first,
  input  logic [ELEMENTS*STREAM_BITS-1:0] streams,
  input  logic [ELEMENTS*5-1:0]         next_map,
  input  logic [STATION_DELAY_BITS-1:0] next_delay,
  input  logic                          apply,
  input  logic [31:0]                   apply_epoch,
  input  logic [31:0]                   tap_epoch,
  output logic                          out_valid,
  output logic                          out_first,
  output logic [BEAM_BITS-1:0]          out_sample
);

  localparam int MAP_BITS = ELEMENTS * 5;
  localparam int SLOT_BITS = ELEMENTS * STREAM_BITS;
  localparam int TREE_LATENCY = 2;         // register stages of bf_adder_tree
  localparam int STAGES = 1 + TREE_LATENCY + 1;

  logic                          pending;
  logic [MAP_BITS-1:0]           pending_map;
  logic [STATION_DELAY_BITS-1:0] pending_delay;
  logic [MAP_BITS-1:0]           active_map;
  logic [STATION_DELAY_BITS-1:0] active_delay;
  logic [31:0]                   pending_epoch;
  logic [31:0]                   stream_epoch;
  logic                          stream_known;
  logic                          epoch_due;
  logic                          armed;
  logic                          switch_now;
  logic [MAP_BITS-1:0]           map;
  logic [SLOT_BITS-1:0]          slots;
  logic [15:0]                   sum_x;
  logic [15:0]                   sum_y;
  logic [STAGES-1:0]             valid_pipe;
  logic [STAGES-1:0]             first_pipe;
  logic [STAGES-1:0]             load_pipe;
  logic [BEAM_BITS-1:0]          east_sample;

  // PENDING POINTING
  always_ff @(posedge clk) begin
    if (apply) begin
      pending_map <= next_map;
      pending_delay <= next_delay;
      pending_epoch <= apply_epoch;
    end
  end

  // SWITCH AT THE APPLY EPOCH
  // The epoch compare is made a cycle ahead from the last marker's epoch, to keep it off
  // the crossbar select. The first epoch at or after the apply epoch switches (a serial
  // compare over half the range), so after a realignment the switch comes at most one
  // epoch late, and only within the epoch of the release, which no valid output uses.
  always_ff @(posedge clk) begin
    if (tap_valid && tap_first) begin
      stream_epoch <= tap_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_known <= 1'b0;
    end else if (tap_valid && tap_first) begin
      stream_known <= 1'b1;
    end
  end

  assign epoch_due = $signed(stream_epoch - pending_epoch) >= -1;
  assign switch_now = armed & tap_valid & tap_first;
  assign map = switch_now ? pending_map : active_map;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      armed <= 1'b0;
      active_map <= '0;
      active_delay <= '0;
    end else begin
      if (apply) begin
        pending <= 1'b1;
      end else if (switch_now) begin
        pending <= 1'b0;
      end
      armed <= pending & stream_known & ~switch_now & epoch_due;
      active_map <= map;
      if (switch_now) begin
        active_delay <= pending_delay;
      end
    end
  end

  // CROSSBAR AND ADDER TREES
  bf_crossbar u_crossbar (
    .clk     (clk),
    .streams (streams),
    .map     (map),
    .slots   (slots)
  );

  bf_adder_tree u_tree_x (
    .clk   (clk),
    .slots (slots[SLOT_BITS/2-1:0]),
    .sum   (sum_x)
  );

  bf_adder_tree u_tree_y (
    .clk   (clk),
    .slots (slots[SLOT_BITS-1:SLOT_BITS/2]),
    .sum   (sum_y)
  );

  // SAMPLE FLAGS
  // The last stage is the transport register east, beside east_sample.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      load_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], tap_valid};
      first_pipe <= {first_pipe[STAGES-2:0], tap_valid & tap_first};
      load_pipe <= {load_pipe[STAGES-2:0], switch_now};
    end
  end

  // TRANSPORT EAST
  always_ff @(posedge clk) begin
    east_sample <= {sum_y, sum_x};
  end

  // STATION DELAY
  bf_station_delay u_station_delay (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (valid_pipe[STAGES-1]),
    .in_first   (first_pipe[STAGES-1]),
    .in_sample  (east_sample),
    .delay      (active_delay),
    .delay_load (load_pipe[STAGES-1]),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_sample (out_sample)
  );

endmodule
