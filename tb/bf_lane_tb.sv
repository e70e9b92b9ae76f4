`timescale 1ns/1ps

module bf_lane_tb;
  import bf_pkg::*;

  // RUN SETTINGS
  localparam int EPOCH_BLOCKS = 32;          // data blocks between AMs; the partition does not count them
  localparam int IDLE_RUN = 100;             // idle blocks after a reset, enough to lock on
  localparam int LOCK_RX_CYCLES = 60;        // lane_locked stays low this long after a reset, at least
  localparam real RX_NOMINAL_NS = 2.424;
  localparam longint WATCHDOG_NS = 200000;
  localparam int WINDOW_BLOCKS = 64;         // lock window, in valid blocks
  localparam int LOCK_LEAD = 2;              // window position of the block sent as lane_locked rises

  // DUT PORTS
  logic                   rx_clk;
  logic                   rx_valid;
  logic [1:0]             rx_header;
  logic [63:0]            rx_data;
  logic                   core_clk;
  logic                   rst_n;
  logic                   lane_locked;
  logic [4:0]             dsk_level;
  logic                   dsk_head_am;
  logic                   dsk_pop;
  logic                   dsk_flush;
  logic                   lane_reset;
  logic                   ctl_valid;
  logic                   ctl_marker;
  logic [55:0]            ctl_data;
  logic                   wt_valid;
  logic [3:0]             wt_sel;
  logic [WEIGHT_BITS-1:0] wt_data;
  logic                   epoch_swap;
  logic                   tap_valid;
  logic [TAP_BITS-1:0]    tap_sum;
  logic                   scan_clk;
  logic                   test_mode;
  logic                   scan_en;
  logic [1:0]             scan_in;
  logic [1:0]             scan_out;

  bf_lane dut (
    .rx_clk      (rx_clk),
    .rx_valid    (rx_valid),
    .rx_header   (rx_header),
    .rx_data     (rx_data),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .lane_locked (lane_locked),
    .dsk_level   (dsk_level),
    .dsk_head_am (dsk_head_am),
    .dsk_pop     (dsk_pop),
    .dsk_flush   (dsk_flush),
    .lane_reset  (lane_reset),
    .ctl_valid   (ctl_valid),
    .ctl_marker  (ctl_marker),
    .ctl_data    (ctl_data),
    .wt_valid    (wt_valid),
    .wt_sel      (wt_sel),
    .wt_data     (wt_data),
    .epoch_swap  (epoch_swap),
    .tap_valid   (tap_valid),
    .tap_sum     (tap_sum),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // STATE
  real         period_ns;
  real         rx_period_ns;
  int          rx_ppm;                       // +rx_ppm=N
  bit          failed = 1'b0;
  bit          started = 1'b0;
  longint      cycle;
  int          idle_left;                    // rx slots of idle blocks still to send
  int          config_left;                  // configuration blocks still to send back to back
  logic [31:0] config_count;
  logic [56:0] ctl_expected [$];             // {marker, data} of every AM and configuration block written
  logic [31:0] am_epochs [$];                // AMs that left the elastic buffer for the deskew FIFO
  logic [19:0] shadow [8];
  logic [19:0] active [8];
  logic [TAP_BITS-1:0] tap_expected [$];
  bit          quiet;                        // outputs hold their reset values
  longint      quiet_until;                  // and still do up to this cycle
  longint      unlocked_until;               // lane_locked stays low up to this cycle
  bit          engine_on;                    // the top side pops
  bit          armed;                        // the first reset has been applied
  int          pop_state;                    // 0 hunt, 1 run
  logic [31:0] epoch;
  int          data_pops;
  bit          popped [4];                   // pops of the last four cycles, not yet seen in dsk_level
  longint      checked_samples;
  longint      checked_blocks;
  int          resets_seen;

  // Invalid headers while locked
  longint      sent_blocks;                  // valid blocks sent
  longint      lock_block;                   // sent_blocks when lane_locked last rose from a lock
  bit          lock_pending;                 // a lock is due, and lock_block is not yet known
  int          fault_position;               // window position of the next fault episode
  int          fault_gaps;                   // rx_valid low slots, with invalid headers on the bus
  int          fault_headers;                // then idle blocks with invalid headers in a row
  bit          fault_relock;                 // then idle blocks enough to lock again
  bit          fault_requested;
  int          gap_left;
  int          bad_left;
  longint      errors_sent;
  bit          lock_watch;                   // count the cycles with lane_locked low
  longint      low_cycles;
  int          low_run;
  int          longest_low;
  int          max_low_run;                  // longer runs fail while watching

  // SAMPLES AND CODING
  function automatic logic [31:0] mix32(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h85EBCA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2AE35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [7:0] sample(input int input_index, input logic [31:0] n);
    logic [31:0] value;
    value = mix32((n * 32'h9E3779B1) ^ (32'(input_index) * 32'h85EBCA77) ^ 32'h1A2E5EED);
    return value[31:29] == 3'd0 ? 8'h80 : value[31:29] == 3'd1 ? 8'h7F : value[7:0];
  endfunction

  function automatic logic [121:0] scramble(input logic [57:0] state, input logic [63:0] payload);
    logic [63:0] line;
    for (int i = 0; i < 64; i++) begin
      line[i] = payload[i] ^ state[38] ^ state[57];
      state = {state[56:0], line[i]};
    end
    return {state, line};
  endfunction

  // Outputs of sample n with the active weights, each {k = 0, w0, w1 = 0}.
  function automatic logic [TAP_BITS-1:0] taps_of(input logic [31:0] n);
    logic [TAP_BITS-1:0] word;
    logic signed [17:0] sum;
    logic signed [7:0]  x;
    for (int e = 0; e < 8; e++) begin
      x = sample(e % 4, n);
      sum = x * $signed({1'b0, active[e][15:8]});
      sum = (sum + 18'sd32) >>> 6;
      word[10 * e +: 10] = sum[9:0];
    end
    return word;
  endfunction

  task automatic fail(input string text);
    if (!failed)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    failed = 1'b1;
    $finish;
  endtask

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    if (!$value$plusargs("rx_ppm=%d", rx_ppm))
      rx_ppm = 0;
    rx_period_ns = RX_NOMINAL_NS / (1.0 + real'(rx_ppm) * 1.0e-6);
    #0.37;
    forever #(rx_period_ns / 2.0) rx_clk = ~rx_clk;
  end

  // LANE TRANSMITTER
  // AM, then EPOCH_BLOCKS data blocks with an idle after every eighth. A burst of configuration
  // blocks and a pause after it leave a control block in every entry of the elastic buffer,
  // where a reset that fails to empty it shows them again.
  initial begin
    logic [57:0]  state;
    logic [121:0] scrambled;
    logic [63:0]  payload;
    logic [1:0]   header;
    logic [31:0]  sent_epoch;
    int           blocks;
    int           since_idle;
    bit           am_due;
    logic [31:0]  n;

    rx_valid = 1'b0;
    rx_header = 2'b00;
    rx_data = '0;
    state = 58'h1F0_3C5A_9D2E_4B61;
    sent_epoch = 32'hFFFF_FFF0;
    blocks = 0;
    since_idle = 0;
    am_due = 1'b1;
    wait (started);
    forever begin
      @(posedge rx_clk);
      #0.5;
      if (fault_requested && !lock_pending &&
          (sent_blocks - lock_block + LOCK_LEAD) % WINDOW_BLOCKS == fault_position) begin
        gap_left = fault_gaps;
        bad_left = fault_headers;
        fault_requested = 1'b0;
      end

      // Gap slots carry invalid headers, which only valid blocks may count.
      if (gap_left > 0) begin
        gap_left--;
        rx_valid = 1'b0;
        rx_header = gap_left % 2 == 0 ? 2'b11 : 2'b00;
        rx_data = {2{mix32(32'(gap_left))}};
        continue;
      end

      header = HDR_CTRL;
      payload = {56'b0, TYPE_IDLE};
      if (bad_left > 0) begin
        header = bad_left % 2 == 0 ? 2'b00 : 2'b11;
        bad_left--;
        errors_sent++;
        if (bad_left == 0 && fault_relock)
          idle_left = IDLE_RUN;
      end else if (idle_left > 0) begin
        idle_left--;
      end else if (config_left > 0) begin
        payload = {24'b0, config_count, TYPE_CONFIG};
        ctl_expected.push_back({1'b0, 24'b0, config_count});
        config_count++;
        config_left--;
        if (config_left == 0)
          idle_left = 20;
      end else if (am_due) begin
        payload = {24'b0, sent_epoch, TYPE_AM};
        ctl_expected.push_back({1'b1, 24'b0, sent_epoch});
        am_due = 1'b0;
      end else if (since_idle == 8) begin
        since_idle = 0;
      end else begin
        n = sent_epoch * EPOCH_BLOCKS * 2 + 32'(2 * blocks);
        header = HDR_DATA;
        for (int i = 0; i < 4; i++) begin
          payload[8 * i +: 8] = sample(i, n);
          payload[8 * (i + 4) +: 8] = sample(i, n + 1);
        end
        since_idle++;
        blocks++;
        if (blocks == EPOCH_BLOCKS) begin
          blocks = 0;
          sent_epoch++;
          am_due = 1'b1;
        end
      end
      scrambled = scramble(state, payload);
      state = scrambled[121:64];
      sent_blocks++;
      rx_valid = 1'b1;
      rx_header = header;
      rx_data = scrambled[63:0];
    end
  end

  // TOP SIDE
  // Outputs are read and inputs driven on the falling edge, so that the lane's rising edge never
  // meets an input that changes with it.
  // Pops follow the top's rules: never in two consecutive cycles, only for a block that no pop in
  // flight has claimed, and an AM only with no pop in flight after EPOCH_BLOCKS data pops.
  always @(negedge core_clk) begin
    int in_flight;
    logic [TAP_BITS-1:0] expected;

    cycle++;
    if (armed && !failed) begin
      if ((quiet || cycle <= quiet_until) && (dsk_level != 0 || dsk_head_am || ctl_valid || tap_valid))
        fail($sformatf("during or just after a reset: dsk_level %0d, dsk_head_am %b, ctl_valid %b, tap_valid %b",
                       dsk_level, dsk_head_am, ctl_valid, tap_valid));
      if ((quiet || cycle <= unlocked_until) && lane_locked)
        fail("lane_locked high during a reset or before the lane can have locked again");

      // Lock status
      if (lane_locked && lock_pending && !quiet) begin
        lock_block = sent_blocks;
        lock_pending = 1'b0;
      end
      if (lock_watch) begin
        if (!lane_locked) begin
          low_cycles++;
          low_run++;
          if (low_run > longest_low)
            longest_low = low_run;
          if (low_run > max_low_run)
            fail($sformatf("lane_locked low for %0d cycles in a row, at most %0d expected", low_run, max_low_run));
        end else begin
          low_run = 0;
        end
      end

      // Control port
      if (ctl_valid) begin
        if (ctl_expected.size() == 0)
          fail($sformatf("ctl_valid with marker %b, data %h, and no block was written", ctl_marker, ctl_data));
        else if ({ctl_marker, ctl_data} != ctl_expected[0])
          fail($sformatf("ctl_* shows marker %b data %h, the next block written is marker %b data %h",
                         ctl_marker, ctl_data, ctl_expected[0][56], ctl_expected[0][55:0]));
        else if (ctl_marker)
          am_epochs.push_back(ctl_data[31:0]);
        if (ctl_expected.size() != 0)
          void'(ctl_expected.pop_front());
        checked_blocks++;
      end

      // Samples
      if (tap_valid) begin
        if (tap_expected.size() == 0) begin
          fail("tap_valid with no sample popped");
        end else begin
          expected = tap_expected.pop_front();
          if (tap_sum != expected)
            fail($sformatf("tap_sum %h, expected %h", tap_sum, expected));
          checked_samples++;
        end
      end

      // Pops
      in_flight = int'(popped[0]) + int'(popped[1]) + int'(popped[2]) + int'(popped[3]);
      popped[3] = popped[2];
      popped[2] = popped[1];
      popped[1] = popped[0];
      popped[0] = 1'b0;
      if (engine_on) begin
        dsk_pop = 1'b0;
        epoch_swap = 1'b0;
        if (pop_state == 0) begin
          if (dsk_level != 0 && !dsk_head_am)
            fail($sformatf("the deskew FIFO hunts and holds %0d blocks with no AM at its head", dsk_level));
          else if (dsk_level != 0 && in_flight == 0) begin
            if (am_epochs.size() == 0)
              fail("an AM at the head of the deskew FIFO that ctl_* never showed");
            else
              epoch = am_epochs.pop_front();
            dsk_pop = 1'b1;
            popped[0] = 1'b1;
            data_pops = 0;
            pop_state = 1;
          end
        end else if (data_pops == EPOCH_BLOCKS) begin
          if (in_flight == 0 && dsk_level != 0) begin
            if (!dsk_head_am)
              fail("a data block at the head of the deskew FIFO where an AM is due");
            else if (am_epochs.size() == 0)
              fail("an AM at the head of the deskew FIFO that ctl_* never showed");
            else if (am_epochs[0] != epoch + 32'd1)
              fail($sformatf("the AM of epoch %0d follows epoch %0d", am_epochs[0], epoch));
            epoch = am_epochs.pop_front();
            dsk_pop = 1'b1;
            popped[0] = 1'b1;
            data_pops = 0;
          end
        end else if (int'(dsk_level) > in_flight && !popped[1]) begin
          if (in_flight == 0 && dsk_head_am)
            fail($sformatf("an AM at the head of the deskew FIFO after %0d data blocks", data_pops));
          dsk_pop = 1'b1;
          popped[0] = 1'b1;
          if (data_pops == 0) begin
            epoch_swap = 1'b1;
            for (int e = 0; e < 8; e++)
              active[e] = shadow[e];
          end
          tap_expected.push_back(taps_of(epoch * EPOCH_BLOCKS * 2 + 32'(2 * data_pops)));
          tap_expected.push_back(taps_of(epoch * EPOCH_BLOCKS * 2 + 32'(2 * data_pops + 1)));
          data_pops++;
        end
      end
    end
  end

  // RESETS
  // Both clear the weights and restart the lane: idle blocks until it has locked again, the
  // deskew FIFO hunting without a flush, and nothing expected that was written before.
  task automatic forget();
    ctl_expected.delete();
    am_epochs.delete();
    tap_expected.delete();
    for (int e = 0; e < 8; e++) begin
      shadow[e] = '0;
      active[e] = '0;
    end
    pop_state = 0;
    for (int i = 0; i < 4; i++)
      popped[i] = 1'b0;
  endtask

  // One write to the shadow set, sampled at the next rising edge.
  task automatic write_weight(input int set, input logic [7:0] w0, input bit accepted);
    wt_valid = 1'b1;
    wt_sel = 4'(set);
    wt_data = {4'd0, w0, 8'd0};
    @(negedge core_clk);
    wt_valid = 1'b0;
    if (accepted)
      shadow[set] = {4'd0, w0, 8'd0};
  endtask

  // Written just after a swap, so that every write has landed before the next.
  task automatic write_all(input logic [7:0] w0);
    while (pop_state != 1 || data_pops != 2)
      @(negedge core_clk);
    for (int e = 0; e < 8; e++)
      write_weight(e, e < 4 ? w0 : w0 + w0, 1'b1);
  endtask

  task automatic enter_reset();
    armed = 1'b1;
    engine_on = 1'b0;
    dsk_pop = 1'b0;
    epoch_swap = 1'b0;
    quiet = 1'b1;
    lock_pending = 1'b1;
    forget();
  endtask

  // The first cycle after a reset: a weight write that must land, and a pop with a swap that the
  // empty FIFO must ignore.
  task automatic first_access(input int set);
    dsk_pop = 1'b1;
    epoch_swap = 1'b1;
    write_weight(set, 8'd64, 1'b1);
    dsk_pop = 1'b0;
    epoch_swap = 1'b0;
    quiet = 1'b0;
    quiet_until = cycle + 150;
    unlocked_until = cycle + longint'(real'(LOCK_RX_CYCLES) * rx_period_ns / period_ns);
    engine_on = 1'b1;
    resets_seen++;
  endtask

  // rst_n reaches the core half through two synchronizer stages, so the third rising edge after
  // it falls resets every output register, and the input sampled at the second rising edge after
  // it rises is the first accepted. The one sampled at the first must be ignored.
  task automatic pulse_rst_n(input int cycles, input int access_set);
    @(negedge core_clk);
    rst_n = 1'b0;
    idle_left = IDLE_RUN;
    repeat (3) @(negedge core_clk);
    enter_reset();
    repeat (cycles - 3) @(negedge core_clk);
    rst_n = 1'b1;
    write_weight(7, 8'd64, 1'b0);
    first_access(access_set);
  endtask

  // lane_reset sampled at edge c resets every output register at edge c + 2 and holds the core
  // half for 16 cycles, so the input sampled at edge c + 17 is the first accepted and the one
  // sampled at c + 16 the last ignored.
  task automatic pulse_lane_reset(input int access_set);
    lane_reset = 1'b1;
    @(negedge core_clk);
    lane_reset = 1'b0;
    idle_left = IDLE_RUN;
    repeat (2) @(negedge core_clk);
    enter_reset();
    repeat (13) @(negedge core_clk);
    write_weight(6, 8'd64, 1'b0);
    first_access(access_set);
  endtask

  // A burst of configuration blocks, and the reset once they are all written.
  task automatic burst();
    config_left = 10;
    while (config_left != 0)
      @(negedge core_clk);
    repeat (12) @(negedge core_clk);
  endtask

  task automatic wait_samples(input longint count);
    longint target;
    target = checked_samples + count;
    while (checked_samples < target)
      @(negedge core_clk);
  endtask

  // INVALID HEADERS
  // Each episode starts at a window position counted from the rise of lane_locked, which lags
  // the lock by a few blocks. The count can be off by a block across rx_ppm, so every episode
  // keeps well clear of a window boundary.
  task automatic fault(input int position, input int gaps, input int headers, input bit relock);
    fault_position = position;
    fault_gaps = gaps;
    fault_headers = headers;
    fault_relock = relock;
    fault_requested = 1'b1;
    while (fault_requested || gap_left != 0 || bad_left != 0)
      @(negedge core_clk);
  endtask

  // Every invalid header read must show as exactly one cycle of lane_locked low, and samples
  // must keep flowing past it.
  task automatic settle_locked(input string label);
    longint samples;
    samples = checked_samples;
    repeat (300) @(negedge core_clk);
    if (low_cycles != errors_sent)
      fail($sformatf("%s: lane_locked low for %0d cycles after %0d invalid headers", label, low_cycles, errors_sent));
    if (!lane_locked)
      fail($sformatf("%s: lane_locked low after the invalid headers", label));
    wait_samples(20);
    if (checked_samples < samples + 20)
      fail($sformatf("%s: samples stopped", label));
    $display("%s: %0d invalid headers, lane_locked low for %0d cycles, longest %0d", label, errors_sent,
             low_cycles, longest_low);
  endtask

  task automatic watch_lock(input int max_run);
    errors_sent = 0;
    low_cycles = 0;
    low_run = 0;
    longest_low = 0;
    max_low_run = max_run;
    lock_watch = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #(real'(WATCHDOG_NS));
    fail("watchdog");
  end

  // MAIN
  initial begin
    cycle = 0;
    rst_n = 1'b0;
    dsk_pop = 1'b0;
    dsk_flush = 1'b0;
    lane_reset = 1'b0;
    wt_valid = 1'b0;
    wt_sel = '0;
    wt_data = '0;
    epoch_swap = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idle_left = IDLE_RUN;
    config_left = 0;
    config_count = 32'hC0F1_0000;
    checked_samples = 0;
    checked_blocks = 0;
    resets_seen = 0;
    engine_on = 1'b0;
    armed = 1'b0;
    quiet = 1'b0;
    quiet_until = 0;
    unlocked_until = 0;
    sent_blocks = 0;
    lock_block = 0;
    lock_pending = 1'b1;
    fault_requested = 1'b0;
    gap_left = 0;
    bad_left = 0;
    errors_sent = 0;
    lock_watch = 1'b0;
    forget();
    started = 1'b1;

    // Power-up, with the weights of beam 0 input 0 written in the first cycle
    repeat (20) @(negedge core_clk);
    pulse_rst_n(10, 0);
    wait_samples(200);
    write_all(8'd64);
    wait_samples(300);

    // rst_n in mid-traffic
    burst();
    pulse_rst_n(30, 1);
    wait_samples(200);
    write_all(8'd64);
    wait_samples(200);

    // Lane reset in mid-traffic
    burst();
    pulse_lane_reset(2);
    wait_samples(200);
    write_all(8'd64);
    wait_samples(200);

    // A short rst_n inside a lane reset, which it must end as well
    burst();
    lane_reset = 1'b1;
    @(negedge core_clk);
    lane_reset = 1'b0;
    repeat (3) @(negedge core_clk);
    pulse_rst_n(6, 3);
    wait_samples(200);

    // Fifteen gap slots with invalid headers and then one invalid header, twice, in windows of
    // their own. Only the last header of each is counted, so the lane stays locked.
    watch_lock(1);
    fault(16, 15, 1, 1'b0);
    fault(16, 15, 1, 1'b0);
    settle_locked("invalid headers after rx_valid gaps");

    // One invalid header in each of 17 windows in a row, each window counting afresh
    watch_lock(1);
    for (int i = 0; i < 17; i++)
      fault(32, 0, 1, 1'b0);
    settle_locked("one invalid header in each of 17 windows");

    // Fifteen in one window
    watch_lock(15);
    fault(20, 0, 15, 1'b0);
    settle_locked("15 invalid headers in one window");

    // Sixteen in one window unlock the lane, which locks again on the idle blocks after them
    watch_lock(1000);
    fault(20, 0, 16, 1'b1);
    repeat (2000) begin
      if (low_run >= 50)
        break;
      @(negedge core_clk);
    end
    if (low_run < 50)
      fail("16 invalid headers in one window and the lane still locked");
    lock_pending = 1'b1;
    while (lock_pending)
      @(negedge core_clk);
    lock_watch = 1'b0;
    if (longest_low < 100)
      fail($sformatf("16 invalid headers in one window left lane_locked low for only %0d cycles", longest_low));
    $display("16 invalid headers in one window: lane_locked low for %0d cycles", longest_low);
    wait_samples(200);

    $display("%0d resets, %0d samples and %0d control blocks compared", resets_seen, checked_samples, checked_blocks);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
