// Self-synchronizing descrambler for x^58 + x^39 + 1 over the 64 payload bits of a block.
module bf_descrambler (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic [63:0] out_data
);

  logic [57:0]  history;           // last 58 line bits, most recent in bit 57
  logic [121:0] line;

  assign line = {in_data, history};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      history <= in_data[63:6];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      out_data[i] <= line[58 + i] ^ line[19 + i] ^ line[i];
    end
  end

endmodule
