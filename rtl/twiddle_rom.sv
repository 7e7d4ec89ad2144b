// Twiddle factors

module twiddle_rom (
  input  logic [2:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [16:0] cos_minus_sin,
  output logic signed [16:0] cos_plus_sin
);

  // Give C, C - S and C + S of W^t = (C - jS) / 16384 for the three-multiply rotation
  always_comb begin
    case (index)
      3'd0: begin
        cosine = 16'sd16384;
        cos_minus_sin = 17'sd16384;
        cos_plus_sin = 17'sd16384;
      end
      3'd1: begin
        cosine = 16'sd15137;
        cos_minus_sin = 17'sd8867;
        cos_plus_sin = 17'sd21407;
      end
      3'd2: begin
        cosine = 16'sd11585;
        cos_minus_sin = 17'sd0;
        cos_plus_sin = 17'sd23170;
      end
      3'd3: begin
        cosine = 16'sd6270;
        cos_minus_sin = -17'sd8867;
        cos_plus_sin = 17'sd21407;
      end
      3'd4: begin
        cosine = 16'sd0;
        cos_minus_sin = -17'sd16384;
        cos_plus_sin = 17'sd16384;
      end
      3'd5: begin
        cosine = -16'sd6270;
        cos_minus_sin = -17'sd21407;
        cos_plus_sin = 17'sd8867;
      end
      3'd6: begin
        cosine = -16'sd11585;
        cos_minus_sin = -17'sd23170;
        cos_plus_sin = 17'sd0;
      end
      default: begin
        cosine = -16'sd15137;
        cos_minus_sin = -17'sd21407;
        cos_plus_sin = -17'sd8867;
      end
    endcase
  end

endmodule
