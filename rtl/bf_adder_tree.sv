// Sum of eight signed 10-bit slots, in two register stages.
module bf_adder_tree
  import bf_pkg::*;
(
  input  logic                     clk,
  input  logic [8*STREAM_BITS-1:0] slots,
  output logic [15:0]              sum
);

  localparam int TOTAL_BITS = STREAM_BITS + 3;

  logic [TOTAL_BITS-1:0]        row [8];
  logic [TOTAL_BITS-1:0]        level1 [4];
  logic [TOTAL_BITS-1:0]        level2 [2];
  logic [TOTAL_BITS-1:0]        partial_sum;
  logic [TOTAL_BITS-1:0]        partial_carry;
  logic signed [TOTAL_BITS-1:0] total;

  // Carry-save adder over whole rows: {carry, sum}, carry moved up one column.
  function automatic logic [2*TOTAL_BITS-1:0] csa(
    input logic [TOTAL_BITS-1:0] a,
    input logic [TOTAL_BITS-1:0] b,
    input logic [TOTAL_BITS-1:0] c
  );
    logic [TOTAL_BITS-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority << 1, a ^ b ^ c};
  endfunction

  // Four rows down to two, as two chained carry-save adders.
  function automatic logic [2*TOTAL_BITS-1:0] compress4(
    input logic [TOTAL_BITS-1:0] a,
    input logic [TOTAL_BITS-1:0] b,
    input logic [TOTAL_BITS-1:0] c,
    input logic [TOTAL_BITS-1:0] d
  );
    logic [2*TOTAL_BITS-1:0] first;
    first = csa(a, b, c);
    return csa(first[TOTAL_BITS-1:0], first[2*TOTAL_BITS-1:TOTAL_BITS], d);
  endfunction

  // SLOTS TO TWO ROWS
  // The sum is 13 bits wide, so every row is sign-extended to 13 bits and the
  // compressor tree works modulo 2^13.
  for (genvar s = 0; s < 8; s++) begin : g_row
    assign row[s] = TOTAL_BITS'($signed(slots[STREAM_BITS*s +: STREAM_BITS]));
  end

  assign {level1[1], level1[0]} = compress4(row[0], row[1], row[2], row[3]);
  assign {level1[3], level1[2]} = compress4(row[4], row[5], row[6], row[7]);
  assign {level2[1], level2[0]} = compress4(level1[0], level1[1], level1[2], level1[3]);

  always_ff @(posedge clk) begin
    partial_sum <= level2[0];
    partial_carry <= level2[1];
  end

  // CARRY CHAIN
  always_ff @(posedge clk) begin
    total <= partial_sum + partial_carry;
  end

  assign sum = 16'(total);

endmodule
