// Whole-sample station delay of one beam, two samples a word in a single-port SRAM.
module bf_station_delay
  import bf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic [BEAM_BITS-1:0]          in_sample,
  input  logic [STATION_DELAY_BITS-1:0] delay,
  input  logic                          delay_load,
  output logic                          out_valid,
  output logic                          out_first,
  output logic [BEAM_BITS-1:0]          out_sample
);

  localparam int INDEX_BITS = STATION_DELAY_BITS;
  localparam int WORD_BITS = INDEX_BITS - 1;

  // Output source, one-hot, chosen on arrival and used two cycles later.
  typedef enum logic [3:0] {
    FROM_INPUT     = 4'b0001,              // D = 0, sample passed by the input stages
    FROM_WORD_LOW  = 4'b0010,              // captured read word, even sample
    FROM_WORD_HIGH = 4'b0100,              // captured read word, odd sample
    FROM_READ_LOW  = 4'b1000               // read data of the follow-up read
  } source_t;

  logic [INDEX_BITS-1:0]  active_delay;
  logic [INDEX_BITS-1:0]  delay_now;
  logic                   second_due;
  logic                   second;
  logic [WORD_BITS-1:0]   word_count;
  logic [WORD_BITS-1:0]   source_word;
  logic                   even_arrival;
  logic                   odd_arrival;
  logic                   even_read;
  logic                   followup_due;
  logic [WORD_BITS-1:0]   followup_word;
  logic                   read_issued;
  logic                   ram_enable;
  logic [WORD_BITS-1:0]   ram_address;
  logic [2*BEAM_BITS-1:0] ram_write_data;
  logic [2*BEAM_BITS-1:0] ram_read_data;
  logic [BEAM_BITS-1:0]   input_stage1;
  logic [BEAM_BITS-1:0]   input_stage2;
  logic [BEAM_BITS-1:0]   word_low;
  logic [BEAM_BITS-1:0]   word_high;
  source_t                source_now;
  source_t                source_stage1;
  source_t                source_stage2;
  logic                   valid_stage1;
  logic                   valid_stage2;
  logic                   first_stage1;
  logic                   first_stage2;

  // DELAY IN FORCE
  assign delay_now = delay_load ? delay : active_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_delay <= '0;
    end else if (delay_load) begin
      active_delay <= delay;
    end
  end

  // SAMPLE INDEX
  // The epoch marker always falls on the first sample of a pair, so it restores the
  // pair phase after any broken pair.
  assign second = second_due & ~in_first;
  assign even_arrival = in_valid & ~second;
  assign odd_arrival = in_valid & second;
  assign source_word = WORD_BITS'(({word_count, second} - delay_now) >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_due <= 1'b0;
      word_count <= '0;
    end else if (in_valid) begin
      second_due <= ~second;
      if (second) begin
        word_count <= word_count + 1'b1;
      end
    end
  end

  // SRAM SCHEDULE
  // The even sample reads the word holding its source and the odd sample writes the pair.
  // With D odd the odd sample's source is in the next word, read in the following cycle
  // by the next pair or in an idle cycle, so delay_load must follow an idle cycle.
  assign even_read = even_arrival & (delay_now != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      followup_due <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      followup_due <= odd_arrival & delay_now[0];
      read_issued <= followup_due | even_read;
    end
  end

  always_ff @(posedge clk) begin
    followup_word <= source_word;
  end

  always_comb begin
    ram_address = source_word;
    if (odd_arrival) begin
      ram_address = word_count;
    end else if (followup_due) begin
      ram_address = followup_word;
    end
  end

  assign ram_enable = odd_arrival | followup_due | even_read;
  assign ram_write_data = {in_sample, input_stage1};

  bf_station_ram u_station_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (odd_arrival),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // CAPTURE
  // The low half is used in the cycle after capture only, so it loads every cycle.
  // The high half serves the odd sample of an even D two cycles on, so it holds.
  always_ff @(posedge clk) begin
    input_stage1 <= in_sample;
    input_stage2 <= input_stage1;
    word_low <= ram_read_data[BEAM_BITS-1:0];
    if (read_issued) begin
      word_high <= ram_read_data[2*BEAM_BITS-1:BEAM_BITS];
    end
  end

  // SOURCE SELECT
  always_comb begin
    if (delay_now == '0) begin
      source_now = FROM_INPUT;
    end else if (delay_now[0] && second) begin
      source_now = FROM_READ_LOW;
    end else if (delay_now[0] || second) begin
      source_now = FROM_WORD_HIGH;
    end else begin
      source_now = FROM_WORD_LOW;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage1 <= 1'b0;
      valid_stage2 <= 1'b0;
      out_valid <= 1'b0;
      first_stage1 <= 1'b0;
      first_stage2 <= 1'b0;
      out_first <= 1'b0;
    end else begin
      valid_stage1 <= in_valid;
      valid_stage2 <= valid_stage1;
      out_valid <= valid_stage2;
      first_stage1 <= in_valid & in_first;
      first_stage2 <= first_stage1;
      out_first <= first_stage2;
    end
  end

  always_ff @(posedge clk) begin
    source_stage1 <= source_now;
    source_stage2 <= source_stage1;
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    out_sample <= ({BEAM_BITS{source_stage2[0]}} & input_stage2)
                | ({BEAM_BITS{source_stage2[1]}} & word_low)
                | ({BEAM_BITS{source_stage2[2]}} & word_high)
                | ({BEAM_BITS{source_stage2[3]}} & ram_read_data[BEAM_BITS-1:0]);
  end

endmodule
