// Sixteen-sample delay line of one input, clock-gated on the sample strobe.
module bf_delay_line
  import bf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 shift,
  input  logic [SAMPLE_BITS-1:0]               din,
  output logic [DELAY_TAPS*SAMPLE_BITS-1:0]    taps
);

  logic line_clk;

  bf_clock_gate u_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    taps <= {taps[(DELAY_TAPS-1)*SAMPLE_BITS-1:0], din};
  end

endmodule
