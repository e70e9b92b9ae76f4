// Elastic buffer: eight lane blocks from the rx clock into the core clock.
module bf_elastic_buffer
  import bf_pkg::*;
(
  // WRITE SIDE
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [1:0]  wr_kind,
  input  logic [63:0] wr_payload,
  output logic        overflow,

  // READ SIDE
  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        rd_room,      // deskew FIFO can take one more block
  output logic        rd_valid,
  output logic [1:0]  rd_kind,
  output logic [63:0] rd_payload,

  // TEST
  input  logic        scan_en
);

  localparam int DEPTH = 8;

  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_sync;    // in rd_clk
  logic [3:0]  rd_gray_sync;    // in wr_clk
  logic        full;
  logic        empty;
  logic        write;
  logic        read;
  logic [3:0]  wr_bin_next;
  logic [3:0]  rd_bin_next;
  logic [1:0]  entry_kind [DEPTH];
  logic [63:0] entry_payload [DEPTH];

  // POINTER CROSSINGS
  // wr_gray and rd_gray drive the first synchronizer stage with no logic between, because
  // the Gray bus delay and skew constraints find them by these names.
  for (genvar b = 0; b < 4; b++) begin : g_sync
    bf_sync u_wr_sync (
      .clk (rd_clk),
      .d   (wr_gray[b]),
      .q   (wr_gray_sync[b])
    );

    bf_sync u_rd_sync (
      .clk (wr_clk),
      .d   (rd_gray[b]),
      .q   (rd_gray_sync[b])
    );
  end

  // WRITE POINTER
  assign full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
  assign write = wr_valid & ~full;
  assign overflow = wr_valid & full;
  assign wr_bin_next = wr_bin + {3'd0, write};

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[3:1]};
    end
  end

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  kind;
    logic [63:0] payload;

    bf_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (write & (wr_bin[2:0] == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind <= wr_kind;
      payload <= wr_payload;
    end

    assign entry_kind[e] = kind;
    assign entry_payload[e] = payload;
  end

  // READ POINTER
  // A configuration block leaves whatever the deskew FIFO holds, because it never enters it.
  assign empty = rd_gray == wr_gray_sync;
  assign read = ~empty & (rd_room | (entry_kind[rd_bin[2:0]] == KIND_CONFIG));
  assign rd_bin_next = rd_bin + {3'd0, read};

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[3:1]};
      rd_valid <= read;
    end
  end

  // READ REGISTER
  // Loaded only on a read, so it never samples an entry that the rx side is writing.
  logic read_clk;

  bf_clock_gate u_read_gate (
    .clk       (rd_clk),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_kind <= entry_kind[rd_bin[2:0]];
    rd_payload <= entry_payload[rd_bin[2:0]];
  end

endmodule
