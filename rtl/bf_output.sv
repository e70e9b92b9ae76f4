// Beam output registers and the valid rule after each release.
module bf_output
  import bf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  // Beams 1 and up, aligned and step_epoch are not read, because the valid rule needs none of them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BEAMS-1:0]           in_valid,
  input  logic [BEAMS-1:0]           in_first,
  input  logic [BEAMS*BEAM_BITS-1:0] in_sample,
  input  logic                       aligned,
  input  logic                       align_error,
  input  logic                       step_ok,
  input  logic [31:0]                step_epoch,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       release_pulse,
  output logic                       beam_valid,
  output logic                       beam_epoch,
  output logic [BEAMS*BEAM_BITS-1:0] beam_data
);

  typedef enum logic [2:0] {
    IDLE,                                  // no release since the last error
    WAIT_STEP,                             // released, no pass in step yet
    WAIT_FIRST,                            // next marker opens epoch E_v
    WAIT_SECOND,                           // next marker opens epoch E_v + 1
    RUN
  } state_t;

  state_t state;
  logic   marker;
  logic   valid_next;

  // Every beam moves in lockstep, so beam 0 stands for all of them.
  assign marker = in_valid[0] & in_first[0];

  // VALID RULE
  // A pass in step for epoch E_v ends while epoch E_v - 1 is being popped, long after
  // its marker has left and before the marker of E_v arrives. The second marker after
  // that step is therefore the output with index 1024 (E_v + 1).
  always_ff @(posedge clk) begin
    if (rst || align_error) begin
      state <= IDLE;
    end else if (release_pulse) begin
      state <= WAIT_STEP;
    end else begin
      case (state)
        WAIT_STEP: begin
          if (step_ok) begin
            state <= WAIT_FIRST;
          end
        end
        WAIT_FIRST: begin
          if (marker) begin
            state <= WAIT_SECOND;
          end
        end
        WAIT_SECOND: begin
          if (marker) begin
            state <= RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign valid_next = in_valid[0] & ~align_error & ((state == RUN) | ((state == WAIT_SECOND) & in_first[0]));

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      beam_valid <= 1'b0;
      beam_epoch <= 1'b0;
      beam_data <= '0;
    end else begin
      beam_valid <= valid_next;
      beam_epoch <= valid_next & in_first[0];
      beam_data <= valid_next ? in_sample : '0;
    end
  end

endmodule
