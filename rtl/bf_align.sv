// Lane alignment: releases the four deskew FIFOs on a common alignment marker and paces their pops.
module bf_align
  import bf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // LANE STATUS
  input  logic [3:0]  lane_locked,
  input  logic [19:0] dsk_level,        // lane k at [5k +: 5]
  input  logic [3:0]  dsk_head_am,
  input  logic [3:0]  ctl_valid,
  input  logic [3:0]  ctl_marker,
  input  logic [127:0] ctl_epoch,       // lane k at [32k +: 32]
  input  logic [3:0]  tap_valid,
  input  logic [3:0]  lane_reset_cmd,

  // LANE CONTROL
  output logic        dsk_pop,
  output logic        dsk_flush,
  output logic        epoch_swap,

  // STATUS
  output logic        aligned,
  output logic        align_error,
  output logic        epoch_start,
  output logic [31:0] epoch_start_num,
  output logic        tap_first,
  output logic [31:0] tap_epoch
);

  typedef enum logic [1:0] {
    WAIT_LOCK = 2'd0,
    HUNT      = 2'd1,
    RUN       = 2'd2,
    ERROR     = 2'd3
  } state_t;

  localparam logic [9:0] EPOCH_BLOCKS = 10'd512;

  state_t      state;
  state_t      state_next;
  logic [4:0]  level [LANES];
  logic [3:0]  has_block;
  logic [3:0]  available;
  logic [3:0]  pop_age;
  logic [2:0]  in_flight;
  logic        heads_visible;
  logic [1:0]  hunt_count;
  logic        capture_open;
  logic [3:0]  captured;
  logic [31:0] head_epoch [LANES];
  logic        heads_match;
  logic [5:0]  hunt_age;
  logic [3:0]  quiet_count;
  logic [9:0]  data_count;
  logic [31:0] epoch;
  logic [7:0]  starve_count [LANES];
  logic [3:0]  starved;
  logic [9:0]  tap_index;
  logic        am_due;
  logic        release_pop;
  logic        am_pop;
  logic        data_pop;
  logic        pop_now;
  logic        hunt_timeout;
  logic        am_missing;
  logic        am_early;
  logic        tap_mismatch;
  logic        error;

  for (genvar k = 0; k < LANES; k++) begin : g_level
    assign level[k] = dsk_level[5*k +: 5];
    assign has_block[k] = level[k] != 5'd0;
    assign available[k] = level[k] > {2'd0, in_flight};
  end

  // POPS IN FLIGHT
  // The pop loop is 5 cycles: a pop decided in cycle d leaves in the dsk_pop register (d+1),
  // is registered at the lane input (d+2), updates the FIFO level (d+3), the lane output
  // register (d+4) and the top input register, so the level seen here in d+5 shows it.
  // pop_age holds the decisions of the last four cycles, which the levels do not show yet.
  assign in_flight = {2'd0, pop_age[0]} + {2'd0, pop_age[1]} + {2'd0, pop_age[2]} + {2'd0, pop_age[3]};
  assign heads_visible = pop_age == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_age <= '0;
      quiet_count <= 4'd15;
    end else begin
      pop_age <= {pop_age[2:0], pop_now};
      if (pop_now) begin
        quiet_count <= '0;
      end else if (quiet_count != 4'd15) begin
        quiet_count <= quiet_count + 4'd1;
      end
    end
  end

  assign dsk_pop = pop_age[0];

  // HEAD AM CAPTURE
  // The state turns to HUNT in cycle e and dsk_flush falls with it. The lanes register the
  // flush (low from e+1), so the first AM a FIFO keeps is one offered in e+1 or later. That
  // block reaches ctl_* at the lane output register one cycle after it is offered and the top
  // input register one cycle after that, so capture opens in e+3 and an AM seen in e+2 is one
  // the FIFO dropped.
  assign capture_open = (state == HUNT) & (hunt_count == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      hunt_count <= '0;
      captured <= '0;
    end else if (state != HUNT) begin
      hunt_count <= '0;
      captured <= '0;
    end else begin
      if (hunt_count != 2'd3) begin
        hunt_count <= hunt_count + 2'd1;
      end
      if (capture_open) begin
        captured <= captured | (ctl_valid & ctl_marker);
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_capture
    always_ff @(posedge clk) begin
      if (capture_open & ctl_valid[k] & ctl_marker[k] & ~captured[k]) begin
        head_epoch[k] <= ctl_epoch[32*k +: 32];
      end
    end
  end

  // The epoch compare is registered to keep it out of the pop decision. It settles one cycle
  // after the last lane's head AM shows, so the release costs one cycle more.
  always_ff @(posedge clk) begin
    if (rst) begin
      heads_match <= 1'b0;
    end else begin
      heads_match <= (&captured)
                   & (head_epoch[1] == head_epoch[0])
                   & (head_epoch[2] == head_epoch[0])
                   & (head_epoch[3] == head_epoch[0]);
    end
  end

  // The heads seen in e and e+1 can still be those from before the flush, so age them from e+3.
  always_ff @(posedge clk) begin
    if (rst) begin
      hunt_age <= '0;
    end else if (capture_open & (|dsk_head_am)) begin
      hunt_age <= hunt_age + 6'd1;
    end else begin
      hunt_age <= '0;
    end
  end

  // POP DECISION
  // The release also waits until the last pop is 16 cycles old, so every sample of an earlier
  // alignment has left the lanes before the tap count restarts.
  assign release_pop = (state == HUNT) & heads_match & (&dsk_head_am) & (quiet_count == 4'd15);
  assign hunt_timeout = capture_open & (|dsk_head_am) & (hunt_age == 6'd63) & ~release_pop;

  assign am_due = data_count == EPOCH_BLOCKS;
  assign am_pop = (state == RUN) & am_due & heads_visible & (&dsk_head_am);
  assign am_missing = (state == RUN) & am_due & heads_visible & (|(has_block & ~dsk_head_am));
  assign am_early = (state == RUN) & ~am_due & heads_visible & (|dsk_head_am);
  assign data_pop = (state == RUN) & ~am_due & ~pop_age[0] & (&available) & ~am_early;

  // STARVED LANES
  for (genvar k = 0; k < LANES; k++) begin : g_starve
    logic waiting;

    assign waiting = (state == RUN) & ~has_block[k] & (|has_block);
    assign starved[k] = waiting & (starve_count[k] == 8'd255);

    always_ff @(posedge clk) begin
      if (rst | ~waiting) begin
        starve_count[k] <= '0;
      end else begin
        starve_count[k] <= starve_count[k] + 8'd1;
      end
    end
  end

  // ERRORS
  assign tap_mismatch = (|tap_valid) & ~(&tap_valid);
  assign error = ((state == HUNT) | (state == RUN))
               & (~(&lane_locked) | (|lane_reset_cmd) | tap_mismatch | hunt_timeout
                  | am_missing | am_early | (|starved));
  assign pop_now = ~error & (release_pop | am_pop | data_pop);

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      WAIT_LOCK: begin
        if (&lane_locked) begin
          state_next = HUNT;
        end
      end
      HUNT: begin
        if (error) begin
          state_next = ERROR;
        end else if (release_pop) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (error) begin
          state_next = ERROR;
        end
      end
      default: begin
        state_next = WAIT_LOCK;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LOCK;
      dsk_flush <= 1'b1;
      aligned <= 1'b0;
      align_error <= 1'b0;
      epoch_swap <= 1'b0;
    end else begin
      state <= state_next;
      dsk_flush <= (state_next == WAIT_LOCK) | (state_next == ERROR);
      aligned <= state_next == RUN;
      align_error <= error;
      epoch_swap <= ~error & data_pop & (data_count == 10'd0);
    end
  end

  assign epoch_start = epoch_swap;

  // EPOCH COUNT
  // epoch holds the epoch of the next data block, so it is also the number of the epoch
  // that a starting pop opens.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_count <= '0;
    end else if (release_pop | am_pop) begin
      data_count <= '0;
    end else if (data_pop & ~error) begin
      data_count <= data_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (release_pop) begin
      epoch <= head_epoch[0];
    end else if (am_pop) begin
      epoch <= epoch + 32'd1;
    end
  end

  assign epoch_start_num = epoch;

  // TAP SAMPLE COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_index <= '0;
      tap_first <= 1'b0;
    end else if (release_pop) begin
      tap_index <= '0;
      tap_first <= 1'b1;
    end else if (tap_valid[0]) begin
      tap_index <= tap_index + 10'd1;
      tap_first <= tap_index == 10'd1023;
    end
  end

  always_ff @(posedge clk) begin
    if (release_pop) begin
      tap_epoch <= head_epoch[0];
    end else if (tap_valid[0] & (tap_index == 10'd1023)) begin
      tap_epoch <= tap_epoch + 32'd1;
    end
  end

endmodule
