// Block lock: finds and tracks 64b/66b sync headers and passes the blocks of a locked lane.
module bf_block_lock
  import bf_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       in_valid,
  input  logic [1:0] in_header,
  input  logic       overflow,     // elastic buffer refused a block
  output logic       locked,
  output logic       out_valid,
  output logic       out_control,
  output logic       out_error     // invalid header, passed on in place of the block
);

  logic       header_ok;
  logic [5:0] block_count;         // run of good headers, or position in the 64-block window
  logic [3:0] bad_count;

  assign header_ok = in_header[0] ^ in_header[1];

  // LOCK STATE
  // Windows of 64 blocks follow one another, as in the clause 49 lock machine, so 16 bad
  // headers must fall inside one window to unlock.
  always_ff @(posedge clk) begin
    if (rst | overflow) begin
      locked <= 1'b0;
      block_count <= '0;
      bad_count <= '0;
    end else if (in_valid) begin
      if (!locked) begin
        if (header_ok) begin
          block_count <= block_count + 6'd1;
          locked <= block_count == 6'd63;
        end else begin
          block_count <= '0;
        end
      end else if (!header_ok & (bad_count == 4'd15)) begin
        locked <= 1'b0;
        block_count <= '0;
        bad_count <= '0;
      end else begin
        block_count <= block_count + 6'd1;
        if (block_count == 6'd63) begin
          bad_count <= '0;
        end else if (!header_ok) begin
          bad_count <= bad_count + 4'd1;
        end
      end
    end
  end

  // BLOCK PASS
  // A block with an invalid header is passed on as an error rather than dropped, so that
  // the core half sees the lost slot in sequence with the blocks around it.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & locked;
    end
  end

  always_ff @(posedge clk) begin
    out_control <= in_header == HDR_CTRL;
    out_error <= ~header_ok;
  end

endmodule
