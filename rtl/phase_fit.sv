// Unwrap and direction fit
module phase_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        pipe_clk,
  input  logic        phase_clk,
  input  logic [4:0]  frame_next,
  input  logic [15:0] phase_in,
  input  logic [95:0] position,
  input  logic [95:0] fit_l,
  input  logic [95:0] fit_m,
  output logic        store_step,
  output logic [15:0] dir_l,
  output logic [15:0] dir_m
);

  logic [15:0] phase [12];

  // schedule, decoded one cycle ahead
  // Frame 22 starts no step.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] frame_hot_d;
  logic [23:0] frame_hot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  pair_window_d;
  logic [7:0]  pair_window;
  logic        coarse_phase_four_d;
  logic        coarse_phase_four;
  logic        coarse_l0_d;
  logic        coarse_m0_d;
  logic        coarse_init_d;
  logic        coarse_round_d;
  logic        coarse_l0;
  logic        coarse_m0;
  logic        coarse_init;
  logic        coarse_round;
  logic [5:0]  coarse_gl;
  logic [5:0]  coarse_gm;
  logic [5:0]  coarse_pos;
  logic [5:0]  coarse_phase;
  logic [4:0]  coarse_store;
  logic [5:0]  pair [3];
  logic [5:0]  fine_gl;
  logic [5:0]  fine_gm;
  logic        fine_init_l;
  logic        fine_init_m;
  logic [1:0]  fine_store;

  // coarse products and sums
  logic [15:0] coarse_a;
  logic [15:0] coarse_b;
  logic [33:0] coarse_sum;
  logic [33:0] coarse_carry;
  logic [33:0] coarse_base_sum;
  logic [33:0] coarse_base_carry;
  logic [33:0] coarse_mid_sum;
  logic [33:0] coarse_mid_carry;
  logic [33:0] coarse_acc_sum;
  logic [33:0] coarse_acc_carry;
  logic [17:0] coarse_low;
  logic [16:0] coarse_low_q;
  logic        coarse_low_carry_q;
  logic [16:0] coarse_high_sum_q;
  logic [16:0] coarse_high_carry_q;
  logic [16:0] coarse_high;
  logic [4:0]  coarse_store_clk;
  logic [20:0] coarse_l;
  logic [20:0] coarse_m;
  logic [32:0] projection_1;
  logic [32:0] projection_2;
  logic [32:0] projection_3;
  logic [15:0] l0;
  logic [15:0] m0;

  // turns
  logic [11:0] pair_a0;
  logic [11:0] pair_b0;
  logic [2:0]  pair_phase0;
  logic [1:0]  turns_low;
  logic [1:0]  turns_low_carry;
  logic [11:0] pair_a1;
  logic [11:0] pair_b1;
  logic [11:0] pair_phase1;
  logic [1:0]  turns_mid;
  logic [1:0]  turns_mid_carry;
  logic [9:0]  pair_a2;
  logic [9:0]  pair_b2;
  logic        pair_phase2;
  logic [8:0]  turns;

  // fine products and sums
  logic [15:0] fine_a;
  logic [25:0] fine_sum;
  logic [25:0] fine_carry;
  logic [28:0] fine_base_sum;
  logic [28:0] fine_base_carry;
  logic [28:0] fine_mid_sum;
  logic [28:0] fine_mid_carry;
  logic [28:0] fine_acc_sum;
  logic [28:0] fine_acc_carry;
  logic [19:0] fine_low;
  logic [18:0] fine_low_q;
  logic        fine_low_carry_q;
  logic [9:0]  fine_high_sum_q;
  logic [9:0]  fine_high_carry_q;
  logic [9:0]  fine_high;
  logic [1:0]  fine_store_clk;

  function automatic logic [15:0] field(input logic [95:0] v, input int k);
    return v[16*k +: 16];
  endfunction

  function automatic logic [15:0] saturate(input logic [20:0] v);
    if (v[20:15] == {6{v[20]}}) begin
      return v[15:0];
    end else if (v[20]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  function automatic logic [15:0] saturate_fine(input logic [28:0] v);
    if (v[28:15] == {14{v[28]}}) begin
      return v[15:0];
    end else if (v[28]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  function automatic logic is_frame(input logic [4:0] f, input int first, input int count);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < count; i++) begin
      hit = hit | (f == 5'((first + i) % 24));
    end
    return hit;
  endfunction

  // Decode the next frame's steps into flops, to keep the frame count off
  // the datapath. The schedule repeats every 24 frames, and an echo takes
  // two of them here. Its l products go into the wide multiplier in frames
  // 23 to 4, its m products in 5 to 10 and the positions in 14 to 19. In the
  // second frame its turns are summed in 3 to 16 and the fine products
  // issued in 5 to 16, l is stored in 14 and m in 20.
  // Each set of frames has one flop. Steps that fall in the same frames
  // share it, since synthesis would merge their flops anyway.
  always_comb begin
    for (int f = 0; f < 24; f++) begin
      frame_hot_d[f] = is_frame(frame_next, f, 1);
    end
    for (int w = 0; w < 8; w++) begin
      pair_window_d[w] = is_frame(frame_next, 3 + w, 1) | is_frame(frame_next, 9 + w, 1);
    end
    coarse_phase_four_d = is_frame(frame_next, 23, 5) | is_frame(frame_next, 9, 1);
    coarse_l0_d = is_frame(frame_next, 14, 1) | is_frame(frame_next, 16, 1) | is_frame(frame_next, 18, 1);
    coarse_m0_d = is_frame(frame_next, 15, 1) | is_frame(frame_next, 17, 1) | is_frame(frame_next, 19, 1);
    coarse_round_d = is_frame(frame_next, 1, 1) | is_frame(frame_next, 7, 1);
    coarse_init_d = coarse_round_d | is_frame(frame_next, 16, 1) | is_frame(frame_next, 18, 1)
                  | is_frame(frame_next, 20, 1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_hot <= '0;
      pair_window <= '0;
      coarse_phase_four <= 1'b0;
      coarse_l0 <= 1'b0;
      coarse_m0 <= 1'b0;
      coarse_init <= 1'b0;
      coarse_round <= 1'b0;
    end else begin
      frame_hot <= frame_hot_d;
      pair_window <= pair_window_d;
      coarse_phase_four <= coarse_phase_four_d;
      coarse_l0 <= coarse_l0_d;
      coarse_m0 <= coarse_m0_d;
      coarse_init <= coarse_init_d;
      coarse_round <= coarse_round_d;
    end
  end

  // name the steps
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      coarse_gl[k] = frame_hot[(23 + k) % 24];
      coarse_gm[k] = frame_hot[5 + k];
      coarse_pos[k] = frame_hot[14 + k];
      fine_gl[k] = frame_hot[5 + k];
      fine_gm[k] = frame_hot[11 + k];
      for (int j = 0; j < 3; j++) begin
        pair[j][k] = pair_window[k + j];
      end
    end
    for (int k = 0; k < 4; k++) begin
      coarse_phase[k] = frame_hot[5 + k];
    end
    coarse_phase[4] = coarse_phase_four;
    coarse_phase[5] = pair_window[1];
    coarse_store = {frame_hot[23], frame_hot[21], frame_hot[19], frame_hot[14], frame_hot[8]};
    fine_init_l = frame_hot[7];
    fine_init_m = frame_hot[13];
    fine_store = {frame_hot[20], frame_hot[14]};
  end

  // shift in the phases as the ring gives them
  always_ff @(posedge phase_clk) begin
    for (int k = 0; k < 11; k++) begin
      phase[k] <= phase[k + 1];
    end
    phase[11] <= phase_in;
  end

  // pick operands for the wide multiplier
  assign l0 = saturate(coarse_l);
  assign m0 = saturate(coarse_m);

  always_comb begin
    coarse_a = '0;
    coarse_b = '0;
    for (int k = 0; k < 6; k++) begin
      coarse_a = coarse_a | ({16{coarse_gl[k]}} & field(fit_l, k))
                          | ({16{coarse_gm[k]}} & field(fit_m, k))
                          | ({16{coarse_pos[k]}} & field(position, k));
      coarse_b = coarse_b | ({16{coarse_phase[k]}} & phase[6 + k]);
    end
    coarse_b = coarse_b | ({16{coarse_l0}} & l0) | ({16{coarse_m0}} & m0);
  end

  phase_mult #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .WIDTH   (34)
  ) u_coarse (
    .clk   (pipe_clk),
    .a     (coarse_a),
    .b     (coarse_b),
    .sum   (coarse_sum),
    .carry (coarse_carry)
  );

  // accumulate in carry-save form, starting from the rounding constant
  assign coarse_base_sum = coarse_init ? (coarse_round ? 34'd4096 : 34'd0) : coarse_acc_sum;
  assign coarse_base_carry = coarse_init ? 34'd0 : coarse_acc_carry;
  assign coarse_mid_sum = coarse_base_sum ^ coarse_base_carry ^ coarse_sum;
  assign coarse_mid_carry = ((coarse_base_sum & coarse_base_carry) | (coarse_base_sum & coarse_sum)
                          | (coarse_base_carry & coarse_sum)) << 1;

  always_ff @(posedge pipe_clk) begin
    coarse_acc_sum <= coarse_mid_sum ^ coarse_mid_carry ^ coarse_carry;
    coarse_acc_carry <= ((coarse_mid_sum & coarse_mid_carry) | (coarse_mid_sum & coarse_carry)
                      | (coarse_mid_carry & coarse_carry)) << 1;
  end

  // resolve the sum over two cycles
  assign coarse_low = {1'b0, coarse_acc_sum[16:0]} + {1'b0, coarse_acc_carry[16:0]};

  always_ff @(posedge pipe_clk) begin
    coarse_low_q <= coarse_low[16:0];
    coarse_low_carry_q <= coarse_low[17];
    coarse_high_sum_q <= coarse_acc_sum[33:17];
    coarse_high_carry_q <= coarse_acc_carry[33:17];
  end

  assign coarse_high = coarse_high_sum_q + coarse_high_carry_q + 17'(coarse_low_carry_q);

  for (genvar g = 0; g < 5; g++) begin : g_coarse_store
    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && coarse_store[g]),
      .test_enable (scan_en),
      .gated_clk   (coarse_store_clk[g])
    );
  end

  always_ff @(posedge coarse_store_clk[0]) begin
    coarse_l <= {coarse_high, coarse_low_q[16:13]};
  end

  always_ff @(posedge coarse_store_clk[1]) begin
    coarse_m <= {coarse_high, coarse_low_q[16:13]};
  end

  always_ff @(posedge coarse_store_clk[2]) begin
    projection_1 <= {coarse_high[15:0], coarse_low_q};
  end

  always_ff @(posedge coarse_store_clk[3]) begin
    projection_2 <= {coarse_high[15:0], coarse_low_q};
  end

  always_ff @(posedge coarse_store_clk[4]) begin
    projection_3 <= {coarse_high[15:0], coarse_low_q};
  end

  // Count each pair's turns as (P_a - P_b - 512 phi + 2^24 + 256) >>> 25,
  // which folds the prediction and its rounding into one sum. The sum is
  // resolved in three slices on consecutive cycles, and each slice selects
  // its own bits of the operands, which hold still meanwhile.
  always_comb begin
    pair_a0 = ({12{pair[0][3] | pair[0][4]}} & projection_1[11:0])
            | ({12{pair[0][5]}} & projection_2[11:0]);
    pair_b0 = ({12{pair[0][0]}} & projection_1[11:0])
            | ({12{pair[0][1] | pair[0][3]}} & projection_2[11:0])
            | ({12{pair[0][2] | pair[0][4] | pair[0][5]}} & projection_3[11:0]);
    pair_phase0 = '0;
    for (int k = 0; k < 6; k++) begin
      pair_phase0 = pair_phase0 | ({3{pair[0][k]}} & phase[k][2:0]);
    end
  end

  assign turns_low = 2'(({2'd0, pair_a0} + {2'd0, ~pair_b0} + {2'd0, ~pair_phase0, 9'd0} + 14'h301) >> 12);

  always_comb begin
    pair_a1 = ({12{pair[1][3] | pair[1][4]}} & projection_1[23:12])
            | ({12{pair[1][5]}} & projection_2[23:12]);
    pair_b1 = ({12{pair[1][0]}} & projection_1[23:12])
            | ({12{pair[1][1] | pair[1][3]}} & projection_2[23:12])
            | ({12{pair[1][2] | pair[1][4] | pair[1][5]}} & projection_3[23:12]);
    pair_phase1 = '0;
    for (int k = 0; k < 6; k++) begin
      pair_phase1 = pair_phase1 | ({12{pair[1][k]}} & phase[k][14:3]);
    end
  end

  assign turns_mid = 2'(({2'd0, pair_a1} + {2'd0, ~pair_b1} + {2'd0, ~pair_phase1} + {12'd0, turns_low_carry}) >> 12);

  always_comb begin
    pair_a2 = ({10{pair[2][3] | pair[2][4]}} & {projection_1[32], projection_1[32:24]})
            | ({10{pair[2][5]}} & {projection_2[32], projection_2[32:24]});
    pair_b2 = ({10{pair[2][0]}} & {projection_1[32], projection_1[32:24]})
            | ({10{pair[2][1] | pair[2][3]}} & {projection_2[32], projection_2[32:24]})
            | ({10{pair[2][2] | pair[2][4] | pair[2][5]}} & {projection_3[32], projection_3[32:24]});
    pair_phase2 = 1'b0;
    for (int k = 0; k < 6; k++) begin
      pair_phase2 = pair_phase2 | (pair[2][k] & phase[k][15]);
    end
  end

  assign turns = 9'((pair_a2 + ~pair_b2 + {10{~pair_phase2}} + 10'd1 + {8'd0, turns_mid_carry}) >> 1);

  always_ff @(posedge pipe_clk) begin
    turns_low_carry <= turns_low;
    turns_mid_carry <= turns_mid;
  end

  // pick operands for the narrow multiplier
  always_comb begin
    fine_a = '0;
    for (int k = 0; k < 6; k++) begin
      fine_a = fine_a | ({16{fine_gl[k]}} & field(fit_l, k)) | ({16{fine_gm[k]}} & field(fit_m, k));
    end
  end

  phase_mult #(
    .A_WIDTH (16),
    .B_WIDTH (9),
    .WIDTH   (26)
  ) u_fine (
    .clk   (pipe_clk),
    .a     (fine_a),
    .b     (turns),
    .sum   (fine_sum),
    .carry (fine_carry)
  );

  // add eight times the turns to the coarse result, in carry-save form
  always_comb begin
    fine_base_sum = fine_acc_sum;
    fine_base_carry = fine_acc_carry;
    if (fine_init_l) begin
      fine_base_sum = 29'($signed(coarse_l));
      fine_base_carry = '0;
    end else if (fine_init_m) begin
      fine_base_sum = 29'($signed(coarse_m));
      fine_base_carry = '0;
    end
  end

  assign fine_mid_sum = fine_base_sum ^ fine_base_carry ^ {fine_sum, 3'd0};
  assign fine_mid_carry = ((fine_base_sum & fine_base_carry) | (fine_base_sum & {fine_sum, 3'd0})
                        | (fine_base_carry & {fine_sum, 3'd0})) << 1;

  always_ff @(posedge pipe_clk) begin
    fine_acc_sum <= fine_mid_sum ^ fine_mid_carry ^ {fine_carry, 3'd0};
    fine_acc_carry <= ((fine_mid_sum & fine_mid_carry) | (fine_mid_sum & {fine_carry, 3'd0})
                    | (fine_mid_carry & {fine_carry, 3'd0})) << 1;
  end

  // resolve and saturate over two cycles
  assign fine_low = {1'b0, fine_acc_sum[18:0]} + {1'b0, fine_acc_carry[18:0]};

  always_ff @(posedge pipe_clk) begin
    fine_low_q <= fine_low[18:0];
    fine_low_carry_q <= fine_low[19];
    fine_high_sum_q <= fine_acc_sum[28:19];
    fine_high_carry_q <= fine_acc_carry[28:19];
  end

  assign fine_high = fine_high_sum_q + fine_high_carry_q + 10'(fine_low_carry_q);

  for (genvar g = 0; g < 2; g++) begin : g_fine_store
    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && fine_store[g]),
      .test_enable (scan_en),
      .gated_clk   (fine_store_clk[g])
    );
  end

  always_ff @(posedge fine_store_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      dir_l <= '0;
    end else begin
      dir_l <= saturate_fine({fine_high, fine_low_q});
    end
  end

  always_ff @(posedge fine_store_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      dir_m <= '0;
    end else begin
      dir_m <= saturate_fine({fine_high, fine_low_q});
    end
  end

  assign store_step = fine_store[0];

endmodule
