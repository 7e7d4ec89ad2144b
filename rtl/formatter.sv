// Report formatter

module formatter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            dwell_done,
  output logic            pass_start,
  output logic            pass_owns_cube,
  output logic            owns_next,
  output logic            pass_end,

  input  logic [3:0][3:0] exponent,
  input  logic [7:0]      abandoned_count,
  input  logic            overrun_flag,
  input  logic            packet_error_flag,
  input  logic            short_pulse_flag,
  output logic            flags_taken,

  input  logic            rec_valid,
  output logic            rec_ready,
  input  logic            rec_echo,
  input  logic [6:0]      rec_gate,
  input  logic [3:0]      rec_bin,
  input  logic [15:0]     rec_value,

  input  logic            det_done,
  input  logic [7:0]      det_echoes,
  input  logic [15:0]     det_not_sent,

  input  logic            fit_valid,
  output logic            fit_ready,
  input  logic [15:0]     fit_l,
  input  logic [15:0]     fit_m,

  output logic            out_valid,
  input  logic            out_ready,
  output logic [15:0]     out_word,
  output logic            out_first
);

  typedef enum logic [3:0] {
    WORD_IDLE,
    WORD_H0,
    WORD_H1,
    WORD_NEXT,
    WORD_G,
    WORD_E0,
    WORD_E1,
    WORD_E2,
    WORD_E3,
    WORD_T0,
    WORD_T1
  } word_t;

  word_t       word;
  logic [7:0]  sequence_number;
  logic [6:0]  held_gate;
  logic [3:0]  held_bin;
  logic [15:0] held_value;
  logic        accepted;

  assign pass_start = dwell_done && (word == WORD_IDLE);
  assign rec_ready = (word == WORD_NEXT);
  assign accepted = out_valid && out_ready;

  // Give the next owner to the cube ports, which keep their own copies of pass_owns_cube
  assign owns_next = pass_start || (pass_owns_cube && !((word == WORD_T1) && out_ready));

  // Step through the report words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= WORD_IDLE;
      pass_owns_cube <= 1'b0;
      pass_end <= 1'b0;
      sequence_number <= 8'd0;
    end else begin
      pass_owns_cube <= owns_next;
      pass_end <= 1'b0;
      case (word)
        WORD_IDLE: begin
          if (pass_start) begin
            word <= WORD_H0;
          end
        end
        WORD_H0: begin
          if (accepted) begin
            word <= WORD_H1;
          end
        end
        WORD_H1: begin
          if (accepted) begin
            word <= WORD_NEXT;
          end
        end
        WORD_NEXT: begin
          if (rec_valid && rec_echo) begin
            word <= WORD_E0;
          end else if (rec_valid) begin
            word <= WORD_G;
          end else if (det_done) begin
            word <= WORD_T0;
          end
        end
        WORD_G: begin
          if (accepted) begin
            word <= WORD_NEXT;
          end
        end
        WORD_E0: begin
          if (accepted) begin
            word <= WORD_E1;
          end
        end
        WORD_E1: begin
          if (accepted) begin
            word <= WORD_E2;
          end
        end
        WORD_E2: begin
          if (accepted) begin
            word <= WORD_E3;
          end
        end
        WORD_E3: begin
          if (accepted) begin
            word <= WORD_NEXT;
          end
        end
        WORD_T0: begin
          if (accepted) begin
            word <= WORD_T1;
          end
        end
        WORD_T1: begin
          if (accepted) begin
            word <= WORD_IDLE;
            pass_end <= 1'b1;
            sequence_number <= sequence_number + 8'd1;
          end
        end
        default: begin
          word <= WORD_IDLE;
        end
      endcase
    end
  end

  // Hold the record while its words go out
  always_ff @(posedge clk) begin
    if (rec_valid && rec_ready) begin
      held_gate <= rec_gate;
      held_bin <= rec_bin;
      held_value <= rec_value;
    end
  end

  // Drive the current word
  always_comb begin
    out_valid = 1'b1;
    out_word = 16'd0;
    case (word)
      WORD_H0: begin
        out_word = {sequence_number, abandoned_count};
      end
      WORD_H1: begin
        out_word = exponent;
      end
      WORD_G: begin
        out_word = held_value;
      end
      WORD_E0: begin
        out_word = {1'b0, held_gate, 4'd0, held_bin};
      end
      WORD_E1: begin
        out_word = held_value;
      end
      WORD_E2: begin
        out_valid = fit_valid;
        out_word = fit_l;
      end
      WORD_E3: begin
        out_valid = fit_valid;
        out_word = fit_m;
      end
      WORD_T0: begin
        out_word = {det_echoes, 5'd0, short_pulse_flag, packet_error_flag, overrun_flag};
      end
      WORD_T1: begin
        out_word = det_not_sent;
      end
      default: begin
        out_valid = 1'b0;
      end
    endcase
  end

  assign out_first = (word == WORD_H0);
  assign fit_ready = (word == WORD_E3) && out_ready;
  assign flags_taken = (word == WORD_T0) && out_ready;

endmodule
