// Butterfly and cross-spectrum lane

module lane #(
  parameter bit CROSS = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [63:0]        word_in,
  input  logic               step_valid,
  input  logic               step_second,
  input  logic               step_last_stage,
  input  logic [2:0]         step_twiddle,

  output logic               mult_free,
  input  logic               cross_valid,
  input  logic [5:0]         cross_tag,
  input  logic [48:0]        cross_u,
  input  logic [49:0]        cross_v,

  output logic [5:0]         cross_res_tag,
  output logic [32:0]        cross_res_re,
  output logic [32:0]        cross_res_im,

  output logic [63:0]        write_word
);

  // Step of the word on word_in and of the word before it
  logic               word_valid;
  logic               word_second;
  logic               word_last_stage;
  logic [2:0]         word_twiddle;
  logic               prev_valid;
  logic               prev_second;
  logic               prev_last_stage;
  logic [2:0]         prev_twiddle;
  logic [63:0]        word_a;
  logic [31:0]        pend_a;
  logic               first_load;
  logic               second_load;
  logic               prev_trivial;

  // Operand stage
  logic               o_valid;
  logic               o_second;
  logic               o_last_stage;
  logic [2:0]         o_twiddle;
  logic [31:0]        o_a;
  logic [31:0]        o_b;
  logic               o_cross;
  logic [5:0]         o_tag;
  logic [48:0]        o_u;
  logic [49:0]        o_v;

  // Stage 1 values and registers
  logic signed [17:0] a_i;
  logic signed [17:0] a_q;
  logic signed [17:0] b_i;
  logic signed [17:0] b_q;

  // The halved differences keep 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] round_i;
  logic signed [17:0] round_q;
  logic signed [17:0] round_neg_i;
  logic [65:0]        diff_rows;
  logic [65:0]        diff_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]        diff_sum;
  logic               s1_valid;
  logic               s1_second;
  logic               s1_last_stage;
  logic               s1_trivial;
  logic               s1_cross;
  logic [5:0]         s1_tag;
  logic [31:0]        s1_out_a;
  logic [31:0]        s1_out_b_trivial;
  logic [17:0]        s1_u_sum;
  logic [16:0]        s1_u_i;
  logic [16:0]        s1_u_q;
  logic [26:0]        s1_code_c;
  logic [26:0]        s1_code_cms;
  logic [26:0]        s1_code_cps;
  logic signed [15:0] rom_c;
  logic signed [16:0] rom_cms;
  logic signed [16:0] rom_cps;

  // Stage 2 registers, products in carry-save form
  logic               s2_valid;
  logic               s2_second;
  logic               s2_last_stage;
  logic               s2_trivial;
  logic               s2_cross;
  logic [5:0]         s2_tag;
  logic [31:0]        s2_out_a;
  logic [31:0]        s2_out_b_trivial;

  // The cosine has 16 bits, so its last Booth row and correction are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [66:0]        s2_k1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [66:0]        s2_k2;
  logic [66:0]        s2_k3;

  // Stage 3 registers, both results in carry-save form
  logic               s3_valid;
  logic               s3_second;
  logic               s3_last_stage;
  logic               s3_trivial;
  logic [5:0]         s3_tag;
  logic [31:0]        s3_out_a;
  logic [31:0]        s3_out_b_trivial;
  logic [65:0]        rows_re;
  logic [65:0]        rows_im;
  logic [8:0]         low_re;
  logic [8:0]         low_im;
  logic [8:0]         s3_low_re;
  logic [8:0]         s3_low_im;
  logic [24:0]        s3_sum_re;
  logic [24:0]        s3_sum_im;
  logic [24:0]        s3_carry_re;
  logic [24:0]        s3_carry_im;
  logic [32:0]        fixed_re;
  logic [32:0]        fixed_im;

  // Result registers
  logic [32:0]        sum_re;
  logic [32:0]        sum_im;
  logic               r_valid;
  logic               r_second;
  logic               r_last_stage;
  logic [31:0]        r_out_a;
  logic [31:0]        r_out_b;

  // Write words
  logic [63:0]        hold;
  logic               hold_last_stage;
  logic [31:0]        hold_b;
  logic               write_phase;

  // Add three rows in carry-save form, modulo 2^33
  function automatic logic [65:0] compress(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    logic [31:0] carry;
    carry = (x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]);
    return {carry, 1'b0, x ^ y ^ z};
  endfunction

  // Add five rows in carry-save form
  function automatic logic [65:0] sum_rows(input logic [32:0] r0, input logic [32:0] r1, input logic [32:0] r2,
                                           input logic [32:0] r3, input logic [32:0] r4);
    logic [65:0] level_1;
    logic [65:0] level_2;
    level_1 = compress(r0, r1, r2);
    level_2 = compress(level_1[32:0], level_1[65:33], r3);
    return compress(level_2[32:0], level_2[65:33], r4);
  endfunction

  // Add two 18-bit values, the upper half selected by the lower carry
  function automatic logic [17:0] add_18(input logic [17:0] x, input logic [17:0] y);
    logic [9:0] low;
    logic [8:0] high_0;
    logic [8:0] high_1;
    low = 10'(x[8:0]) + 10'(y[8:0]);
    high_0 = x[17:9] + y[17:9];
    high_1 = x[17:9] + y[17:9] + 9'd1;
    return {low[9] ? high_1 : high_0, low[8:0]};
  endfunction

  // Encode v, or -v, in radix-4 Booth digits: nine negate, double and single flags
  function automatic logic [26:0] booth_code(input logic [16:0] v, input logic negate);
    logic [8:0] one;
    logic [8:0] two;
    logic [8:0] neg;
    logic       b0;
    logic       b1;
    logic       b2;
    for (int k = 0; k < 9; k++) begin
      b0 = (k == 0) ? 1'b0 : v[2 * k - 1];
      b1 = v[2 * k];
      b2 = (k == 8) ? v[16] : v[2 * k + 1];
      one[k] = b0 ^ b1;
      two[k] = (b2 & ~b1 & ~b0) | (~b2 & b1 & b0);
      neg[k] = negate ? (~b2 & (b1 | b0)) : (b2 & ~(b1 & b0));
    end
    return {neg, two, one};
  endfunction

  // Multiply u by Booth-coded digits, rows reduced to sum and carry modulo 2^33, last negate flag on top
  function automatic logic [66:0] product(input logic [17:0] u, input logic [26:0] code);
    logic [8:0][32:0] rows;
    logic [32:0]      mult;
    logic [32:0]      partial;
    logic [8:0]       one;
    logic [8:0]       two;
    logic [8:0]       neg;
    logic [65:0]      l1_0;
    logic [65:0]      l1_1;
    logic [65:0]      l1_2;
    logic [65:0]      l2_0;
    logic [65:0]      l2_1;
    logic [65:0]      l3_0;
    logic [65:0]      l4_0;
    mult = 33'(signed'(u));
    one = code[8:0];
    two = code[17:9];
    neg = code[26:18];
    for (int k = 0; k < 9; k++) begin
      partial = ({33{one[k]}} & mult) | ({33{two[k]}} & {mult[31:0], 1'b0});
      rows[k] = ((partial ^ {33{neg[k]}}) << (2 * k)) | ((k > 0) ? (33'(neg[k - 1]) << (2 * k - 2)) : 33'd0);
    end

    // Reduce nine rows to two in four levels
    l1_0 = compress(rows[0], rows[1], rows[2]);
    l1_1 = compress(rows[3], rows[4], rows[5]);
    l1_2 = compress(rows[6], rows[7], rows[8]);
    l2_0 = compress(l1_0[32:0], l1_0[65:33], l1_1[32:0]);
    l2_1 = compress(l1_1[65:33], l1_2[32:0], l1_2[65:33]);
    l3_0 = compress(l2_0[32:0], l2_0[65:33], l2_1[32:0]);
    l4_0 = compress(l3_0[32:0], l3_0[65:33], l2_1[65:33]);
    return {neg[8], l4_0};
  endfunction

  // Keep the step of the word on the input and of the word before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      prev_valid <= 1'b0;
    end else begin
      word_valid <= step_valid;
      prev_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_second <= step_second;
    word_last_stage <= step_last_stage;
    word_twiddle <= step_twiddle;
    prev_second <= word_second;
    prev_last_stage <= word_last_stage;
    prev_twiddle <= word_twiddle;
    word_a <= word_in;
  end

  // The first butterfly runs when the second word arrives, the second one a cycle later
  assign first_load = word_valid & word_second;
  assign second_load = prev_valid & prev_second;
  assign prev_trivial = (prev_twiddle[1:0] == 2'b00);
  assign mult_free = ~(first_load | second_load) | prev_trivial;

  // Register the butterfly operands, the pending pair feeds the second butterfly
  // The upper half of word_a already holds the second butterfly's b operand, so it has no register of its own.
  always_ff @(posedge clk) begin
    pend_a <= word_last_stage ? word_in[31:0] : word_a[63:32];
    o_a <= second_load ? pend_a : word_a[31:0];
    o_b <= (second_load || word_last_stage) ? word_a[63:32] : word_in[31:0];
    o_second <= second_load;
    o_last_stage <= second_load ? prev_last_stage : word_last_stage;
    o_twiddle <= prev_twiddle;
    o_u <= cross_u;
    o_v <= cross_v;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      o_cross <= 1'b0;
      o_tag <= 6'd0;
    end else begin
      o_valid <= first_load | second_load;
      o_cross <= CROSS & cross_valid;
      o_tag <= (CROSS && cross_valid) ? cross_tag : 6'd0;
    end
  end

  // Stage 1: halved sum, trivial rotation, multiplicands and Booth digits
  assign a_i = 18'(signed'(o_a[15:0]));
  assign a_q = 18'(signed'(o_a[31:16]));
  assign b_i = 18'(signed'(o_b[15:0]));
  assign b_q = 18'(signed'(o_b[31:16]));

  // Twiddle index 4 multiplies by -j, and -floor(x / 2) is floor((1 - x) / 2)
  assign round_i = (a_i - b_i + 18'sd1) >>> 1;
  assign round_q = (a_q - b_q + 18'sd1) >>> 1;
  assign round_neg_i = (b_i - a_i + 18'sd1) >>> 1;

  // Form aI + aQ - bI - bQ in carry-save form first, the two inversion increments enter as row bits
  assign diff_rows = compress(33'(a_i), 33'(a_q), 33'(~b_i));
  assign diff_last = compress(diff_rows[32:0], diff_rows[65:33] | 33'd1, 33'(~b_q));
  assign diff_sum = add_18(18'(diff_last[32:0]), 18'(diff_last[65:33] | 33'd1));

  twiddle_rom u_twiddle (
    .index         (o_twiddle),
    .cosine        (rom_c),
    .cos_minus_sin (rom_cms),
    .cos_plus_sin  (rom_cps)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_cross <= 1'b0;
      s1_tag <= 6'd0;
    end else begin
      s1_valid <= o_valid;
      s1_cross <= o_cross;
      s1_tag <= o_tag;
    end
  end

  always_ff @(posedge clk) begin
    s1_second <= o_second;
    s1_last_stage <= o_last_stage;
    s1_trivial <= (o_twiddle[1:0] == 2'b00);
    s1_out_a[15:0] <= 16'((a_i + b_i + 18'sd1) >>> 1);
    s1_out_a[31:16] <= 16'((a_q + b_q + 18'sd1) >>> 1);
    if (o_twiddle[2]) begin
      s1_out_b_trivial <= {16'(round_neg_i), 16'(round_q)};
    end else begin
      s1_out_b_trivial <= {16'(round_q), 16'(round_i)};
    end
    if (CROSS && o_cross) begin
      s1_u_i <= 17'(signed'(o_u[15:0]));
      s1_u_q <= 17'(signed'(o_u[31:16]));
      s1_u_sum <= 18'(signed'(o_u[48:32]));
    end else begin
      s1_u_i <= 17'(a_i - b_i);
      s1_u_q <= 17'(a_q - b_q);
      s1_u_sum <= diff_sum;
    end
  end

  // Clear the digits on idle cycles, which keeps the multiplier rows still
  always_ff @(posedge clk) begin
    if (CROSS && o_cross) begin
      s1_code_c <= booth_code(17'(signed'(o_v[15:0])), 1'b0);
      s1_code_cms <= booth_code(o_v[32:16], 1'b1);
      s1_code_cps <= booth_code(o_v[49:33], 1'b1);
    end else if (o_valid) begin
      s1_code_c <= booth_code(17'(rom_c), 1'b0);
      s1_code_cms <= booth_code(rom_cms, 1'b1);
      s1_code_cps <= booth_code(rom_cps, 1'b1);
    end else begin
      s1_code_c <= 27'd0;
      s1_code_cms <= 27'd0;
      s1_code_cps <= 27'd0;
    end
  end

  // Stage 2: C (uI + uQ), -uQ (C - S) and -uI (C + S) as partial product sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_cross <= 1'b0;
      s2_tag <= 6'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_cross <= s1_cross;
      s2_tag <= s1_tag;
    end
  end

  always_ff @(posedge clk) begin
    s2_second <= s1_second;
    s2_last_stage <= s1_last_stage;
    s2_trivial <= s1_trivial;
    s2_out_a <= s1_out_a;
    s2_out_b_trivial <= s1_out_b_trivial;
    s2_k1 <= product(s1_u_sum, s1_code_c);
    s2_k2 <= product(18'(signed'(s1_u_q)), s1_code_cms);
    s2_k3 <= product(18'(signed'(s1_u_i)), s1_code_cps);
  end

  // Stage 3: k1 - k2 and k1 - k3 with the Booth corrections and the butterfly rounding
  assign fixed_re = {16'd0, s2_k2[66], 1'b0, ~s2_cross, 14'd0};
  assign fixed_im = {16'd0, s2_k3[66], 1'b0, ~s2_cross, 14'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_tag <= 6'd0;
    end else begin
      s3_valid <= s2_valid;
      s3_tag <= s2_tag;
    end
  end

  // Add the lowest eight bits here already, which shortens the final carry chain
  assign rows_re = sum_rows(s2_k1[32:0], s2_k1[65:33], s2_k2[32:0], s2_k2[65:33], fixed_re);
  assign rows_im = sum_rows(s2_k1[32:0], s2_k1[65:33], s2_k3[32:0], s2_k3[65:33], fixed_im);
  assign low_re = 9'(rows_re[7:0]) + 9'(rows_re[40:33]);
  assign low_im = 9'(rows_im[7:0]) + 9'(rows_im[40:33]);

  always_ff @(posedge clk) begin
    s3_second <= s2_second;
    s3_last_stage <= s2_last_stage;
    s3_trivial <= s2_trivial;
    s3_out_a <= s2_out_a;
    s3_out_b_trivial <= s2_out_b_trivial;
    s3_low_re <= low_re;
    s3_low_im <= low_im;
    s3_sum_re <= rows_re[32:8];
    s3_sum_im <= rows_im[32:8];
    s3_carry_re <= rows_re[65:41];
    s3_carry_im <= rows_im[65:41];
  end

  // Stage 4: final additions, rounded for the butterfly
  assign sum_re = {s3_sum_re + s3_carry_re + 25'(s3_low_re[8]), s3_low_re[7:0]};
  assign sum_im = {s3_sum_im + s3_carry_im + 25'(s3_low_im[8]), s3_low_im[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      cross_res_tag <= 6'd0;
    end else begin
      r_valid <= s3_valid;
      cross_res_tag <= s3_tag;
    end
  end

  always_ff @(posedge clk) begin
    r_second <= s3_second;
    r_last_stage <= s3_last_stage;
    r_out_a <= s3_out_a;
    r_out_b <= s3_trivial ? s3_out_b_trivial : {sum_im[30:15], sum_re[30:15]};
    cross_res_re <= sum_re;
    cross_res_im <= sum_im;
  end

  // Delay the butterflies for the two write words
  always_ff @(posedge clk) begin
    hold <= {r_out_b, r_out_a};
    hold_last_stage <= r_last_stage;
    hold_b <= hold[63:32];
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
        write_word = hold;
      end else begin
        write_word = {hold[63:32], hold_b};
      end
    end else begin
      if (r_last_stage) begin
        write_word = hold;
      end else begin
        write_word = {r_out_a, hold[31:0]};
      end
    end
  end

endmodule
