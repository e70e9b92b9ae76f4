// Fractional-delay filter of one input and beam: two adjacent taps times w0 and w1.
module bf_fd_mac
  import bf_pkg::*;
(
  input  logic                              clk,
  input  logic [DELAY_TAPS*SAMPLE_BITS-1:0] taps,
  input  logic [WEIGHT_BITS-1:0]            weight,
  output logic [STREAM_BITS-1:0]            y
);

  localparam int SUM_BITS = 2 * SAMPLE_BITS;
  localparam int ROWS = 2 * SAMPLE_BITS;

  logic [3:0]                 k;
  logic [2*SAMPLE_BITS-1:0]   pair [DELAY_TAPS];
  logic [SAMPLE_BITS-1:0]     tap [2];
  logic [SAMPLE_BITS-1:0]     w [2];
  logic [SUM_BITS-1:0]        row [ROWS];
  logic [SUM_BITS-1:0]        level1 [8];
  logic [SUM_BITS-1:0]        level2 [4];
  logic [SUM_BITS-1:0]        level3 [2];
  logic [SUM_BITS-1:0]        partial_sum;
  logic [SUM_BITS-1:0]        partial_carry;

  // Carry-save adder over whole rows: {carry, sum}, carry moved up one column.
  function automatic logic [2*SUM_BITS-1:0] csa(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    logic [SUM_BITS-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority << 1, a ^ b ^ c};
  endfunction

  // Four rows down to two, as two chained carry-save adders.
  function automatic logic [2*SUM_BITS-1:0] compress4(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c,
    input logic [SUM_BITS-1:0] d
  );
    logic [2*SUM_BITS-1:0] first;
    first = csa(a, b, c);
    return csa(first[SUM_BITS-1:0], first[2*SUM_BITS-1:SUM_BITS], d);
  endfunction

  assign k = weight[WEIGHT_BITS-1 -: 4];

  // TAP PAIRS
  // k never exceeds 14, so the last entry is free and left undefined for synthesis.
  for (genvar j = 0; j < DELAY_TAPS - 1; j++) begin : g_pair
    assign pair[j] = taps[SAMPLE_BITS*j +: 2*SAMPLE_BITS];
  end
  assign pair[DELAY_TAPS-1] = 'x;

  // TAP SELECT
  always_ff @(posedge clk) begin
    {tap[1], tap[0]} <= pair[k];
    w[0] <= weight[15:8];
    w[1] <= weight[7:0];
  end

  // PARTIAL PRODUCTS
  // Signed tap times unsigned weight, Baugh-Wooley style: the sign bit of each row
  // is inverted and each product owes 2^15 + 2^7. Row 0 takes the 2^7 by moving its
  // inverted sign bit up one column, and the two 2^15 cancel modulo 2^16.
  for (genvar p = 0; p < 2; p++) begin : g_product
    for (genvar j = 0; j < SAMPLE_BITS; j++) begin : g_row
      logic       sign;
      logic [6:0] magnitude;

      assign sign = tap[p][7] & w[p][j];
      assign magnitude = tap[p][6:0] & {7{w[p][j]}};

      if (j == 0) begin : g_first
        assign row[SAMPLE_BITS*p] = SUM_BITS'({~sign, sign, magnitude});
      end else begin : g_other
        assign row[SAMPLE_BITS*p+j] = SUM_BITS'({~sign, magnitude}) << j;
      end
    end
  end

  // COMPRESSOR TREE
  for (genvar g = 0; g < 4; g++) begin : g_level1
    assign {level1[2*g+1], level1[2*g]} = compress4(row[4*g], row[4*g+1], row[4*g+2], row[4*g+3]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level2
    assign {level2[2*g+1], level2[2*g]} = compress4(level1[4*g], level1[4*g+1], level1[4*g+2], level1[4*g+3]);
  end

  assign {level3[1], level3[0]} = compress4(level2[0], level2[1], level2[2], level2[3]);

  // Both products leave in carry-save form, so the carry chain moves to the next stage.
  always_ff @(posedge clk) begin
    partial_sum <= level3[0];
    partial_carry <= level3[1];
  end

  // SUM AND ROUND
  // w0 + w1 never exceeds 255, so the rounded sum fits 16 bits without a guard bit.
  always_ff @(posedge clk) begin
    y <= STREAM_BITS'((partial_sum + partial_carry + SUM_BITS'(32)) >> 6);
  end

endmodule
