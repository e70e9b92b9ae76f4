// Deskew FIFO: holds a lane's blocks from its first alignment marker until the top pops them.
module bf_deskew_fifo
  import bf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // OFFERED BLOCK
  input  logic        in_valid,     // data block or AM leaving the elastic buffer
  input  logic        in_am,
  input  logic [63:0] in_payload,
  output logic        room,         // one more block fits, counting the one offered now

  // CONTROL
  input  logic        flush,
  input  logic        pop,
  input  logic        swap,

  // STATUS
  output logic [4:0]  level,
  output logic        head_am,

  // POPPED BLOCK
  output logic        blk_valid,
  output logic        blk_am,
  output logic        blk_swap,
  output logic [63:0] blk_payload,

  // TEST
  input  logic        scan_en
);

  localparam int DEPTH = 16;

  logic [3:0]  wr_ptr;
  logic [3:0]  rd_ptr;
  logic        hunting;
  logic        full;
  logic        write;
  logic        read;
  logic        entry_am [DEPTH];
  logic [63:0] entry_payload [DEPTH];

  // WRITE AND READ
  // Data blocks ahead of the first AM after a flush are dropped, so every lane starts on an AM.
  assign full = level[4];
  assign write = in_valid & ~flush & ~full & (in_am | ~hunting);
  assign read = pop & ~flush & (level != 5'd0);
  assign room = ~full & ~((level == 5'd15) & in_valid);
  assign head_am = (level != 5'd0) & entry_am[rd_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      level <= '0;
      hunting <= 1'b1;
    end else if (flush) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      level <= '0;
      hunting <= 1'b1;
    end else begin
      wr_ptr <= wr_ptr + {3'd0, write};
      rd_ptr <= rd_ptr + {3'd0, read};
      level <= level + {4'd0, write} - {4'd0, read};
      if (write) begin
        hunting <= 1'b0;
      end
    end
  end

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic        am;
    logic [63:0] payload;

    bf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & (wr_ptr == 4'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      am <= in_am;
      payload <= in_payload;
    end

    assign entry_am[e] = am;
    assign entry_payload[e] = payload;
  end

  // POPPED BLOCK
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
      blk_swap <= 1'b0;
    end else begin
      blk_valid <= read;
      blk_swap <= read & swap;
    end
  end

  always_ff @(posedge clk) begin
    blk_am <= entry_am[rd_ptr];
    blk_payload <= entry_payload[rd_ptr];
  end

endmodule
