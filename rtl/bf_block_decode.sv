// Block decode: keeps data blocks, alignment markers and configuration blocks, and drops the rest.
module bf_block_decode
  import bf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_control,
  input  logic        in_error,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [63:0] out_payload
);

  logic is_am;
  logic is_config;

  assign is_am = in_data[7:0] == TYPE_AM;
  assign is_config = in_data[7:0] == TYPE_CONFIG;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & (~in_control | is_am | is_config);
    end
  end

  // The control payload stays in place (type byte in bits 7 to 0) and is shifted at the read side.
  always_ff @(posedge clk) begin
    if (in_error) begin
      out_kind <= KIND_ERROR;
    end else if (!in_control) begin
      out_kind <= KIND_DATA;
    end else if (is_am) begin
      out_kind <= KIND_AM;
    end else begin
      out_kind <= KIND_CONFIG;
    end
    out_payload <= in_data;
  end

endmodule
