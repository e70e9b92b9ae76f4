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

  // CLOCK ROOT AND RESET
  logic clk;
  logic rst_sync_n;
  logic rst;

  bf_clock_mux u_core_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  bf_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // Reset is held off in test mode so that every chain shifts.
  assign rst = ~rst_sync_n & ~test_mode;

  // LANE PARTITIONS
  logic [3:0]                lane_locked;
  logic [19:0]               dsk_level;
  logic [3:0]                dsk_head_am;
  logic [3:0]                ctl_valid;
  logic [3:0]                ctl_marker;
  logic [4*56-1:0]           ctl_data;
  logic [3:0]                tap_valid;
  logic [4*TAP_BITS-1:0]     tap_sum;
  logic                      lane_pop;
  logic                      lane_flush;
  logic                      lane_swap;
  logic [3:0]                lane_reset;
  logic [3:0]                lane_wt_valid;
  logic [3:0]                lane_wt_sel;
  logic [WEIGHT_BITS-1:0]    lane_wt_data;

  bf_lane u_lane0 (
    .rx_clk      (rx_clk0),
    .rx_valid    (rx_valid0),
    .rx_header   (rx_header0),
    .rx_data     (rx_data0),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .lane_locked (lane_locked[0]),
    .dsk_level   (dsk_level[5*0 +: 5]),
    .dsk_head_am (dsk_head_am[0]),
    .dsk_pop     (lane_pop),
    .dsk_flush   (lane_flush),
    .lane_reset  (lane_reset[0]),
    .ctl_valid   (ctl_valid[0]),
    .ctl_marker  (ctl_marker[0]),
    .ctl_data    (ctl_data[56*0 +: 56]),
    .wt_valid    (lane_wt_valid[0]),
    .wt_sel      (lane_wt_sel),
    .wt_data     (lane_wt_data),
    .epoch_swap  (lane_swap),
    .tap_valid   (tap_valid[0]),
    .tap_sum     (tap_sum[TAP_BITS*0 +: TAP_BITS]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*0 +: 2]),
    .scan_out    (scan_out[2*0 +: 2])
  );

  bf_lane u_lane1 (
    .rx_clk      (rx_clk1),
    .rx_valid    (rx_valid1),
    .rx_header   (rx_header1),
    .rx_data     (rx_data1),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .lane_locked (lane_locked[1]),
    .dsk_level   (dsk_level[5*1 +: 5]),
    .dsk_head_am (dsk_head_am[1]),
    .dsk_pop     (lane_pop),
    .dsk_flush   (lane_flush),
    .lane_reset  (lane_reset[1]),
    .ctl_valid   (ctl_valid[1]),
    .ctl_marker  (ctl_marker[1]),
    .ctl_data    (ctl_data[56*1 +: 56]),
    .wt_valid    (lane_wt_valid[1]),
    .wt_sel      (lane_wt_sel),
    .wt_data     (lane_wt_data),
    .epoch_swap  (lane_swap),
    .tap_valid   (tap_valid[1]),
    .tap_sum     (tap_sum[TAP_BITS*1 +: TAP_BITS]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*1 +: 2]),
    .scan_out    (scan_out[2*1 +: 2])
  );

  bf_lane u_lane2 (
    .rx_clk      (rx_clk2),
    .rx_valid    (rx_valid2),
    .rx_header   (rx_header2),
    .rx_data     (rx_data2),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .lane_locked (lane_locked[2]),
    .dsk_level   (dsk_level[5*2 +: 5]),
    .dsk_head_am (dsk_head_am[2]),
    .dsk_pop     (lane_pop),
    .dsk_flush   (lane_flush),
    .lane_reset  (lane_reset[2]),
    .ctl_valid   (ctl_valid[2]),
    .ctl_marker  (ctl_marker[2]),
    .ctl_data    (ctl_data[56*2 +: 56]),
    .wt_valid    (lane_wt_valid[2]),
    .wt_sel      (lane_wt_sel),
    .wt_data     (lane_wt_data),
    .epoch_swap  (lane_swap),
    .tap_valid   (tap_valid[2]),
    .tap_sum     (tap_sum[TAP_BITS*2 +: TAP_BITS]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*2 +: 2]),
    .scan_out    (scan_out[2*2 +: 2])
  );

  bf_lane u_lane3 (
    .rx_clk      (rx_clk3),
    .rx_valid    (rx_valid3),
    .rx_header   (rx_header3),
    .rx_data     (rx_data3),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .lane_locked (lane_locked[3]),
    .dsk_level   (dsk_level[5*3 +: 5]),
    .dsk_head_am (dsk_head_am[3]),
    .dsk_pop     (lane_pop),
    .dsk_flush   (lane_flush),
    .lane_reset  (lane_reset[3]),
    .ctl_valid   (ctl_valid[3]),
    .ctl_marker  (ctl_marker[3]),
    .ctl_data    (ctl_data[56*3 +: 56]),
    .wt_valid    (lane_wt_valid[3]),
    .wt_sel      (lane_wt_sel),
    .wt_data     (lane_wt_data),
    .epoch_swap  (lane_swap),
    .tap_valid   (tap_valid[3]),
    .tap_sum     (tap_sum[TAP_BITS*3 +: TAP_BITS]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*3 +: 2]),
    .scan_out    (scan_out[2*3 +: 2])
  );

  assign scan_out[9:8] = 2'b00;

  // PARTITION OUTPUT REGISTERS
  logic [3:0]                locked_q;
  logic [19:0]               level_q;
  logic [3:0]                head_am_q;
  logic [3:0]                ctl_valid_q;
  logic [3:0]                ctl_marker_q;
  logic [4*56-1:0]           ctl_data_q;
  logic [3:0]                tap_valid_q;
  logic [4*TAP_BITS-1:0]     tap_sum_q;
  logic [127:0]              ctl_epoch_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked_q <= '0;
      head_am_q <= '0;
      ctl_valid_q <= '0;
      tap_valid_q <= '0;
    end else begin
      locked_q <= lane_locked;
      head_am_q <= dsk_head_am;
      ctl_valid_q <= ctl_valid;
      tap_valid_q <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_q <= dsk_level;
    ctl_marker_q <= ctl_marker;
    ctl_data_q <= ctl_data;
    tap_sum_q <= tap_sum;
  end

  for (genvar k = 0; k < 4; k++) begin : g_epoch
    assign ctl_epoch_q[32*k +: 32] = ctl_data_q[56*k +: 32];
  end

  // LANE ALIGNMENT
  logic                      align_pop;
  logic                      align_flush;
  logic                      align_swap;
  logic                      aligned;
  logic                      align_error;
  logic                      epoch_start;
  logic [31:0]               epoch_start_num;
  logic                      tap_first;
  logic [31:0]               tap_epoch;
  logic [3:0]                lane_reset_cmd;

  bf_align u_align (
    .clk             (clk),
    .rst             (rst),
    .lane_locked     (locked_q),
    .dsk_level       (level_q),
    .dsk_head_am     (head_am_q),
    .ctl_valid       (ctl_valid_q),
    .ctl_marker      (ctl_marker_q),
    .ctl_epoch       (ctl_epoch_q),
    .tap_valid       (tap_valid_q),
    .lane_reset_cmd  (lane_reset_cmd),
    .dsk_pop         (align_pop),
    .dsk_flush       (align_flush),
    .epoch_swap      (align_swap),
    .aligned         (aligned),
    .align_error     (align_error),
    .epoch_start     (epoch_start),
    .epoch_start_num (epoch_start_num),
    .tap_first       (tap_first),
    .tap_epoch       (tap_epoch)
  );

  assign lane_pop = align_pop;
  assign lane_flush = align_flush;
  assign lane_swap = align_swap;

  // CONFIGURATION PARSER
  logic                      cw_valid;
  logic [5:0]                cw_sel;
  logic [63:0]               cw_data;
  logic                      arm_valid;
  logic [31:0]               arm_epoch;
  logic                      apply_pending;
  logic [BEAMS*80-1:0]       shadow_map;
  logic [BEAMS*9-1:0]        shadow_delay;

  bf_config_parser u_parser (
    .clk            (clk),
    .rst            (rst),
    .ctl_valid      (ctl_valid_q[0]),
    .ctl_marker     (ctl_marker_q[0]),
    .ctl_data       (ctl_data_q[55:0]),
    .lane0_locked   (locked_q[0]),
    .apply_pending  (apply_pending),
    .cw_valid       (cw_valid),
    .cw_sel         (cw_sel),
    .cw_data        (cw_data),
    .arm_valid      (arm_valid),
    .arm_epoch      (arm_epoch),
    .shadow_map     (shadow_map),
    .shadow_delay   (shadow_delay),
    .lane_reset_cmd (lane_reset_cmd)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_reset <= '0;
    end else begin
      lane_reset <= lane_reset_cmd;
    end
  end

  // DELAY AND GAIN TRACKER
  logic [3:0]                wt_valid;
  logic [3:0]                wt_sel;
  logic [WEIGHT_BITS-1:0]    wt_data;
  logic                      apply;
  logic [31:0]               apply_epoch;
  logic                      step_ok;
  logic [31:0]               step_epoch;

  bf_tracker u_tracker (
    .clk             (clk),
    .rst             (rst),
    .aligned         (aligned),
    .epoch_start     (epoch_start),
    .epoch_start_num (epoch_start_num),
    .cw_valid        (cw_valid),
    .cw_sel          (cw_sel),
    .cw_data         (cw_data),
    .arm_valid       (arm_valid),
    .arm_epoch       (arm_epoch),
    .apply_pending   (apply_pending),
    .wt_valid        (wt_valid),
    .wt_sel          (wt_sel),
    .wt_data         (wt_data),
    .apply           (apply),
    .apply_epoch     (apply_epoch),
    .step_ok         (step_ok),
    .step_epoch      (step_epoch)
  );

  // Weight writes are registered once more next to the partitions' north edges.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_wt_valid <= '0;
    end else begin
      lane_wt_valid <= wt_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_wt_sel <= wt_sel;
    lane_wt_data <= wt_data;
  end

  // TRANSPORT TO CENTRE
  logic                      centre_valid;
  logic                      centre_first;
  logic [31:0]               centre_epoch;
  logic [4*TAP_BITS-1:0]     centre_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
      centre_first <= 1'b0;
    end else begin
      centre_valid <= tap_valid_q[0];
      centre_first <= tap_first;
    end
  end

  always_ff @(posedge clk) begin
    centre_epoch <= tap_epoch;
    centre_sum <= tap_sum_q;
  end

  // BEAMS
  logic [BEAMS-1:0]          beam_out_valid;
  logic [BEAMS-1:0]          beam_out_first;
  logic [BEAMS*32-1:0]       beam_out_sample;

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic [ELEMENTS*STREAM_BITS-1:0] streams;

    for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
      assign streams[STREAM_BITS*e +: STREAM_BITS] =
        centre_sum[TAP_BITS*(e/4) + 40*b + STREAM_BITS*(e%4) +: STREAM_BITS];
    end

    bf_beam u_beam (
      .clk         (clk),
      .rst         (rst),
      .tap_valid   (centre_valid),
      .tap_first   (centre_first),
      .streams     (streams),
      .next_map    (shadow_map[80*b +: 80]),
      .next_delay  (shadow_delay[9*b +: 9]),
      .apply       (apply),
      .apply_epoch (apply_epoch),
      .tap_epoch   (centre_epoch),
      .out_valid   (beam_out_valid[b]),
      .out_first   (beam_out_first[b]),
      .out_sample  (beam_out_sample[32*b +: 32])
    );
  end

  // OUTPUT
  logic aligned_q;
  logic release_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_q <= 1'b0;
    end else begin
      aligned_q <= aligned;
    end
  end

  assign release_pulse = aligned & ~aligned_q;

  bf_output u_output (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (beam_out_valid),
    .in_first      (beam_out_first),
    .in_sample     (beam_out_sample),
    .aligned       (aligned),
    .align_error   (align_error),
    .step_ok       (step_ok),
    .step_epoch    (step_epoch),
    .release_pulse (release_pulse),
    .beam_valid    (beam_valid),
    .beam_epoch    (beam_epoch),
    .beam_data     (beam_data)
  );

endmodule
