// Four-state check that reset alone sets the control outputs, with every other input unknown.
`timescale 1ns/1ps
module xprop_tb;

  localparam int RESET_ACTS = 4;          // core cycles from rst_n low to the reset of the output registers
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 600;

  // CLOCKS
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #0.5 core_clk = ~core_clk;
  always #5.0 scan_clk = ~scan_clk;
  // Lane clocks at 412.5 MHz, each a little apart
  always #1.2119 rx_clk[0] = ~rx_clk[0];
  always #1.2121 rx_clk[1] = ~rx_clk[1];
  always #1.2123 rx_clk[2] = ~rx_clk[2];
  always #1.2117 rx_clk[3] = ~rx_clk[3];

  // INPUTS
  logic        rst_n;
  logic [3:0]  rx_valid;
  logic [1:0]  rx_header [4];
  logic [63:0] rx_data [4];
  logic [9:0]  scan_in;

  logic        beam_valid;
  logic        beam_epoch;
  logic [63:0] beam_data;
  logic [9:0]  scan_out;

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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // LANE DRIVE
  // Unknown lanes have every bit at X. Idle lanes hold rx_valid low, with header and data unknown.
  logic idle = 1'b0;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rx_valid[lane] = idle ? 1'b0 : 1'bx;
      rx_header[lane] = 'x;
      rx_data[lane] = 'x;
    end
  end

  // RUN
  int unknown_cycles;
  int unknown_data_cycles;
  int first_unknown;

  task automatic run(input string name);
    unknown_cycles = 0;
    unknown_data_cycles = 0;
    first_unknown = -1;
    rst_n = 1'b0;
    repeat (RESET_ACTS) @(posedge core_clk);

    // The outputs are checked from the cycle in which reset has acted, through the rest of reset and after it.
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES - RESET_ACTS) begin
        rst_n = 1'b1;
      end
      if ((^{beam_valid, beam_epoch}) === 1'bx) begin
        unknown_cycles++;
        if (first_unknown < 0) begin
          first_unknown = cycle + RESET_ACTS;
          $display("XPROP FAIL %s lanes: beam_valid=%b beam_epoch=%b in cycle %0d after rst_n fell", name,
                   beam_valid, beam_epoch, first_unknown);
        end
      end
      if ((^beam_data) === 1'bx) begin
        unknown_data_cycles++;
      end
    end
    $display("XPROP %s lanes: beam_valid or beam_epoch unknown in %0d of %0d cycles, beam_data unknown in %0d",
             name, unknown_cycles, CHECK_CYCLES, unknown_data_cycles);
  endtask

  int failed = 0;

  initial begin
    scan_in = 'x;
    run("unknown");
    failed += unknown_cycles != 0;
    idle = 1'b1;
    run("idle");
    failed += unknown_cycles != 0;
    if (failed != 0) begin
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule
