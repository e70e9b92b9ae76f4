// Sum of eight signed 10-bit slots, in two register stages.
module bf_adder_tree
  import bf_pkg::*;
(
  input  logic                     clk,
  input  logic [8*STREAM_BITS-1:0] slots,
  output logic [15:0]              sum
);

  localparam int PAIR_BITS = STREAM_BITS + 1;
  localparam int TOTAL_BITS = STREAM_BITS + 3;

  logic signed [PAIR_BITS-1:0]  pair [4];
  logic signed [TOTAL_BITS-1:0] total;
  logic [TOTAL_BITS-1:0]        row [4];
  logic [TOTAL_BITS-1:0]        first_sum;
  logic [TOTAL_BITS-1:0]        first_carry;
  logic [TOTAL_BITS-1:0]        second_sum;
  logic [TOTAL_BITS-1:0]        second_carry;

  // PAIRS
  for (genvar g = 0; g < 4; g++) begin : g_pair
    logic signed [STREAM_BITS-1:0] left;
    logic signed [STREAM_BITS-1:0] right;

    assign left = slots[STREAM_BITS*2*g +: STREAM_BITS];
    assign right = slots[STREAM_BITS*(2*g+1) +: STREAM_BITS];

    always_ff @(posedge clk) begin
      pair[g] <= PAIR_BITS'(left) + PAIR_BITS'(right);
    end
  end

  // TOTAL
  // The four pairs are reduced to two rows by carry-save adders ahead of a single
  // carry chain, because a plain four-operand sum synthesizes as a chain of adders.
  assign row[0] = TOTAL_BITS'(pair[0]);
  assign row[1] = TOTAL_BITS'(pair[1]);
  assign row[2] = TOTAL_BITS'(pair[2]);
  assign row[3] = TOTAL_BITS'(pair[3]);
  assign first_sum = row[0] ^ row[1] ^ row[2];
  assign first_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ row[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & row[3]) | (first_carry & row[3])) << 1;

  always_ff @(posedge clk) begin
    total <= second_sum + second_carry;
  end

  assign sum = 16'(total);

endmodule
