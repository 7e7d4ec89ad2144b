// Butterfly and cross-spectrum lane

module lane (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               capture_a,
  input  logic [63:0]        word_in,

  input  logic               bf_valid,
  input  logic               bf_second,
  input  logic               bf_last_stage,
  input  logic               bf_trivial,
  input  logic               bf_quarter,
  input  logic signed [15:0] twiddle_cos,
  input  logic signed [16:0] twiddle_cos_minus_sin,
  input  logic signed [16:0] twiddle_cos_plus_sin,

  output logic               mult_free,
  input  logic               cross_valid,
  input  logic [2:0]         cross_tag,
  input  logic [31:0]        cross_u,
  input  logic [31:0]        cross_v,

  output logic               cross_res_valid,
  output logic [2:0]         cross_res_tag,
  output logic [32:0]        cross_res_re,
  output logic [32:0]        cross_res_im,

  output logic [63:0]        write_word
);

  // Operand words
  logic [63:0] word_a;
  logic [31:0] pend_a;
  logic [31:0] pend_b;
  logic [31:0] op_a;
  logic [31:0] op_b;

  // Stage 1 values and registers
  logic signed [16:0] a_i;
  logic signed [16:0] a_q;
  logic signed [16:0] b_i;
  logic signed [16:0] b_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [15:0] x_a_i;
  logic signed [15:0] x_a_q;
  logic signed [15:0] x_b_i;
  logic signed [15:0] x_b_q;
  logic               s1_valid;
  logic               s1_second;
  logic               s1_last_stage;
  logic               s1_trivial;
  logic               s1_cross;
  logic [2:0]         s1_tag;
  logic [31:0]        s1_out_a;
  logic [31:0]        s1_out_b_trivial;
  logic signed [17:0] s1_u_sum;
  logic signed [16:0] s1_u_i;
  logic signed [16:0] s1_u_q;
  logic signed [15:0] s1_v_c;
  logic signed [16:0] s1_v_cms;
  logic signed [16:0] s1_v_cps;

  // Stage 2 registers
  logic               s2_valid;
  logic               s2_second;
  logic               s2_last_stage;
  logic               s2_trivial;
  logic               s2_cross;
  logic [2:0]         s2_tag;
  logic [31:0]        s2_out_a;
  logic [31:0]        s2_out_b_trivial;
  logic signed [33:0] s2_k1;
  logic signed [33:0] s2_k2;
  logic signed [33:0] s2_k3;

  // Stage 3 values and result registers
  logic signed [34:0] rounding;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic               r_valid;
  logic               r_second;
  logic               r_last_stage;
  logic [31:0]        r_out_a;
  logic [31:0]        r_out_b;

  // Write words
  logic [63:0] hold_first;
  logic [63:0] hold_second;
  logic        hold_last_stage;
  logic        write_phase;

  // Capture the first word of each pair
  always_ff @(posedge clk) begin
    if (capture_a) begin
      word_a <= word_in;
    end
  end

  // Pick butterfly operands, the second butterfly comes from the pending pair
  assign op_a = bf_second ? pend_a : word_a[31:0];
  assign op_b = bf_second ? pend_b : (bf_last_stage ? word_a[63:32] : word_in[31:0]);

  always_ff @(posedge clk) begin
    if (bf_valid & ~bf_second) begin
      pend_a <= bf_last_stage ? word_in[31:0] : word_a[63:32];
      pend_b <= word_in[63:32];
    end
  end

  assign a_i = 17'(signed'(op_a[15:0]));
  assign a_q = 17'(signed'(op_a[31:16]));
  assign b_i = 17'(signed'(op_b[15:0]));
  assign b_q = 17'(signed'(op_b[31:16]));
  assign diff_i = a_i - b_i;
  assign diff_q = a_q - b_q;

  assign x_a_i = signed'(cross_u[15:0]);
  assign x_a_q = signed'(cross_u[31:16]);
  assign x_b_i = signed'(cross_v[15:0]);
  assign x_b_q = signed'(cross_v[31:16]);

  assign mult_free = ~bf_valid | bf_trivial;

  // Stage 1: halved sum, trivial rotation and multiplier operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_cross <= 1'b0;
    end else begin
      s1_valid <= bf_valid;
      s1_cross <= cross_valid;
    end
  end

  // Twiddle index 4 multiplies by -j, and floor((1 - x) / 2) is -floor(x / 2)
  always_ff @(posedge clk) begin
    s1_second <= bf_second;
    s1_last_stage <= bf_last_stage;
    s1_trivial <= bf_trivial;
    s1_tag <= cross_tag;
    s1_out_a[15:0] <= 16'((18'(a_i) + 18'(b_i) + 18'sd1) >>> 1);
    s1_out_a[31:16] <= 16'((18'(a_q) + 18'(b_q) + 18'sd1) >>> 1);
    if (bf_quarter) begin
      s1_out_b_trivial[15:0] <= 16'((18'(diff_q) + 18'sd1) >>> 1);
      s1_out_b_trivial[31:16] <= 16'(-(18'(diff_i) >>> 1));
    end else begin
      s1_out_b_trivial[15:0] <= 16'((18'(diff_i) + 18'sd1) >>> 1);
      s1_out_b_trivial[31:16] <= 16'((18'(diff_q) + 18'sd1) >>> 1);
    end
    if (cross_valid) begin
      s1_u_i <= 17'(x_a_i);
      s1_u_q <= 17'(x_a_q);
      s1_u_sum <= 18'(x_a_i) + 18'(x_a_q);
      s1_v_c <= x_b_i;
      s1_v_cms <= 17'(x_b_i) - 17'(x_b_q);
      s1_v_cps <= 17'(x_b_i) + 17'(x_b_q);
    end else begin
      s1_u_i <= diff_i;
      s1_u_q <= diff_q;
      s1_u_sum <= 18'(diff_i) + 18'(diff_q);
      s1_v_c <= twiddle_cos;
      s1_v_cms <= twiddle_cos_minus_sin;
      s1_v_cps <= twiddle_cos_plus_sin;
    end
  end

  // Stage 2: three products, C (uI + uQ), uQ (C - S) and uI (C + S)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_cross <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_cross <= s1_cross;
    end
  end

  always_ff @(posedge clk) begin
    s2_second <= s1_second;
    s2_last_stage <= s1_last_stage;
    s2_trivial <= s1_trivial;
    s2_tag <= s1_tag;
    s2_out_a <= s1_out_a;
    s2_out_b_trivial <= s1_out_b_trivial;
    s2_k1 <= 34'(s1_u_sum * s1_v_c);
    s2_k2 <= 34'(s1_u_q * s1_v_cms);
    s2_k3 <= 34'(s1_u_i * s1_v_cps);
  end

  // Stage 3: uI C + uQ S and uQ C - uI S, rounded for the butterfly
  assign rounding = s2_cross ? 35'sd0 : 35'sd16384;
  assign sum_re = 33'(35'(s2_k1) - 35'(s2_k2) + rounding);
  assign sum_im = 33'(35'(s2_k1) - 35'(s2_k3) + rounding);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      cross_res_valid <= 1'b0;
    end else begin
      r_valid <= s2_valid;
      cross_res_valid <= s2_cross;
    end
  end

  always_ff @(posedge clk) begin
    r_second <= s2_second;
    r_last_stage <= s2_last_stage;
    r_out_a <= s2_out_a;
    r_out_b <= s2_trivial ? s2_out_b_trivial : {sum_im[30:15], sum_re[30:15]};
    cross_res_tag <= s2_tag;
    cross_res_re <= sum_re;
    cross_res_im <= sum_im;
  end

  // Hold both butterflies of a pair for the two write words
  always_ff @(posedge clk) begin
    if (r_valid & ~r_second) begin
      hold_first <= {r_out_b, r_out_a};
    end
    if (r_valid & r_second) begin
      hold_second <= {r_out_b, r_out_a};
      hold_last_stage <= r_last_stage;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= r_valid & r_second;
    end
  end

  // Form the first write word from both butterflies, then the second
  always_comb begin
    if (write_phase) begin
      if (hold_last_stage) begin
        write_word = hold_second;
      end else begin
        write_word = {hold_second[63:32], hold_first[63:32]};
      end
    end else begin
      if (r_last_stage) begin
        write_word = hold_first;
      end else begin
        write_word = {r_out_a, hold_first[31:0]};
      end
    end
  end

endmodule
