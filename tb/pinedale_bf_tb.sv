`timescale 1ns/1ps

// Every delay below is computed at run time and is never zero.
// verilator lint_off ZERODLY

module pinedale_bf_tb;
  import bf_pkg::*;

  // CASE FILE LAYOUT
  localparam int CASE_WORDS = 'h2000;
  localparam int EVENT_BASE = 'h040;
  localparam int RECORD_BASE = 'h080;
  localparam int CHUNK_BASE = 'h100;
  localparam int WINDOW_BASE = 'h500;
  localparam int PACKET_BASE = 'h900;
  localparam int MAX_EPOCHS = CHUNK_BASE - RECORD_BASE;
  localparam int MAX_PACKETS = 64;
  localparam int CHUNKS = 16;
  localparam int CHUNK = 1024 / CHUNKS;
  localparam int WINDOW = 16;
  localparam logic [63:0] MAGIC = 64'h50494E45_44414C45;

  // EPOCH FLAGS AND EVENT KINDS
  localparam int FLAG_REQUIRED_BIT = 0;
  localparam int FLAG_LATENCY_BIT = 1;
  localparam int FLAG_THROUGHPUT_BIT = 2;
  localparam int FLAG_INCOMPLETE_BIT = 3;
  localparam int FLAG_FORBIDDEN_BIT = 4;
  localparam int EVENT_RESET = 1;
  localparam int EVENT_CORRUPT = 2;
  localparam int EVENT_GAP = 3;
  localparam int EVENT_BAD_IDLE = 4;
  localparam int EVENT_BAD_SPREAD = 5;
  localparam int EVENT_OUTAGE = 6;
  localparam int EVENT_DIRTY_IDLES = 7;
  localparam int EVENT_FILL = 8;
  localparam int EVENT_BAD_HEADER = 9;
  localparam int TARGET_DATA = 1;
  localparam int TARGET_IDLE = 2;
  localparam int TARGET_AM = 3;

  // TIMING, PS
  localparam longint EPOCH_PS = 1280000;
  localparam longint BLOCK_PS = 2500;
  localparam real SLOT_FS = 2424242.4242;  // 412.5 MHz
  localparam longint LAUNCH_PS = 500;      // rx inputs change this long after rx_clk rises
  localparam longint WATCHDOG_PS = 20000000;
  localparam int MIN_RELEASE_CYCLES = 15;  // input edge to deskew read, at least
  localparam int UNLOCK_CYCLES = 8;        // lock stage to beam_valid low, one cycle of margin
  localparam int FILL_OVERFLOW = 22;       // fill lead that overflows the elastic buffer

  // OUTPUT HASH
  localparam logic [63:0] FNV_OFFSET = 64'hCBF29CE484222325;
  localparam logic [63:0] FNV_PRIME = 64'h00000100000001B3;

  // DUT PORTS
  logic                       core_clk;
  logic                       rst_n;
  logic [3:0]                 rx_clk;
  logic [3:0]                 rx_valid;
  logic [1:0]                 rx_header [4];
  logic [63:0]                rx_data [4];
  logic                       beam_valid;
  logic                       beam_epoch;
  logic [BEAMS*BEAM_BITS-1:0] beam_data;
  logic                       scan_clk;
  logic                       test_mode;
  logic                       scan_en;
  logic [9:0]                 scan_in;
  logic [9:0]                 scan_out;

  pinedale_bf dut (
    .rx_clk0    (rx_clk[0]),
    .rx_valid0  (rx_valid[0]),
    .rx_header0 (rx_header[0]),
    .rx_data0   (rx_data[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_valid1  (rx_valid[1]),
    .rx_header1 (rx_header[1]),
    .rx_data1   (rx_data[1]),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .rx_clk2    (rx_clk[2]),
    .rx_valid2  (rx_valid[2]),
    .rx_header2 (rx_header[2]),
    .rx_data2   (rx_data[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_valid3  (rx_valid[3]),
    .rx_header3 (rx_header[3]),
    .rx_data3   (rx_data[3]),
    .beam_valid (beam_valid),
    .beam_epoch (beam_epoch),
    .beam_data  (beam_data),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  logic [63:0] case_mem [CASE_WORDS];
  string       test_name;
  real         period_ns;
  longint      period_ps;
  bit          loaded = 1'b0;             // set at declaration, so no process starts on a random value
  bit          judging = 1'b0;
  int          dump_offset;               // +dump=OFFSET prints that epoch's outputs
  bit          failed = 1'b0;
  logic [31:0] first_epoch;
  logic [31:0] seed;
  longint      t0_ps;
  longint      end_ps;
  int          epochs;
  longint      release_ps;
  bit          scan_clock_on;
  int          ppm [4];
  int          skew [4];
  int          gap_every [4];
  longint      lane_start_ps [4];
  longint      lane_phase_ps [4];

  // PACKETS
  int          packets;
  int          packet_lane [MAX_PACKETS];
  int          packet_words [MAX_PACKETS];
  logic [3:0]  packet_reset_mask [MAX_PACKETS];
  int          packet_address [MAX_PACKETS];
  longint      packet_start_ps [MAX_PACKETS];
  longint      packet_end_min_ps [MAX_PACKETS];
  longint      packet_end_max_ps [MAX_PACKETS];

  // LANE STATE
  int          corrupt_left [4];
  int          gap_left [4];
  int          outage_left [4];
  int          fill_lead_left [4];
  int          fill_cycles [4];
  longint      dirty_until_ps [4];
  int          bad_idle_left [4];
  int          spread_left [4];
  bit          spread_bad [4];
  longint      slots_sent [4];
  longint      data_sent [4];
  longint      config_sent [4];
  longint      gaps_sent [4];
  longint      block_edge_ps [4][1024];   // rx_clk edge that registered data block m, at m mod 1024
  longint      block_tag [4][1024];
  int          header_target [4];         // kind of the next block to get an invalid header
  logic [1:0]  header_value [4];

  // HEADER GUARDS
  // After an invalid header on a lane, no output of the stream that was running may carry a
  // sample from the hit slot on. The guard ends when beam_valid rises on a new stream.
  bit          guard_armed [4];
  longint      guard_index [4];
  longint      guard_ps [4];
  int          guard_stream [4];
  int          stream;
  longint      last_valid_ps;

  // LOCK MODEL
  // Windows of 64 valid blocks follow the locking header back to back, as in clause 49.
  // A reset, a lane reset or a silence long enough to overflow a lane loses the window
  // phase, and 31 bad headers in a row find it again.
  bit          model_known [4];
  bit          model_locked [4];
  int          good_run [4];
  int          bad_run [4];
  int          window_blocks [4];
  int          window_errors [4];
  longint      quiet_from_ps [4];
  longint      quiet_until_ps [4];

  // OUTPUT STATE
  bit          in_epoch;
  int          epoch_offset;
  int          epoch_count;
  logic [63:0] hash [2];
  int          chunks_compared;
  bit          window_bad;
  string       window_text;
  bit          compared [MAX_EPOCHS];
  longint      marker_ps [MAX_EPOCHS];
  longint      marker_valid_total [MAX_EPOCHS];
  longint      valid_total;
  int          compared_epochs;
  int          latency_max;
  int          latency_min;
  longint      latency_sum;
  longint      latency_samples;

  // TIME AND HASH FUNCTIONS
  // Read into a variable first: Verilator 5.046 truncates $realtime to whole nanoseconds when it
  // stands inside the scaled cast, which gave the rx clocks up to 1 ns of jitter.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h85EBCA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2AE35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // One hash in eight gives -128 and one in eight gives 127.
  function automatic logic [7:0] sample_value(input logic [31:0] element, input logic [31:0] index);
    logic [31:0] value;
    value = mix32((index * 32'h9E3779B1) ^ (element * 32'h85EBCA77) ^ seed);
    if (value[31:29] == 3'd0)
      return 8'h80;
    if (value[31:29] == 3'd1)
      return 8'h7F;
    return value[7:0];
  endfunction

  // Clause 49 scrambler, bit 0 first. Bit j of state is the line bit sent j + 1 bits ago.
  function automatic logic [121:0] scramble(input logic [57:0] state, input logic [63:0] payload);
    logic [63:0] line;
    for (int i = 0; i < 64; i++) begin
      line[i] = payload[i] ^ state[38] ^ state[57];
      state = {state[56:0], line[i]};
    end
    return {state, line};
  endfunction

  function automatic logic [63:0] fnv(input logic [63:0] value, input logic [31:0] word);
    return (value ^ {32'b0, word}) * FNV_PRIME;
  endfunction

  function automatic string epoch_name(input int offset);
    return $sformatf("%0d (+%0d)", first_epoch + offset, offset);
  endfunction

  // $finish takes effect only at the end of the time step, so later lines check failed.
  task automatic fail(input string text);
    if (!failed)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    failed = 1'b1;
    $finish;
  endtask

  // CASE FILE
  task automatic load_case();
    int address;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    for (int i = 0; i < CASE_WORDS; i++)
      case_mem[i] = '0;
    $readmemh({"tests/cases/", test_name, ".hex"}, case_mem);
    if (case_mem[0] != MAGIC)
      fail({"tests/cases/", test_name, ".hex is missing or not a case file"});

    first_epoch = case_mem[1][31:0];
    seed = case_mem[1][63:32];
    t0_ps = longint'(case_mem[2]);
    end_ps = longint'(case_mem[3]);
    epochs = int'(case_mem[4]);
    release_ps = longint'(case_mem[5]);
    scan_clock_on = case_mem[6][0];
    packets = int'(case_mem[7]);
    if (epochs > MAX_EPOCHS || packets > MAX_PACKETS)
      fail("case file exceeds the bench's tables");
    for (int k = 0; k < 4; k++) begin
      ppm[k] = int'($signed(case_mem[8 + k][63:48]));
      skew[k] = int'(case_mem[8 + k][47:40]);
      gap_every[k] = int'(case_mem[8 + k][39:24]);
      lane_start_ps[k] = longint'(case_mem[12 + k]);
      lane_phase_ps[k] = longint'(case_mem[16 + k]);
    end

    address = PACKET_BASE;
    for (int p = 0; p < packets; p++) begin
      packet_lane[p] = int'(case_mem[address][59:56]);
      packet_words[p] = int'(case_mem[address][15:0]);
      packet_reset_mask[p] = case_mem[address][51:48];
      packet_start_ps[p] = longint'(case_mem[address + 1]);
      packet_end_min_ps[p] = longint'(case_mem[address + 2]);
      packet_end_max_ps[p] = longint'(case_mem[address + 3]);
      packet_address[p] = address + 4;
      address += 4 + packet_words[p];
    end
  endtask

  // The scrambler and the sample source must match the model's.
  task automatic self_test();
    logic [121:0] result;
    logic [57:0] state;
    state = case_mem[20][57:0];
    for (int i = 0; i < 2; i++) begin
      result = scramble(state, case_mem[21 + i]);
      state = result[121:64];
      if (result[63:0] != case_mem[23 + i])
        fail($sformatf("scrambler self-test: %h gives %h, model %h", case_mem[21 + i], result[63:0], case_mem[23 + i]));
    end
    for (int i = 0; i < 4; i++) begin
      if (sample_value(32'(case_mem[25 + i][15:8]), case_mem[25 + i][63:32]) != case_mem[25 + i][7:0])
        fail($sformatf("sample self-test %0d differs from the model", i));
    end
  endtask

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    period_ps = longint'(period_ns * 1000.0);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    scan_clk = 1'b0;
    wait (loaded);
    if (scan_clock_on)
      forever #5.0 scan_clk = ~scan_clk;
  end

  // Each rx clock runs from its own phase accumulator, so 50 ppm apart stays exact on average.
  for (genvar k = 0; k < 4; k++) begin : g_rx_clock
    initial begin
      real half_fs;
      longint edges;
      longint target_ps;
      rx_clk[k] = 1'b0;
      wait (loaded);
      half_fs = SLOT_FS / (1.0 + real'(ppm[k]) * 1.0e-6) / 2.0;
      edges = 0;
      forever begin
        target_ps = lane_phase_ps[k] + longint'(real'(edges) * half_fs / 1000.0);
        if (target_ps > now_ps())
          #(real'(target_ps - now_ps()) / 1000.0);
        rx_clk[k] = ~rx_clk[k];
        edges++;
      end
    end
  end

  // LANE TRANSMITTERS
  for (genvar k = 0; k < 4; k++) begin : g_lane
    initial begin
      logic [57:0]  state;
      logic [121:0] scrambled;
      logic [63:0]  payload;
      logic [1:0]   header;
      logic         valid;
      logic [31:0]  index;
      logic [55:0]  control;
      longint       block;
      longint       launched_block;
      longint       t;
      bit           am_sent;
      int           idle_slots;
      int           packet;
      int           word;
      logic [33:0]  entry;
      longint       rx_period_ps;
      bit           spread_slot;

      rx_valid[k] = 1'b0;
      rx_header[k] = 2'b00;
      rx_data[k] = '0;
      wait (loaded);
      state = 58'h2C3_5A0F_1E2D_3C4B ^ 58'(k + 1);
      block = 0;
      launched_block = -1;
      am_sent = 1'b0;
      idle_slots = 0;
      packet = 0;
      word = 0;
      while (packet < packets && packet_lane[packet] != k)
        packet++;
      rx_period_ps = longint'(SLOT_FS / (1.0 + real'(ppm[k]) * 1.0e-6) / 1000.0);

      forever begin
        @(posedge rx_clk[k]);
        t = now_ps();
        if (launched_block >= 0) begin
          block_edge_ps[k][launched_block[9:0]] = t;
          block_tag[k][launched_block[9:0]] = launched_block;
        end
        launched_block = -1;
        valid = 1'b1;
        header = HDR_CTRL;
        payload = {56'b0, TYPE_IDLE};

        if (fill_lead_left[k] > 0) begin
          fill_lead_left[k]--;
          if (fill_lead_left[k] == 0)
            gap_left[k] = fill_cycles[k];
        end

        spread_slot = 1'b0;
        if (gap_left[k] == 0 && bad_idle_left[k] == 0 && spread_left[k] > 0) begin
          spread_slot = spread_left[k] % 2 == 0;
          spread_left[k]--;
        end

        // A lane that starts late or comes back from an outage joins the stream at the current block.
        if (outage_left[k] > 0) begin
          valid = 1'b0;
          outage_left[k]--;
          if ((t - t0_ps) / BLOCK_PS - longint'(skew[k]) > block) begin
            block = (t - t0_ps) / BLOCK_PS - longint'(skew[k]);
            am_sent = 1'b0;
          end
        end else if (gap_left[k] > 0) begin
          valid = 1'b0;
          gap_left[k]--;
        end else if (bad_idle_left[k] > 0) begin
          header = t[12] ? 2'b00 : 2'b11;
          bad_idle_left[k]--;
        end else if (spread_slot) begin
          if (spread_bad[k])
            header = t[12] ? 2'b00 : 2'b11;
        end else if (t < lane_start_ps[k]) begin
          header = t[12] ? 2'b00 : 2'b11;
          payload = {mix32(32'(t)), mix32(32'(t) ^ 32'h5555)};
          if ((t - t0_ps) / BLOCK_PS - longint'(skew[k]) > block) begin
            block = (t - t0_ps) / BLOCK_PS - longint'(skew[k]);
            am_sent = 1'b0;
          end
        end else if (t0_ps + BLOCK_PS * (block + 1 + longint'(skew[k])) <= t) begin
          if (block % 512 == 0 && !am_sent) begin
            payload = {24'b0, first_epoch + 32'(block / 512), TYPE_AM};
            am_sent = 1'b1;
          end else begin
            header = HDR_DATA;
            index = (first_epoch << 10) + 32'(2 * block);
            for (int i = 0; i < 4; i++) begin
              payload[8 * i +: 8] = sample_value(32'(4 * k + i), index);
              payload[8 * (i + 4) +: 8] = sample_value(32'(4 * k + i), index + 1);
            end
            launched_block = block;
            block++;
            am_sent = 1'b0;
          end
        end else if (packet < packets
                     && (word != 0 || t >= packet_start_ps[packet])
                     && (word != packet_words[packet] - 1 || t >= packet_end_min_ps[packet])) begin
          entry = case_mem[packet_address[packet] + word][33:0];
          control = {entry[33], entry[32], 22'b0, entry[31:0]};
          payload = {control, TYPE_CONFIG};
          word++;
          if (word == packet_words[packet]) begin
            if (t > packet_end_max_ps[packet])
              fail($sformatf("lane %0d packet %0d ended at %0d ps, after its window", k, packet, t));
            for (int lane = 0; lane < 4; lane++) begin
              if (packet_reset_mask[packet][lane])
                model_known[lane] = 1'b0;
            end
            word = 0;
            packet++;
            while (packet < packets && packet_lane[packet] != k)
              packet++;
          end
        end else if (gap_every[k] != 0) begin
          idle_slots++;
          if (idle_slots % gap_every[k] == 0)
            valid = 1'b0;
        end

        if (valid && header == HDR_CTRL && payload[7:0] == TYPE_IDLE && t < dirty_until_ps[k])
          header = t[12] ? 2'b00 : 2'b11;

        if (valid && header_target[k] != 0
            && (header_target[k] == TARGET_DATA ? header == HDR_DATA
                : header == HDR_CTRL && payload[7:0] == (header_target[k] == TARGET_AM ? TYPE_AM : TYPE_IDLE))) begin
          guard_index[k] = 2 * (header == HDR_DATA ? block - 1 : block);
          $display("lane %0d: header %b on a %s block at %0.3f ns, samples from %0d on",
                   k, header_value[k], header_target[k] == TARGET_DATA ? "data" : header_target[k] == TARGET_AM ? "AM" : "idle",
                   $realtime, guard_index[k]);
          if (!model_locked[k] || t - last_valid_ps > 100000)
            fail($sformatf("lane %0d: invalid header sent while the lane is unlocked or beam_valid is low", k));
          header = header_value[k];
          header_target[k] = 0;
          guard_armed[k] = 1'b1;
          guard_ps[k] = t;
          guard_stream[k] = stream;
        end

        slots_sent[k]++;
        if (header == HDR_DATA)
          data_sent[k]++;
        if (payload[7:0] == TYPE_CONFIG && header == HDR_CTRL && t >= lane_start_ps[k])
          config_sent[k]++;
        if (!valid)
          gaps_sent[k]++;

        if (valid && corrupt_left[k] > 0) begin
          header = corrupt_left[k][0] ? 2'b00 : 2'b11;
          corrupt_left[k]--;
        end

        // The block is registered at the next edge and the lock stage acts one edge later.
        if (valid)
          model_header(k, header == HDR_DATA || header == HDR_CTRL, t + 2 * rx_period_ps + UNLOCK_CYCLES * period_ps);

        #(real'(LAUNCH_PS) / 1000.0);
        if (valid) begin
          scrambled = scramble(state, payload);
          state = scrambled[121:64];
          rx_valid[k] = 1'b1;
          rx_header[k] = header;
          rx_data[k] = scrambled[63:0];
        end else begin
          rx_valid[k] = 1'b0;
          rx_header[k] = gaps_sent[k][0] ? 2'b11 : 2'b00;
          rx_data[k] = {mix32(32'(t) ^ 32'hA5A5), mix32(32'(t))};
        end
      end
    end
  end

  // EVENTS
  initial begin
    longint time_ps;
    longint argument;
    longint lead;
    int kind;
    int lane;
    for (int k = 0; k < 4; k++) begin
      corrupt_left[k] = 0;
      gap_left[k] = 0;
      outage_left[k] = 0;
      fill_lead_left[k] = 0;
      fill_cycles[k] = 0;
      dirty_until_ps[k] = 0;
      bad_idle_left[k] = 0;
      header_target[k] = 0;
      header_value[k] = 2'b00;
      guard_armed[k] = 1'b0;
      spread_left[k] = 0;
      spread_bad[k] = 1'b0;
      slots_sent[k] = 0;
      data_sent[k] = 0;
      config_sent[k] = 0;
      gaps_sent[k] = 0;
    end
    wait (loaded);
    for (int i = 0; i < int'(case_mem[29]); i++) begin
      kind = int'(case_mem[EVENT_BASE + 4 * i][15:8]);
      lane = int'(case_mem[EVENT_BASE + 4 * i][1:0]);
      time_ps = longint'(case_mem[EVENT_BASE + 4 * i + 1]);
      argument = longint'(case_mem[EVENT_BASE + 4 * i + 2]);
      lead = longint'(case_mem[EVENT_BASE + 4 * i + 3]);
      if (time_ps > now_ps())
        #(real'(time_ps - now_ps()) / 1000.0);
      if (kind == EVENT_RESET) begin
        $display("rst_n low at %0.3f ns for %0d ps", $realtime, argument);
        for (int other = 0; other < 4; other++)
          model_known[other] = 1'b0;
        rst_n = 1'b0;
        #(real'(argument) / 1000.0);
        rst_n = 1'b1;
      end else if (kind == EVENT_CORRUPT) begin
        $display("lane %0d: %0d headers corrupted from %0.3f ns", lane, argument, $realtime);
        corrupt_left[lane] = int'(argument);
      end else if (kind == EVENT_GAP) begin
        $display("lane %0d: rx_valid low for %0d cycles from %0.3f ns", lane, argument, $realtime);
        gap_left[lane] = int'(argument);
        if (argument > 16) begin
          for (int other = 0; other < 4; other++)
            model_known[other] = 1'b0;
        end
      end else if (kind == EVENT_BAD_IDLE) begin
        $display("lane %0d: rx_valid low for %0d cycles from %0.3f ns, then an idle block with a bad header",
                 lane, argument, $realtime);
        gap_left[lane] = int'(argument);
        bad_idle_left[lane] = 1;
      end else if (kind == EVENT_OUTAGE) begin
        $display("lane %0d: dark for %0d cycles from %0.3f ns, losing its blocks", lane, argument, $realtime);
        outage_left[lane] = int'(argument);
        model_known[lane] = 1'b0;
      end else if (kind == EVENT_DIRTY_IDLES) begin
        $display("lane %0d: bad headers on idle blocks from %0.3f ns for %0d ps", lane, $realtime, argument);
        dirty_until_ps[lane] = time_ps + argument;
      end else if (kind == EVENT_FILL) begin
        $display("every lane: rx_valid low for %0d cycles from %0.3f ns, lane %0d %0d cycles later", argument, $realtime, lane, lead);
        for (int other = 0; other < 4; other++) begin
          if (other == lane) begin
            fill_lead_left[other] = int'(lead);
            fill_cycles[other] = int'(argument);
          end else begin
            gap_left[other] = int'(argument);
          end
        end

        // The overflow comes at the latest with the last block of the lead, which reaches the
        // elastic buffer three rx cycles after its edge, and then unlocks the lane.
        if (lead >= FILL_OVERFLOW) begin
          model_known[lane] = 1'b0;
          quiet_from_ps[lane] = time_ps + (lead + 4) * longint'(SLOT_FS / 1000.0) + UNLOCK_CYCLES * period_ps;
          quiet_until_ps[lane] = quiet_from_ps[lane] + EPOCH_PS;
        end
      end else if (kind == EVENT_BAD_HEADER) begin
        header_target[lane] = int'(argument[15:8]);
        header_value[lane] = argument[1:0];
      end else if (kind == EVENT_BAD_SPREAD) begin
        $display("every lane: an idle block in every second slot from %0.3f ns, %0d with bad headers on lane %0d",
                 $realtime, argument, lane);
        for (int other = 0; other < 4; other++) begin
          spread_left[other] = 2 * int'(argument);
          spread_bad[other] = other == lane;
        end
      end
    end
  end

  // An unlock must drop beam_valid, and no release can follow within an epoch.
  task automatic model_header(input int k, input bit good, input longint deadline_ps);
    bad_run[k] = good ? 0 : bad_run[k] + 1;
    if (!model_locked[k]) begin
      good_run[k] = good ? good_run[k] + 1 : 0;
      if (good_run[k] == 64) begin
        model_locked[k] = 1'b1;
        window_blocks[k] = 0;
        window_errors[k] = 0;
      end
    end else begin
      if (!good)
        window_errors[k]++;
      if (window_errors[k] == 16) begin
        model_locked[k] = 1'b0;
        good_run[k] = 0;
        if (model_known[k]) begin
          quiet_from_ps[k] = deadline_ps;
          quiet_until_ps[k] = deadline_ps + EPOCH_PS;
          $display("lane %0d: 16th bad header of a window at %0.3f ns, beam_valid low from %0.3f ns",
                   k, $realtime, real'(deadline_ps) / 1000.0);
        end
      end else begin
        window_blocks[k]++;
        if (window_blocks[k] == 64) begin
          window_blocks[k] = 0;
          window_errors[k] = 0;
        end
      end
    end
    if (bad_run[k] >= 31) begin
      model_known[k] = 1'b1;
      model_locked[k] = 1'b0;
      good_run[k] = 0;
    end
  endtask

  // OUTPUT CHECKS
  // Outputs are sampled on the falling edge, half a cycle after the rising edge that launched them.
  // Every 64 outputs are compared as soon as they are complete, so an epoch cut short by a realignment is checked too.
  task automatic finish_chunk();
    logic [31:0] expected;
    int chunk;
    chunk = (epoch_count - 1) / CHUNK;
    for (int b = 0; b < 2; b++) begin
      expected = case_mem[CHUNK_BASE + CHUNKS * epoch_offset + chunk][32 * b +: 32];
      if (hash[b][31:0] != expected) begin
        if (window_bad)
          $display("%s", window_text);
        fail($sformatf("epoch %s beam %0d: outputs %0d to %0d hash to %h, model %h",
                       epoch_name(epoch_offset), b, CHUNK * chunk, CHUNK * chunk + CHUNK - 1, hash[b][31:0], expected));
        return;
      end
      hash[b] = FNV_OFFSET;
    end
    chunks_compared++;
    if (epoch_count == 1024) begin
      compared[epoch_offset] = 1'b1;
      compared_epochs++;
    end
  endtask

  task automatic check_output();
    longint launch_ps;
    longint relative_ps;
    longint input_ps;
    logic [31:0] words [2];
    logic [63:0] record;
    int start;
    int offset;
    int latency;
    longint block;

    launch_ps = now_ps() - period_ps / 2;
    if (!beam_valid) begin
      if (beam_epoch || beam_data != '0)
        fail($sformatf("beam_epoch %b, beam_data %h while beam_valid is low", beam_epoch, beam_data));
      return;
    end

    valid_total++;
    last_valid_ps = launch_ps;
    for (int k = 0; k < 4; k++) begin
      if (launch_ps >= quiet_from_ps[k] && launch_ps < quiet_until_ps[k]) begin
        fail($sformatf("beam_valid high %0d ps after the bound for lane %0d's lock loss", launch_ps - quiet_from_ps[k], k));
        return;
      end
    end
    if (beam_epoch) begin
      relative_ps = launch_ps - t0_ps;
      offset = relative_ps < 0 ? -1 : int'(relative_ps / EPOCH_PS);
      if (relative_ps < 0 || relative_ps % EPOCH_PS > EPOCH_PS / 2) begin
        fail($sformatf("epoch marker %0d ps away from any epoch's samples", relative_ps));
        return;
      end
      if (in_epoch && offset <= epoch_offset) begin
        fail($sformatf("epoch %s follows epoch %s", epoch_name(offset), epoch_name(epoch_offset)));
        return;
      end
      if (in_epoch && offset == epoch_offset + 1 && epoch_count != 1024) begin
        fail($sformatf("epoch marker after %0d outputs of epoch %s", epoch_count, epoch_name(epoch_offset)));
        return;
      end
      if (in_epoch && offset > epoch_offset + 1)
        $display("beam_valid fell after %0d outputs of epoch %s", epoch_count, epoch_name(epoch_offset));
      if (!in_epoch || offset > epoch_offset + 1) begin
        $display("beam_valid rose with epoch %s at %0.3f ns", epoch_name(offset), $realtime);
        stream++;
        for (int k = 0; k < 4; k++) begin
          if (guard_armed[k])
            $display("lane %0d: beam_valid back %0d cycles after the invalid header", k, (launch_ps - guard_ps[k]) / period_ps);
          guard_armed[k] = 1'b0;
        end
      end
      if (offset >= epochs) begin
        fail($sformatf("epoch %s is past the end of the run", epoch_name(offset)));
        return;
      end
      if (case_mem[RECORD_BASE + offset][FLAG_FORBIDDEN_BIT]) begin
        fail($sformatf("beam_valid is high in epoch %s, before any release can have made it valid", epoch_name(offset)));
        return;
      end
      in_epoch = 1'b1;
      epoch_offset = offset;
      epoch_count = 0;
      hash[0] = FNV_OFFSET;
      hash[1] = FNV_OFFSET;
      window_bad = 1'b0;
      marker_ps[offset] = launch_ps;
      if ($test$plusargs("verbose"))
        $display("marker %s at phase %0d ps", epoch_name(offset), relative_ps % EPOCH_PS);
      marker_valid_total[offset] = valid_total - 1;
    end else begin
      if (!in_epoch) begin
        fail("beam_valid rose without beam_epoch");
        return;
      end
      if (epoch_count >= 1024) begin
        fail($sformatf("more than 1,024 outputs in epoch %s", epoch_name(epoch_offset)));
        return;
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (guard_armed[k] && guard_stream[k] == stream && longint'(epoch_offset) * 1024 + longint'(epoch_count) >= guard_index[k]) begin
        fail($sformatf("output %0d of epoch %s is valid after the invalid header on lane %0d", epoch_count, epoch_name(epoch_offset), k));
        return;
      end
    end

    // An output follows its samples by well under half an epoch, so a late one has slipped.
    relative_ps = launch_ps - t0_ps - (longint'(epoch_offset) * 1024 + longint'(epoch_count)) * 1250;
    if (relative_ps < 0 || relative_ps > EPOCH_PS / 2) begin
      fail($sformatf("output %0d of epoch %s comes %0d ps after its samples", epoch_count, epoch_name(epoch_offset), relative_ps));
      return;
    end

    record = case_mem[RECORD_BASE + epoch_offset];
    words[0] = beam_data[31:0];
    words[1] = beam_data[63:32];
    if (epoch_offset == dump_offset)
      $display("%4d %h %h", epoch_count, words[0], words[1]);
    for (int b = 0; b < 2; b++) begin
      hash[b] = fnv(hash[b], words[b]);
      start = int'(record[16 + 32 * b +: 10]);
      if (epoch_count >= start && epoch_count < start + WINDOW && !window_bad
          && words[b] != case_mem[WINDOW_BASE + WINDOW * epoch_offset + epoch_count - start][32 * b +: 32]) begin
        window_bad = 1'b1;
        window_text = $sformatf("first difference: epoch %s sample %0d beam %0d: X %0d Y %0d, model X %0d Y %0d",
                                epoch_name(epoch_offset), epoch_count, b,
                                $signed(words[b][15:0]), $signed(words[b][31:16]),
                                $signed(case_mem[WINDOW_BASE + WINDOW * epoch_offset + epoch_count - start][32 * b +: 16]),
                                $signed(case_mem[WINDOW_BASE + WINDOW * epoch_offset + epoch_count - start][32 * b + 16 +: 16]));
      end
    end

    // Release latency on the first sample of each block, from the latest lane's input edge.
    if (record[FLAG_LATENCY_BIT] && epoch_count % 2 == 0) begin
      block = longint'(epoch_offset) * 512 + longint'(epoch_count) / 2;
      input_ps = 0;
      for (int k = 0; k < 4; k++) begin
        if (block_tag[k][block[9:0]] != block) begin
          fail($sformatf("no input edge for block %0d of lane %0d", block, k));
          return;
        end
        if (block_edge_ps[k][block[9:0]] > input_ps)
          input_ps = block_edge_ps[k][block[9:0]];
      end
      latency = int'((launch_ps - input_ps + period_ps - 1) / period_ps) - MIN_RELEASE_CYCLES;
      latency_max = latency > latency_max ? latency : latency_max;
      latency_min = latency < latency_min ? latency : latency_min;
      latency_sum += longint'(latency);
      latency_samples++;
    end

    epoch_count++;
    if (epoch_count % CHUNK == 0)
      finish_chunk();
  endtask

  always @(negedge core_clk) begin
    if (judging && !failed)
      check_output();
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #(real'(end_ps + WATCHDOG_PS) / 1000.0);
    fail("watchdog");
  end

  // MAIN
  initial begin
    int first;
    int last;
    int missing;
    longint cycles;
    longint delivered;
    int late_lane;
    int late_blocks;

    failed = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    judging = 1'b0;
    in_epoch = 1'b0;
    epoch_offset = 0;
    epoch_count = 0;
    valid_total = 0;
    last_valid_ps = -1000000000;
    stream = 0;
    compared_epochs = 0;
    chunks_compared = 0;
    latency_max = -1000;
    latency_min = 1000;
    latency_sum = 0;
    latency_samples = 0;
    window_bad = 1'b0;
    for (int i = 0; i < MAX_EPOCHS; i++) begin
      compared[i] = 1'b0;
      marker_ps[i] = -1;
      marker_valid_total[i] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 1024; i++) begin
        block_edge_ps[k][i] = 0;
        block_tag[k][i] = -1;
      end
      model_known[k] = 1'b1;
      model_locked[k] = 1'b0;
      good_run[k] = 0;
      bad_run[k] = 0;
      window_blocks[k] = 0;
      window_errors[k] = 0;
      quiet_from_ps[k] = -1;
      quiet_until_ps[k] = -1;
    end

    if (!$value$plusargs("dump=%d", dump_offset))
      dump_offset = -1;
    load_case();
    self_test();

    // Extra skew on one lane, for runs that must fail
    if ($value$plusargs("late_lane=%d", late_lane) && $value$plusargs("late_blocks=%d", late_blocks))
      skew[late_lane] += late_blocks;

    $display("run %s: epochs %0d from %0d, %0d packets, lanes at %0d %0d %0d %0d ppm, skew %0d %0d %0d %0d blocks",
             test_name, epochs, first_epoch, packets, ppm[0], ppm[1], ppm[2], ppm[3], skew[0], skew[1], skew[2], skew[3]);
    loaded = 1'b1;

    #(real'(release_ps) / 1000.0);
    rst_n = 1'b1;
    judging = 1'b1;
    #(real'(end_ps - release_ps) / 1000.0);

    // REQUIRED EPOCHS
    missing = 0;
    first = -1;
    last = -1;
    for (int i = 0; i < epochs; i++) begin
      if (case_mem[RECORD_BASE + i][FLAG_REQUIRED_BIT] && !compared[i]) begin
        if (missing < 8)
          $display("epoch %s was never compared", epoch_name(i));
        missing++;
      end
      if (case_mem[RECORD_BASE + i][FLAG_INCOMPLETE_BIT] && compared[i] && !failed)
        fail($sformatf("epoch %s is complete although a realignment was due in it", epoch_name(i)));
      if (case_mem[RECORD_BASE + i][FLAG_THROUGHPUT_BIT]) begin
        if (first < 0)
          first = i;
        last = i;
      end
    end
    for (int k = 0; k < 4; k++)
      $display("lane %0d: %0d rx cycles, %0d data blocks, %0d configuration blocks, %0d cycles with rx_valid low",
               k, slots_sent[k], data_sent[k], config_sent[k], gaps_sent[k]);
    $display("%0d epochs compared whole, %0d outputs compared in all", compared_epochs, chunks_compared * CHUNK);
    if (missing != 0)
      fail($sformatf("%0d required epochs were not compared", missing));

    // FIGURES
    if (first >= 0 && !failed) begin
      if (marker_ps[first] < 0 || marker_ps[last] < 0 || last == first)
        fail("no throughput window");
      cycles = (marker_ps[last] - marker_ps[first]) / period_ps;
      $display("throughput window: epochs %s to %s, %0d cycles, %0d outputs",
               epoch_name(first), epoch_name(last), cycles, marker_valid_total[last] - marker_valid_total[first]);
      delivered = 16 * (marker_valid_total[last] - marker_valid_total[first]);
      $display("FIGURE input_samples_per_kcycle %0d", delivered * 1000 / cycles);
    end
    if (latency_samples != 0 && !failed) begin
      $display("release latency: min %0d, mean %0.2f, max %0d cycles over %0d blocks",
               latency_min, real'(latency_sum) / real'(latency_samples), latency_max, latency_samples);
      $display("FIGURE release_latency_cycles %0d", latency_max);
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
