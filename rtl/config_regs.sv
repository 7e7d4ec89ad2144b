// Configuration registers

module config_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_type,
  input  logic [191:0] cfg_payload,
  input  logic         load_active,
  output logic [15:0]  code_a,
  output logic [15:0]  code_b,
  output logic [9:0]   gate_offset,
  output logic [3:0]   repeats_m1,
  output logic [31:0]  threshold,
  output logic [95:0]  position,
  output logic [95:0]  fit_l,
  output logic [95:0]  fit_m,
  output logic [7:0]   echo_limit
);

  logic [15:0] pending_code_a;
  logic [15:0] pending_code_b;
  logic [9:0]  pending_gate_offset;
  logic [3:0]  pending_repeats_m1;
  logic [31:0] pending_threshold;
  logic [95:0] pending_position;
  logic [95:0] pending_fit_l;
  logic [95:0] pending_fit_m;
  logic [7:0]  pending_echo_limit;

  // pending settings from complete packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_code_a      <= 16'h47B7;
      pending_code_b      <= 16'hB8B7;
      pending_gate_offset <= 10'd0;
      pending_repeats_m1  <= 4'd0;
      pending_threshold   <= 32'hFFFF_FFFF;
      pending_position    <= 96'd0;
      pending_fit_l       <= 96'd0;
      pending_fit_m       <= 96'd0;
      pending_echo_limit  <= 8'd0;
    end else if (cfg_valid) begin
      case (cfg_type)
        3'd2: begin
          pending_code_a <= cfg_payload[15:0];
          pending_code_b <= cfg_payload[31:16];
        end
        3'd3: begin
          pending_gate_offset <= cfg_payload[9:0];
          pending_repeats_m1  <= cfg_payload[19:16];
        end
        3'd4: begin
          pending_threshold <= {cfg_payload[15:0], cfg_payload[31:16]};
        end
        3'd5: begin
          pending_position <= cfg_payload[95:0];
        end
        3'd6: begin
          pending_fit_l <= cfg_payload[95:0];
          pending_fit_m <= cfg_payload[191:96];
        end
        3'd7: begin
          pending_echo_limit <= cfg_payload[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // active settings at an accepted dwell start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_a      <= 16'h47B7;
      code_b      <= 16'hB8B7;
      gate_offset <= 10'd0;
      repeats_m1  <= 4'd0;
      threshold   <= 32'hFFFF_FFFF;
      position    <= 96'd0;
      fit_l       <= 96'd0;
      fit_m       <= 96'd0;
      echo_limit  <= 8'd0;
    end else if (load_active) begin
      code_a      <= pending_code_a;
      code_b      <= pending_code_b;
      gate_offset <= pending_gate_offset;
      repeats_m1  <= pending_repeats_m1;
      threshold   <= pending_threshold;
      position    <= pending_position;
      fit_l       <= pending_fit_l;
      fit_m       <= pending_fit_m;
      echo_limit  <= pending_echo_limit;
    end
  end

endmodule
