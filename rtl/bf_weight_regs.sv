// Shadow and active fractional-delay weights of one lane, swapped on the epoch sample.
module bf_weight_regs
  import bf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     wt_valid,
  input  logic [3:0]                               wt_sel,
  input  logic [WEIGHT_BITS-1:0]                   wt_data,
  input  logic                                     swap,
  output logic [BEAMS*INPUTS_PER_LANE*WEIGHT_BITS-1:0] weights
);

  localparam int ENTRIES = BEAMS * INPUTS_PER_LANE;

  logic [WEIGHT_BITS-1:0] shadow [ENTRIES];
  logic [WEIGHT_BITS-1:0] active [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        shadow[e] <= '0;
        active[e] <= '0;
      end else begin
        if (wt_valid && wt_sel == 4'(e)) begin
          shadow[e] <= wt_data;
        end
        if (swap) begin
          active[e] <= shadow[e];
        end
      end
    end

    // The swap sample must already see the new set, so bypass the copy.
    assign weights[WEIGHT_BITS*e +: WEIGHT_BITS] = swap ? shadow[e] : active[e];
  end

endmodule
