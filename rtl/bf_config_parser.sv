// Configuration parser: checks lane 0 packets and loads the shadow coefficients, maps and delays.
module bf_config_parser
  import bf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // LANE 0 CONTROL BLOCKS
  input  logic                                ctl_valid,
  input  logic                                ctl_marker,
  // Payload bits 53 to 32 are zero in a configuration block and are not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]                         ctl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                lane0_locked,

  // TRACKER
  input  logic                                apply_pending,
  output logic                                cw_valid,
  output logic [5:0]                          cw_sel,
  output logic [63:0]                         cw_data,
  output logic                                arm_valid,
  output logic [31:0]                         arm_epoch,

  // BEAMS
  output logic [BEAMS*ELEMENTS*5-1:0]         shadow_map,
  output logic [BEAMS*STATION_DELAY_BITS-1:0] shadow_delay,

  // LANES
  output logic [LANES-1:0]                    lane_reset_cmd
);

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [2:0] COEFF_FIELD = 3'd5;  // after four map words and the station delay

  typedef enum logic [1:0] {
    IDLE,
    SECOND,
    BODY,
    LAST
  } state_t;

  // Reflected CRC-32 of one word, least significant bit first.
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    next = crc ^ data;
    for (int i = 0; i < 32; i++) begin
      next = (next >> 1) ^ (CRC_POLY & {32{next[0]}});
    end
    return next;
  endfunction

  // PACKET WORDS
  logic        word_in;
  logic        start_flag;
  logic        end_flag;
  logic [31:0] word;
  logic [7:0]  packet_type;

  assign word_in = ctl_valid & ~ctl_marker & lane0_locked;
  assign start_flag = ctl_data[55];
  assign end_flag = ctl_data[54];
  assign word = ctl_data[31:0];
  assign packet_type = word[31:24];

  // FRAMING
  state_t      state;
  logic        pointing;                       // else lane reset
  logic        drop;
  logic [31:0] crc;
  logic [31:0] second_word;                    // apply epoch or lane mask
  logic [0:0]  beam;
  logic [2:0]  field;                          // 0 to 3 map, 4 station delay, 5 coefficients
  logic [5:0]  coeff;
  logic        body_word;
  logic        packet_good;

  assign body_word = word_in && !start_flag && state == BODY;
  assign packet_good = word_in && end_flag && !start_flag && state == LAST && !drop && (crc ^ word) == '1;

  always_ff @(posedge clk) begin
    if (rst || !lane0_locked) begin
      state <= IDLE;
    end else if (word_in) begin
      if (start_flag && !end_flag) begin
        state <= SECOND;
      end else if (start_flag || end_flag) begin
        state <= IDLE;
      end else begin
        case (state)
          SECOND: begin
            if (pointing) begin
              state <= BODY;
            end else begin
              state <= LAST;
            end
          end
          BODY: begin
            if (field == COEFF_FIELD && coeff == 6'd63 && beam == 1'(BEAMS - 1)) begin
              state <= LAST;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // A pointing packet that starts while an apply is pending is refused whole, so the shadow bank
  // under a pending apply is never touched.
  always_ff @(posedge clk) begin
    if (word_in && start_flag) begin
      pointing <= packet_type == PKT_POINTING;
      drop <= (packet_type == PKT_POINTING) ? apply_pending : (packet_type != PKT_LANE_RESET);
    end else if (body_word && field == COEFF_FIELD && coeff[1:0] == 2'd1 && word[31:28] == 4'hF) begin
      drop <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_in) begin
      if (start_flag) begin
        crc <= crc32_word('1, word);
      end else begin
        crc <= crc32_word(crc, word);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_in && !start_flag && state == SECOND) begin
      second_word <= word;
    end
  end

  assign arm_epoch = second_word;

  // BEAM WORD COUNTERS
  always_ff @(posedge clk) begin
    if (word_in && start_flag) begin
      beam <= '0;
      field <= '0;
      coeff <= '0;
    end else if (body_word) begin
      if (field != COEFF_FIELD) begin
        field <= field + 3'd1;
      end else begin
        coeff <= coeff + 6'd1;
        if (coeff == 6'd63) begin
          field <= '0;
          beam <= beam + 1'b1;
        end
      end
    end
  end

  // SHADOW MAP AND STATION DELAY
  logic [19:0] slots;
  logic        body_write;

  assign slots = {word[31], word[27:24], word[23], word[19:16], word[15], word[11:8], word[7], word[3:0]};
  assign body_write = body_word && !drop;

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    for (genvar j = 0; j < 4; j++) begin : g_map_word
      always_ff @(posedge clk) begin
        if (body_write && beam == 1'(b) && field == 3'(j)) begin
          shadow_map[ELEMENTS*5*b + 20*j +: 20] <= slots;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (body_write && beam == 1'(b) && field == 3'd4) begin
        shadow_delay[STATION_DELAY_BITS*b +: STATION_DELAY_BITS] <= word[STATION_DELAY_BITS-1:0];
      end
    end
  end

  // COEFFICIENT WORDS
  // The low half waits in its own register, so cw_data holds until the tracker's port slot even
  // when the elastic buffer delivers packet words back to back.
  logic [31:0] coeff_low;

  always_ff @(posedge clk) begin
    if (body_write && field == COEFF_FIELD && !coeff[0]) begin
      coeff_low <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (body_write && field == COEFF_FIELD && coeff[0]) begin
      cw_data <= {word, coeff_low};
      cw_sel <= {beam, coeff[5:2], coeff[1]};
    end
  end

  // END OF PACKET
  always_ff @(posedge clk) begin
    if (rst) begin
      cw_valid <= 1'b0;
      arm_valid <= 1'b0;
      lane_reset_cmd <= '0;
    end else begin
      cw_valid <= body_write && field == COEFF_FIELD && coeff[0];
      arm_valid <= packet_good && pointing;
      lane_reset_cmd <= {LANES{packet_good && !pointing}} & second_word[LANES-1:0];
    end
  end

endmodule
