// Crossbar of one beam: each of the 16 slots takes one element stream or zero.
module bf_crossbar
  import bf_pkg::*;
(
  input  logic                            clk,
  input  logic [ELEMENTS*STREAM_BITS-1:0] streams,
  input  logic [ELEMENTS*5-1:0]           map,
  output logic [ELEMENTS*STREAM_BITS-1:0] slots
);

  for (genvar s = 0; s < ELEMENTS; s++) begin : g_slot
    logic [ELEMENTS-1:0]    pick;
    logic [STREAM_BITS-1:0] selected;

    // One-hot source, empty when the slot is disabled.
    assign pick = map[5*s+4] ? ELEMENTS'(1) << map[5*s +: 4] : '0;

    always_comb begin
      selected = '0;
      for (int e = 0; e < ELEMENTS; e++) begin
        selected = selected | ({STREAM_BITS{pick[e]}} & streams[STREAM_BITS*e +: STREAM_BITS]);
      end
    end

    always_ff @(posedge clk) begin
      slots[STREAM_BITS*s +: STREAM_BITS] <= selected;
    end
  end

endmodule
