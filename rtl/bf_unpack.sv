// Unpacks one popped data block into its two samples on consecutive cycles.
module bf_unpack
  import bf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 blk_valid,
  input  logic                                 blk_am,
  input  logic                                 blk_swap,
  input  logic [63:0]                          blk_payload,
  output logic                                 smp_valid,
  output logic                                 smp_swap,
  output logic [INPUTS_PER_LANE*SAMPLE_BITS-1:0] smp_data
);

  localparam int HALF = INPUTS_PER_LANE * SAMPLE_BITS;

  logic             data_block;
  logic             second_due;
  logic [HALF-1:0]  second_half;

  assign data_block = blk_valid & ~blk_am;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      smp_swap <= 1'b0;
      second_due <= 1'b0;
    end else begin
      smp_valid <= data_block | second_due;
      smp_swap <= data_block & blk_swap;
      second_due <= data_block;
    end
  end

  // SAMPLES
  // The upper half is captured every cycle, because a block is never followed by
  // another in the next cycle, so it still holds the block when second_due is set.
  always_ff @(posedge clk) begin
    second_half <= blk_payload[2*HALF-1:HALF];
    smp_data <= second_due ? second_half : blk_payload[HALF-1:0];
  end

endmodule
