`timescale 1ns/1ps

// Bound into every bf_lane by scripts/bench.mk and never by the sign-off bench, which must stay at
// the design's ports. It reads the lane's own nets and the bench's run settings by name.
module lane_monitor (
  input logic        core_clk,
  input logic        rx_clk,
  input logic        core_rst,
  input logic        rx_rst,
  input logic        rx_locked,
  input logic        eb_overflow,
  input logic [3:0]  eb_wr_bin,
  input logic [3:0]  eb_rd_bin,
  input logic [4:0]  fifo_level,
  input logic        flush,
  input logic        blk_valid,
  input logic        blk_am,
  input logic [63:0] blk_payload,
  input logic        smp_valid,
  input logic [31:0] smp_data
);

  int          lane;
  bit          aligned;        // an AM has been popped since the last flush or reset
  logic [31:0] index;          // sample index expected next at unpack
  longint      judged_cycles;
  longint      aligned_cycles;
  longint      samples;
  int          am_pops;
  int          slips;
  int          wrong;
  int          overflows;
  int          eb_min;
  int          eb_max;
  int          dsk_min;
  int          dsk_max;
  int          eb_fill;
  string       path;

  // SAMPLE SOURCE
  // The same hash as the bench's sample_value().
  function automatic logic [31:0] mix32(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h85EBCA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2AE35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] lane_samples(input int k, input logic [31:0] n);
    logic [31:0] value;
    logic [31:0] word;
    for (int i = 0; i < 4; i++) begin
      value = mix32((n * 32'h9E3779B1) ^ (32'(4 * k + i) * 32'h85EBCA77) ^ pinedale_bf_tb.seed);
      word[8 * i +: 8] = value[31:29] == 3'd0 ? 8'h80 : value[31:29] == 3'd1 ? 8'h7F : value[7:0];
    end
    return word;
  endfunction

  initial begin
    int fault_lane;
    int fault_ns;

    path = $sformatf("%m");
    lane = -1;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane" && path.getc(i + 6) inside {["0":"3"]})
        lane = path.getc(i + 6) - "0";
    end
    aligned = 1'b0;
    index = '0;
    judged_cycles = 0;
    aligned_cycles = 0;
    samples = 0;
    am_pops = 0;
    slips = 0;
    wrong = 0;
    overflows = 0;
    eb_min = 1000;
    eb_max = -1;
    dsk_min = 1000;
    dsk_max = -1;

    // One bad sync header on this lane, for a run that must fail. The lane drops the block and
    // runs two samples behind the others until the next AM pop (specification, "Block lock").
    if ($value$plusargs("fault_lane=%d", fault_lane) && $value$plusargs("fault_ns=%d", fault_ns) && fault_lane == lane) begin
      #(real'(fault_ns));
      pinedale_bf_tb.corrupt_left[lane] = 1;
    end
  end

  // LOST BLOCKS
  // A block refused by a full elastic buffer is lost to this lane alone.
  always @(posedge rx_clk) begin
    if (!rx_rst && rx_locked && eb_overflow && pinedale_bf_tb.judging) begin
      overflows++;
      slips++;
      $display("SLIP lane %0d: elastic buffer overflow at %0.3f ns", lane, $realtime);
    end
  end

  // SAMPLE SEQUENCE
  // Every lane is popped together, so a lane's sample index that runs ahead of or behind the
  // count started by its last AM has slipped against the others.
  always @(posedge core_clk) begin
    eb_fill = int'(4'(eb_wr_bin - eb_rd_bin));
    if (pinedale_bf_tb.judging)
      judged_cycles++;
    if (core_rst || flush) begin
      aligned = 1'b0;
    end else begin
      if (blk_valid && blk_am) begin
        if (aligned && index != {blk_payload[29:8], 10'd0}) begin
          slips++;
          $display("SLIP lane %0d: AM of epoch %0d popped after sample %0d of epoch %0d", lane, blk_payload[39:8], index[9:0], index >> 10);
        end
        index = {blk_payload[29:8], 10'd0};
        aligned = 1'b1;
        am_pops++;
      end
      if (smp_valid && aligned) begin
        samples++;
        if (smp_data != lane_samples(lane, index)) begin
          if (smp_data == lane_samples(lane, index + 32'd2) || smp_data == lane_samples(lane, index - 32'd2)) begin
            slips++;
            $display("SLIP lane %0d: sample %0d of epoch %0d out of sequence at %0.3f ns", lane, index[9:0], index >> 10, $realtime);
            index = smp_data == lane_samples(lane, index + 32'd2) ? index + 32'd2 : index - 32'd2;
          end else if (wrong++ < 4) begin
            $display("lane %0d: sample %0d of epoch %0d is %h, sent %h", lane, index[9:0], index >> 10, smp_data, lane_samples(lane, index));
          end
        end
        index++;
      end
      if (aligned) begin
        aligned_cycles++;
        eb_min = eb_fill < eb_min ? eb_fill : eb_min;
        eb_max = eb_fill > eb_max ? eb_fill : eb_max;
        dsk_min = int'(fifo_level) < dsk_min ? int'(fifo_level) : dsk_min;
        dsk_max = int'(fifo_level) > dsk_max ? int'(fifo_level) : dsk_max;
      end
    end
  end

  // REPORT
  // Figures of a lane that never aligned are printed as -1.
  final begin
    $display("LANE %0d ppm %0d skew %0d cycles %0d aligned_cycles %0d am_pops %0d samples %0d slips %0d overflows %0d wrong %0d eb_min %0d eb_max %0d dsk_min %0d dsk_max %0d",
             lane, pinedale_bf_tb.ppm[lane], pinedale_bf_tb.skew[lane], judged_cycles, aligned_cycles, am_pops, samples, slips, overflows, wrong,
             eb_max < 0 ? -1 : eb_min, eb_max, dsk_max < 0 ? -1 : dsk_min, dsk_max);
  end

endmodule

bind bf_lane lane_monitor u_lane_monitor (
  .core_clk    (core_root),
  .rx_clk      (rx_root),
  .core_rst    (core_rst),
  .rx_rst      (rx_rst),
  .rx_locked   (rx_locked),
  .eb_overflow (eb_overflow),
  .eb_wr_bin   (u_eb.wr_bin),
  .eb_rd_bin   (u_eb.rd_bin),
  .fifo_level  (fifo_level),
  .flush       (dsk_flush_in),
  .blk_valid   (blk_valid),
  .blk_am      (blk_am),
  .blk_payload (blk_payload),
  .smp_valid   (smp_valid),
  .smp_data    (smp_data)
);
