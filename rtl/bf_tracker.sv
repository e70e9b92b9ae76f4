// Delay and gain tracker: steps every element-beam pair once per epoch and writes its weights.
module bf_tracker
  import bf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // EPOCHS
  input  logic                   aligned,
  input  logic                   epoch_start,
  input  logic [31:0]            epoch_start_num,

  // PARSER
  input  logic                   cw_valid,
  input  logic [5:0]             cw_sel,
  input  logic [63:0]            cw_data,
  input  logic                   arm_valid,
  input  logic [31:0]            arm_epoch,
  output logic                   apply_pending,

  // WEIGHTS
  output logic [LANES-1:0]       wt_valid,
  output logic [3:0]             wt_sel,
  output logic [WEIGHT_BITS-1:0] wt_data,

  // STATUS
  output logic                   apply,
  output logic [31:0]            apply_epoch,
  output logic                   step_ok,
  output logic [31:0]            step_epoch
);

  localparam int PAIRS = BEAMS * ELEMENTS;
  localparam int EPOCH_CYCLES = 1280;
  localparam logic [63:0] DELAY_MAX = 64'hEFFF_FFFF_FFFF_FFFF;  // 15 samples less one LSB

  typedef enum logic [2:0] {
    IDLE,
    PREPARE_LOW,
    PREPARE_HIGH,
    DECIDE,
    START,
    RUN
  } state_t;

  // PORT PHASE
  logic phase;                                 // 0 tracker, 1 parser

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // TARGET EPOCH
  logic [31:0] target;
  logic        target_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      target_valid <= 1'b0;
    end else if (epoch_start) begin
      target_valid <= 1'b1;
    end else if (!aligned) begin
      target_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_start) begin
      target <= epoch_start_num + 32'd1;
    end
  end

  // Until the first alignment the tracker's epoch means nothing, so timer passes apply nothing.
  logic ever_aligned;

  always_ff @(posedge clk) begin
    if (rst) begin
      ever_aligned <= 1'b0;
    end else if (epoch_start) begin
      ever_aligned <= 1'b1;
    end
  end

  // FREE-RUNNING EPOCH TIMER
  logic [10:0] timer;
  logic        timer_done;
  logic        tick;
  logic        pass_start;

  assign timer_done = timer == 11'(EPOCH_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= '0;
    end else if (epoch_start || timer_done) begin
      timer <= '0;
    end else begin
      timer <= timer + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= 1'b0;
    end else if (aligned) begin
      tick <= 1'b0;
    end else if (timer_done) begin
      tick <= 1'b1;
    end else if (pass_start) begin
      tick <= 1'b0;
    end
  end

  // APPLY EPOCH
  logic        pending;
  logic [31:0] apply_at;
  logic        pass_end;
  logic        pass_apply;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (arm_valid) begin
      pending <= 1'b1;
    end else if (pass_end && pass_apply) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_valid) begin
      apply_at <= arm_epoch;
    end
  end

  // The parser sees the arm in its own next cycle, so a packet that starts right behind is refused.
  assign apply_pending = pending | arm_valid;

  // PASS SCHEDULING
  state_t      state;
  logic [31:0] epoch;                          // epoch of the active bank
  logic [31:0] pass_epoch;
  logic [31:0] lead;                           // target less epoch
  logic        epoch_carry;
  logic        lead_borrow;
  logic        lag_borrow;
  logic [15:0] lag_high;
  logic        due_armed;
  logic        loaded;                         // a pointing packet has applied
  logic        active_bank;
  logic        pass_timer;
  logic        pass_read;
  logic        pass_go;
  logic        pass_due;
  logic        running;
  logic [1:0]  slot;
  logic [5:0]  pair;
  logic [4:0]  last_pair;

  assign lag_high = pass_epoch[31:16] - apply_at[31:16] - {15'd0, lag_borrow};
  assign pass_due = due_armed && lag_high < 16'h8000;

  always_comb begin
    if (pass_timer) begin
      pass_go = 1'b1;
    end else if (loaded) begin
      pass_go = aligned && target_valid && lead != '0 && lead < 32'h8000_0000;
    end else begin
      pass_go = aligned && target_valid && lead != '0;
    end
  end

  assign running = state == RUN;
  assign pass_start = state == START && phase;
  assign pass_end = running && pair == 6'(PAIRS) && slot == 2'd3 && phase;

  // A new target between the two halves would mix two targets, so the check starts again.
  // The pass starts on a tracker cycle of the port, so its reads and writes fall on even cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (tick || (aligned && target_valid)) begin
            state <= PREPARE_LOW;
          end
        end
        PREPARE_LOW: begin
          if (epoch_start) begin
            state <= IDLE;
          end else begin
            state <= PREPARE_HIGH;
          end
        end
        PREPARE_HIGH: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (pass_go) begin
            state <= START;
          end else begin
            state <= IDLE;
          end
        end
        START: begin
          if (phase) begin
            state <= RUN;
          end
        end
        default: begin
          if (pass_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Epoch sums take two cycles, low halves first, to keep each cycle shallow.
  // An unloaded tracker jumps straight to the target, since its weights are zero at every epoch.
  always_ff @(posedge clk) begin
    if (state == PREPARE_LOW) begin
      pass_timer <= tick;
      {lead_borrow, lead[15:0]} <= {1'b0, target[15:0]} - {1'b0, epoch[15:0]};
      if (tick || loaded) begin
        {epoch_carry, pass_epoch[15:0]} <= {1'b0, epoch[15:0]} + 17'd1;
      end else begin
        {epoch_carry, pass_epoch[15:0]} <= {1'b0, target[15:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE_HIGH) begin
      lead[31:16] <= target[31:16] - epoch[31:16] - {15'd0, lead_borrow};
      if (pass_timer || loaded) begin
        pass_epoch[31:16] <= epoch[31:16] + {15'd0, epoch_carry};
      end else begin
        pass_epoch[31:16] <= target[31:16];
      end
      lag_borrow <= pass_epoch[15:0] < apply_at[15:0];
      due_armed <= pending & (ever_aligned | ~pass_timer);
    end
  end

  // An arm that lands after this decision is taken by the next pass.
  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      pass_apply <= pass_due;
      pass_read <= pass_due | loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
      loaded <= 1'b0;
      active_bank <= 1'b0;
    end else if (pass_end) begin
      epoch <= pass_epoch;
      if (pass_apply) begin
        loaded <= 1'b1;
        active_bank <= ~active_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apply <= 1'b0;
      step_ok <= 1'b0;
    end else begin
      apply <= pass_end & pass_apply;
      step_ok <= pass_end & ~pass_timer & aligned & (pass_epoch == target);
    end
  end

  assign apply_epoch = epoch;
  assign step_epoch = epoch;

  // Each pair takes a window of four slots of two cycles: read d, read word 1, then write back
  // d and word 1 of the previous pair, whose step has left the pipeline by then.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      pair <= '0;
    end else if (pass_end) begin
      slot <= '0;
      pair <= '0;
    end else if (running && phase) begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        pair <= pair + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && phase && slot == 2'd3) begin
      last_pair <= pair[4:0];
    end
  end

  // COEFFICIENT MEMORY PORT
  logic        cw_pending;
  logic        read_slot;
  logic        write_slot;
  logic        read_bank;
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [63:0] delay_next;
  logic [43:0] rate_next;
  logic [19:0] accel_gain;

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_pending <= 1'b0;
    end else begin
      cw_pending <= cw_valid & ~phase;
    end
  end

  assign read_slot = running && !slot[1] && pair != 6'(PAIRS) && pass_read;
  assign write_slot = running && slot[1] && pair != '0 && pass_read && !pass_apply;
  assign read_bank = active_bank ^ pass_apply;

  always_comb begin
    if (phase) begin
      ram_enable = cw_valid | cw_pending;
      ram_write = 1'b1;
      ram_address = {~active_bank, cw_sel};
      ram_write_data = cw_data;
    end else begin
      ram_enable = read_slot | write_slot;
      ram_write = slot[1];
      if (slot[1]) begin
        ram_address = {active_bank, last_pair, slot[0]};
      end else begin
        ram_address = {read_bank, pair[4:0], slot[0]};
      end
      if (slot[0]) begin
        ram_write_data = {rate_next, accel_gain};
      end else begin
        ram_write_data = delay_next;
      end
    end
  end

  bf_coeff_ram u_coeff_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // READ CAPTURE
  logic [63:0] delay;
  logic [63:0] word1;

  always_ff @(posedge clk) begin
    if (running && phase && slot == 2'd0) begin
      delay <= ram_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (running && phase && slot == 2'd1) begin
      word1 <= ram_read_data;
    end
  end

  // STEP, LOW HALVES
  logic [43:0] rate;
  logic [11:0] accel;
  logic [31:0] delay_step;
  logic [31:0] delay_low;
  logic        delay_carry;
  logic [21:0] rate_low;
  logic        rate_carry;

  assign rate = word1[63:20];
  assign accel = word1[19:8];
  assign delay_step = rate[43:12];

  always_ff @(posedge clk) begin
    {delay_carry, delay_low} <= {1'b0, delay[31:0]} + {1'b0, delay_step};
    {rate_carry, rate_low} <= {1'b0, rate[21:0]} + {1'b0, {10{accel[11]}}, accel};
  end

  // STEP, HIGH HALVES
  // The high halves of both addends are sign bits only, so each high half moves by one at most.
  // The low halves stay valid in their own registers until the clamp has taken them.
  logic [33:0] delay_high;
  logic [22:0] rate_high;
  logic [65:0] delay_sum;
  logic [44:0] rate_sum;

  always_ff @(posedge clk) begin
    if (delay_carry == delay_step[31]) begin
      delay_high <= {2'b00, delay[63:32]};
    end else if (delay_carry) begin
      delay_high <= {2'b00, delay[63:32]} + 34'd1;
    end else begin
      delay_high <= {2'b00, delay[63:32]} - 34'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rate_carry == accel[11]) begin
      rate_high <= {rate[43], rate[43:22]};
    end else if (rate_carry) begin
      rate_high <= {rate[43], rate[43:22]} + 23'd1;
    end else begin
      rate_high <= {rate[43], rate[43:22]} - 23'd1;
    end
  end

  assign delay_sum = {delay_high, delay_low};
  assign rate_sum = {rate_high, rate_low};

  // CLAMP
  logic        delay_under;
  logic        delay_over;
  logic [63:0] delay_clamped;
  logic        rate_over;
  logic [43:0] rate_clamped;
  logic        clamp_slot;

  assign delay_under = delay_sum[65];
  assign delay_over = !delay_sum[65] && (delay_sum[64] || delay_sum[63:60] == 4'hF);
  assign rate_over = rate_sum[44] != rate_sum[43];

  always_comb begin
    if (delay_under) begin
      delay_clamped = '0;
    end else if (delay_over) begin
      delay_clamped = DELAY_MAX;
    end else begin
      delay_clamped = delay_sum[63:0];
    end
  end

  always_comb begin
    if (rate_over) begin
      rate_clamped = {rate_sum[44], {43{~rate_sum[44]}}};
    end else begin
      rate_clamped = rate_sum[43:0];
    end
  end

  // The clamp register holds through the write-back in the next window.
  assign clamp_slot = running && !phase && slot == 2'd3;

  // An apply pass takes k and mu from the unstepped d and writes nothing back.
  always_ff @(posedge clk) begin
    if (clamp_slot) begin
      delay_next[51:0] <= delay_clamped[51:0];
      if (pass_apply) begin
        delay_next[63:52] <= delay[63:52];
      end else begin
        delay_next[63:52] <= delay_clamped[63:52];
      end
      rate_next <= rate_clamped;
      accel_gain <= word1[19:0];
    end
  end

  // WEIGHTS
  logic [7:0]  gain;
  logic [7:0]  mu;
  logic [8:0]  product;                        // product bits 15 to 7
  logic [7:0]  weight1;
  logic [7:0]  weight0;
  logic        weight_slot;

  assign gain = accel_gain[7:0];
  assign mu = delay_next[59:52];

  always_ff @(posedge clk) begin
    product <= 9'(({8'd0, gain} * {8'd0, mu}) >> 7);
  end

  assign weight1 = product[8:1] + {7'd0, product[0]};
  assign weight0 = gain - weight1;

  always_ff @(posedge clk) begin
    wt_data <= {delay_next[63:60], weight0, weight1};
    wt_sel <= {1'b0, last_pair[4], last_pair[1:0]};
  end

  assign weight_slot = running && !phase && slot == 2'd0 && pair != '0 && pass_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_valid <= '0;
    end else begin
      wt_valid <= {LANES{weight_slot}} & (LANES'(1) << last_pair[3:2]);
    end
  end

endmodule
