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

  // CLOCK ROOTS
  logic rx_root;
  logic core_root;

  bf_clock_mux u_rx_clock_mux (
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_root)
  );

  bf_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_root)
  );

  assign scan_out = '0;

  // RESETS
  // Resets are held off in test mode so that the chains can shift.
  logic       core_rst_n_sync;
  logic       rx_rst_n_sync;
  logic       rx_lane_reset;
  logic       core_por;
  logic       core_rst;      // power-on or lane reset, core half
  logic       rx_rst;        // power-on or lane reset, rx half
  logic       lane_reset_in;
  logic       lane_reset_hold;
  logic [3:0] lane_reset_count;

  bf_sync u_core_rst_sync (
    .clk (core_root),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  bf_sync u_rx_rst_sync (
    .clk (rx_root),
    .d   (rst_n),
    .q   (rx_rst_n_sync)
  );

  bf_sync u_rx_lane_reset_sync (
    .clk (rx_root),
    .d   (lane_reset_hold),
    .q   (rx_lane_reset)
  );

  assign core_por = ~core_rst_n_sync & ~test_mode;
  assign core_rst = (~core_rst_n_sync | lane_reset_hold) & ~test_mode;
  assign rx_rst = (~rx_rst_n_sync | rx_lane_reset) & ~test_mode;

  // LANE RESET STRETCH
  // Held for 16 core cycles, over six rx cycles, so the rx synchronizer always sees it.
  always_ff @(posedge core_root) begin
    lane_reset_in <= lane_reset;
  end

  always_ff @(posedge core_root) begin
    if (core_por) begin
      lane_reset_hold <= 1'b0;
      lane_reset_count <= '0;
    end else if (lane_reset_in) begin
      lane_reset_hold <= 1'b1;
      lane_reset_count <= '0;
    end else if (lane_reset_hold) begin
      lane_reset_count <= lane_reset_count + 4'd1;
      if (lane_reset_count == 4'd15) begin
        lane_reset_hold <= 1'b0;
      end
    end
  end

  // RX INPUT REGISTER
  logic        rx_valid_in;
  logic [1:0]  rx_header_in;
  logic [63:0] rx_data_in;

  always_ff @(posedge rx_root) begin
    if (rx_rst) begin
      rx_valid_in <= 1'b0;
    end else begin
      rx_valid_in <= rx_valid;
    end
  end

  always_ff @(posedge rx_root) begin
    rx_header_in <= rx_header;
    rx_data_in <= rx_data;
  end

  // BLOCK LOCK AND DESCRAMBLER
  logic        rx_locked;
  logic        lock_valid;
  logic        lock_control;
  logic        lock_error;
  logic [63:0] descrambled;
  logic        eb_overflow;

  bf_block_lock u_lock (
    .clk         (rx_root),
    .rst         (rx_rst),
    .in_valid    (rx_valid_in),
    .in_header   (rx_header_in),
    .overflow    (eb_overflow),
    .locked      (rx_locked),
    .out_valid   (lock_valid),
    .out_control (lock_control),
    .out_error   (lock_error)
  );

  bf_descrambler u_descrambler (
    .clk      (rx_root),
    .in_valid (rx_valid_in),
    .in_data  (rx_data_in),
    .out_data (descrambled)
  );

  // DECODE
  logic        decode_valid;
  logic [1:0]  decode_kind;
  logic [63:0] decode_payload;

  bf_block_decode u_decode (
    .clk         (rx_root),
    .rst         (rx_rst),
    .in_valid    (lock_valid),
    .in_control  (lock_control),
    .in_error    (lock_error),
    .in_data     (descrambled),
    .out_valid   (decode_valid),
    .out_kind    (decode_kind),
    .out_payload (decode_payload)
  );

  // ELASTIC BUFFER
  logic        dsk_room;
  logic        eb_valid;
  logic [1:0]  eb_kind;
  logic [63:0] eb_payload;

  bf_elastic_buffer u_eb (
    .wr_clk     (rx_root),
    .wr_rst     (rx_rst),
    .wr_valid   (decode_valid),
    .wr_kind    (decode_kind),
    .wr_payload (decode_payload),
    .overflow   (eb_overflow),
    .rd_clk     (core_root),
    .rd_rst     (core_rst),
    .rd_room    (dsk_room),
    .rd_valid   (eb_valid),
    .rd_kind    (eb_kind),
    .rd_payload (eb_payload),
    .scan_en    (scan_en)
  );

  // CORE INPUT REGISTERS
  logic                   dsk_pop_in;
  logic                   dsk_flush_in;
  logic                   epoch_swap_in;
  logic                   wt_valid_in;
  logic [3:0]             wt_sel_in;
  logic [WEIGHT_BITS-1:0] wt_data_in;

  always_ff @(posedge core_root) begin
    dsk_pop_in <= dsk_pop;
    dsk_flush_in <= dsk_flush;
    epoch_swap_in <= epoch_swap;
    wt_valid_in <= wt_valid;
    wt_sel_in <= wt_sel;
    wt_data_in <= wt_data;
  end

  // DESKEW FIFO
  logic [4:0]  fifo_level;
  logic        fifo_head_am;
  logic        blk_valid;
  logic        blk_am;
  logic        blk_swap;
  logic [63:0] blk_payload;

  bf_deskew_fifo u_dsk (
    .clk         (core_root),
    .rst         (core_rst),
    .in_valid    (eb_valid & ((eb_kind == KIND_DATA) | (eb_kind == KIND_AM))),
    .in_am       (eb_kind == KIND_AM),
    .in_payload  (eb_payload),
    .room        (dsk_room),
    .flush       (dsk_flush_in),
    .pop         (dsk_pop_in),
    .swap        (epoch_swap_in),
    .level       (fifo_level),
    .head_am     (fifo_head_am),
    .blk_valid   (blk_valid),
    .blk_am      (blk_am),
    .blk_swap    (blk_swap),
    .blk_payload (blk_payload),
    .scan_en     (scan_en)
  );

  // STATUS AND CONTROL OUTPUT REGISTERS
  // An error block read from the elastic buffer drops lane_locked for one cycle, which the
  // top takes as an alignment error before any later block of the lane can be popped.
  logic locked_sync;
  logic eb_error;

  assign eb_error = eb_valid & (eb_kind == KIND_ERROR);

  bf_sync u_locked_sync (
    .clk (core_root),
    .d   (rx_locked),
    .q   (locked_sync)
  );

  always_ff @(posedge core_root) begin
    if (core_rst) begin
      lane_locked <= 1'b0;
      dsk_level <= '0;
      dsk_head_am <= 1'b0;
      ctl_valid <= 1'b0;
    end else begin
      lane_locked <= locked_sync & ~eb_error;
      dsk_level <= fifo_level;
      dsk_head_am <= fifo_head_am;
      ctl_valid <= eb_valid & ((eb_kind == KIND_AM) | (eb_kind == KIND_CONFIG));
    end
  end

  always_ff @(posedge core_root) begin
    ctl_marker <= eb_kind == KIND_AM;
    ctl_data <= eb_payload[63:8];
  end

  // UNPACK
  logic        smp_valid;
  logic        smp_swap;
  logic [31:0] smp_data;

  bf_unpack u_unpack (
    .clk         (core_root),
    .rst         (core_rst),
    .blk_valid   (blk_valid),
    .blk_am      (blk_am),
    .blk_swap    (blk_swap),
    .blk_payload (blk_payload),
    .smp_valid   (smp_valid),
    .smp_swap    (smp_swap),
    .smp_data    (smp_data)
  );

  // DELAY LINES
  logic [127:0] taps [INPUTS_PER_LANE];

  bf_delay_line u_delay0 (
    .clk     (core_root),
    .scan_en (scan_en),
    .shift   (smp_valid),
    .din     (smp_data[7:0]),
    .taps    (taps[0])
  );

  bf_delay_line u_delay1 (
    .clk     (core_root),
    .scan_en (scan_en),
    .shift   (smp_valid),
    .din     (smp_data[15:8]),
    .taps    (taps[1])
  );

  bf_delay_line u_delay2 (
    .clk     (core_root),
    .scan_en (scan_en),
    .shift   (smp_valid),
    .din     (smp_data[23:16]),
    .taps    (taps[2])
  );

  bf_delay_line u_delay3 (
    .clk     (core_root),
    .scan_en (scan_en),
    .shift   (smp_valid),
    .din     (smp_data[31:24]),
    .taps    (taps[3])
  );

  // SAMPLE VALID AND SWAP
  // The valid follows the sample to tap select, through the three product stages, and into
  // the tap_sum register.
  logic       select_valid;
  logic       select_swap;
  logic [2:0] product_valid;

  always_ff @(posedge core_root) begin
    if (core_rst) begin
      select_valid <= 1'b0;
      select_swap <= 1'b0;
      product_valid <= '0;
      tap_valid <= 1'b0;
    end else begin
      select_valid <= smp_valid;
      select_swap <= smp_swap;
      product_valid <= {product_valid[1:0], select_valid};
      tap_valid <= product_valid[2];
    end
  end

  // WEIGHTS
  logic [BEAMS*INPUTS_PER_LANE*WEIGHT_BITS-1:0] weights;

  bf_weight_regs u_weights (
    .clk      (core_root),
    .rst      (core_rst),
    .wt_valid (wt_valid_in),
    .wt_sel   (wt_sel_in),
    .wt_data  (wt_data_in),
    .swap     (select_swap),
    .weights  (weights)
  );

  // FRACTIONAL-DELAY PRODUCTS
  logic [TAP_BITS-1:0] products;

  bf_fd_mac u_mac_b0_i0 (
    .clk    (core_root),
    .taps   (taps[0]),
    .weight (weights[0*WEIGHT_BITS +: WEIGHT_BITS]),
    .y      (products[0*STREAM_BITS +: STREAM_BITS])
  );

  bf_fd_mac u_mac_b0_i1 (
    .clk    (core_root),
    .taps   (taps[1]),
    .weight (weights[1*WEIGHT_BITS +: WEIGHT_BITS]),
    .y      (products[1*STREAM_BITS +: STREAM_BITS])
  );

  bf_fd_mac u_mac_b0_i2 (
    .clk    (core_root),
    .taps   (taps[2]),
    .weight (weights[2*WEIGHT_BITS +: WEIGHT_BITS]),
    .y      (products[2*STREAM_BITS +: STREAM_BITS])
  );

  bf_fd_mac u_mac_b0_i3 (
    .clk    (core_root),
    .taps   (taps[3]),
    .weight (weights[3*WEIGHT_BITS +: WEIGHT_BITS]),
    .y      (products[3*STREAM_BITS +: STREAM_BITS])
  );

  if (BEAMS > 1) begin : g_beam1
    bf_fd_mac u_mac_b1_i0 (
      .clk    (core_root),
      .taps   (taps[0]),
      .weight (weights[4*WEIGHT_BITS +: WEIGHT_BITS]),
      .y      (products[4*STREAM_BITS +: STREAM_BITS])
    );

    bf_fd_mac u_mac_b1_i1 (
      .clk    (core_root),
      .taps   (taps[1]),
      .weight (weights[5*WEIGHT_BITS +: WEIGHT_BITS]),
      .y      (products[5*STREAM_BITS +: STREAM_BITS])
    );

    bf_fd_mac u_mac_b1_i2 (
      .clk    (core_root),
      .taps   (taps[2]),
      .weight (weights[6*WEIGHT_BITS +: WEIGHT_BITS]),
      .y      (products[6*STREAM_BITS +: STREAM_BITS])
    );

    bf_fd_mac u_mac_b1_i3 (
      .clk    (core_root),
      .taps   (taps[3]),
      .weight (weights[7*WEIGHT_BITS +: WEIGHT_BITS]),
      .y      (products[7*STREAM_BITS +: STREAM_BITS])
    );
  end

  // SAMPLE OUTPUT REGISTER
  always_ff @(posedge core_root) begin
    tap_sum <= products;
  end

endmodule
