// Sample bus packet parser

module packet_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [16:0]  fifo_word,
  input  logic [9:0]   gate_offset,
  input  logic         flags_taken,
  output logic         packet_error_flag,
  output logic         cfg_valid,
  output logic [2:0]   cfg_type,
  output logic [191:0] cfg_payload,
  output logic         hdr_valid,
  output logic         hdr_code_b,
  output logic         hdr_start,
  output logic [7:0]   hdr_pair,
  output logic         hdr_tag,
  output logic         pulse_short,
  output logic         pulse_complete,
  output logic         smp_valid,
  output logic [1:0]   smp_antenna,
  output logic [7:0]   smp_i,
  output logic [7:0]   smp_q,
  output logic         smp_gate_valid,
  output logic [6:0]   smp_gate,
  output logic         smp_code_b,
  output logic         smp_tag
);

  logic        pop;
  logic [1:0]  holdoff;
  logic        word_tag;
  logic [15:0] word_data;
  logic [3:0]  word_type;

  logic        seen_low;
  logic        armed;
  logic        discarding;
  logic        packet_open;
  logic [2:0]  packet_type;
  logic [3:0]  packet_index;
  logic [3:0]  packet_last;
  logic        packet_error;

  logic        pulse_open;
  logic        pulse_code_b;
  logic        pulse_tag;
  logic [10:0] chip;
  logic [1:0]  antenna;
  logic [11:0] chip_from_offset;
  logic        in_gates;
  logic        last_needed;

  // take at most one word every four cycles
  // The correlators and the integrator share their adders between antennas and rely on this spacing.
  assign fifo_ready = holdoff == 2'd0;
  assign pop = fifo_valid & fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 2'd0;
    end else if (pop) begin
      holdoff <= 2'd3;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  assign word_tag = fifo_word[16];
  assign word_data = fifo_word[15:0];
  assign word_type = fifo_word[15:12];

  // last payload index by packet type
  always_comb begin
    case (packet_type)
      3'd5:    packet_last = 4'd5;
      3'd6:    packet_last = 4'd11;
      3'd7:    packet_last = 4'd0;
      default: packet_last = 4'd1;
    endcase
  end

  // place the sample within the pulse
  assign chip_from_offset = {1'b0, chip} - {2'b00, gate_offset};
  assign in_gates = !chip_from_offset[11] && chip_from_offset >= 12'd15;
  assign last_needed = chip_from_offset == 12'd142 && antenna == 2'd3;

  // packet and pulse state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_low       <= 1'b0;
      armed          <= 1'b0;
      discarding     <= 1'b0;
      packet_open    <= 1'b0;
      packet_type    <= 3'd0;
      packet_index   <= 4'd0;
      packet_error   <= 1'b0;
      pulse_open     <= 1'b0;
      pulse_code_b   <= 1'b0;
      pulse_tag      <= 1'b0;
      chip           <= 11'd0;
      antenna        <= 2'd0;
      cfg_valid      <= 1'b0;
      hdr_valid      <= 1'b0;
      hdr_start      <= 1'b0;
      hdr_pair       <= 8'd0;
      pulse_short    <= 1'b0;
      pulse_complete <= 1'b0;
      smp_valid      <= 1'b0;
      smp_antenna    <= 2'd0;
      smp_gate_valid <= 1'b0;
      smp_gate       <= 7'd0;
      smp_code_b     <= 1'b0;
      smp_tag        <= 1'b0;
    end else begin
      cfg_valid      <= 1'b0;
      hdr_valid      <= 1'b0;
      pulse_short    <= 1'b0;
      pulse_complete <= 1'b0;
      smp_valid      <= 1'b0;
      packet_error   <= 1'b0;

      if (pop && !armed) begin
        // wait for the tag to rise after a low word
        if (!word_tag) begin
          seen_low <= 1'b1;
        end else if (seen_low) begin
          armed <= 1'b1;
        end
      end

      if (pop && word_tag && (armed || seen_low) && !discarding && !packet_open) begin
        // start a packet, cutting short any unfinished pulse
        if (pulse_open) begin
          pulse_short <= 1'b1;
          pulse_open  <= 1'b0;
        end

        case (word_type)
          4'd1: begin
            hdr_valid    <= 1'b1;
            hdr_start    <= word_data[10];
            hdr_pair     <= word_data[7:0];
            pulse_open   <= 1'b1;
            pulse_code_b <= word_data[11];
            pulse_tag    <= ~pulse_tag;
            chip         <= 11'd0;
            antenna      <= 2'd0;
          end
          4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7: begin
            packet_open  <= 1'b1;
            packet_type  <= word_type[2:0];
            packet_index <= 4'd0;
          end
          default: begin
            discarding   <= 1'b1;
            packet_error <= 1'b1;
          end
        endcase
      end

      if (pop && word_tag && armed && packet_open) begin
        // collect a payload word
        if (packet_index == packet_last) begin
          packet_open <= 1'b0;
          cfg_valid   <= 1'b1;
        end else begin
          packet_index <= packet_index + 4'd1;
        end
      end

      if (pop && !word_tag && armed) begin
        // end discarding and truncated packets at a sample word
        discarding <= 1'b0;
        if (packet_open) begin
          packet_open  <= 1'b0;
          packet_error <= 1'b1;
        end

        // pass the pulse's chips on
        if (pulse_open) begin
          smp_valid      <= 1'b1;
          smp_antenna    <= antenna;
          smp_gate_valid <= in_gates;
          smp_gate       <= 7'(chip_from_offset - 12'd15);
          smp_code_b     <= pulse_code_b;
          smp_tag        <= pulse_tag;
          antenna        <= antenna + 2'd1;
          if (antenna == 2'd3) begin
            chip <= chip + 11'd1;
          end
          if (last_needed) begin
            pulse_open     <= 1'b0;
            pulse_complete <= 1'b1;
          end
        end
      end
    end
  end

  // payload staging
  // Decode the word index rather than write at a variable offset. The netlist form of a variable
  // part-select write is a shift by a negative amount, which Verilator simulates wrongly.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 12; w++) begin
      if (pop && word_tag && armed && packet_open && packet_index == 4'(w)) begin
        cfg_payload[16*w +: 16] <= word_data;
      end
    end
    if (pop && !word_tag && armed && pulse_open) begin
      smp_i <= word_data[7:0];
      smp_q <= word_data[15:8];
    end
  end

  assign cfg_type = packet_type;
  assign hdr_code_b = pulse_code_b;
  assign hdr_tag = pulse_tag;

  // sticky packet error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_error_flag <= 1'b0;
    end else if (packet_error) begin
      packet_error_flag <= 1'b1;
    end else if (flags_taken) begin
      packet_error_flag <= 1'b0;
    end
  end

endmodule
