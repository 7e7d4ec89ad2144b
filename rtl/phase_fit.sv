// Unwrap and direction fit
module phase_fit (
  input  logic        clk,
  input  logic        phase_clk,
  input  logic [4:0]  frame,
  input  logic [15:0] phase_in,
  input  logic [95:0] position,
  input  logic [95:0] fit_l,
  input  logic [95:0] fit_m,
  output logic [15:0] dir_l,
  output logic [15:0] dir_m
);

  logic [15:0]        phase [12];
  logic [15:0]        coarse_a;
  logic [15:0]        coarse_b;
  logic [31:0]        coarse_product;
  logic [15:0]        fine_a;
  logic [8:0]         fine_b;
  logic [24:0]        fine_product;
  logic signed [33:0] sum_l;
  logic signed [33:0] sum_m;
  logic [15:0]        l0;
  logic [15:0]        m0;
  logic signed [32:0] partial;
  logic signed [32:0] projection [4];
  logic signed [33:0] difference;
  logic signed [24:0] predicted;
  logic signed [24:0] offset;
  logic [8:0]         turns;
  logic signed [28:0] fine_l;
  logic signed [28:0] fine_sum;
  logic               coarse_first;
  logic signed [33:0] coarse_base;
  logic signed [33:0] coarse_sum;
  logic signed [32:0] projection_sum;
  logic signed [28:0] fine_m;
  logic [1:0]         pair_a [6];
  logic [1:0]         pair_b [6];

  function automatic logic [15:0] saturate(input logic signed [28:0] v);
    if (v > 29'sd32767) begin
      return 16'h7FFF;
    end else if (v < -29'sd32768) begin
      return 16'h8000;
    end else begin
      return v[15:0];
    end
  endfunction

  function automatic logic [15:0] field(input logic [95:0] v, input int k);
    return v[16*k +: 16];
  endfunction

  // shift in the phases as the ring gives them
  always_ff @(posedge phase_clk) begin
    for (int k = 0; k < 11; k++) begin
      phase[k] <= phase[k + 1];
    end
    phase[11] <= phase_in;
  end

  // pick operands for the wide multiplier
  always_comb begin
    coarse_a = '0;
    coarse_b = '0;
    if (frame >= 5'd3 && frame <= 5'd14) begin
      coarse_a = frame[0] ? field(fit_l, (int'(frame) - 3) / 2) : field(fit_m, (int'(frame) - 3) / 2);
      coarse_b = phase[6 + (int'(frame) - 3) / 2];
    end else if (frame >= 5'd17 && frame <= 5'd22) begin
      coarse_a = field(position, int'(frame) - 17);
      coarse_b = frame[0] ? l0 : m0;
    end
  end

  phase_mult #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_coarse (
    .clk     (clk),
    .a       (coarse_a),
    .b       (coarse_b),
    .product (coarse_product)
  );

  // accumulate the coarse sums with the rounding constant
  assign coarse_first = (frame == 5'd6) || (frame == 5'd7);
  assign coarse_base = coarse_first ? 34'sd4096 : (frame[0] ? sum_m : sum_l);
  assign coarse_sum = coarse_base + 34'($signed(coarse_product));

  always_ff @(posedge clk) begin
    if (frame >= 5'd6 && frame <= 5'd16 && !frame[0]) begin
      sum_l <= coarse_sum;
    end
    if (frame >= 5'd7 && frame <= 5'd17 && frame[0]) begin
      sum_m <= coarse_sum;
    end
  end

  assign l0 = saturate(29'(sum_l >>> 13));
  assign m0 = saturate(29'(sum_m >>> 13));

  // project the antenna positions on the coarse direction
  assign projection_sum = partial + 33'($signed(coarse_product));

  always_ff @(posedge clk) begin
    if (frame == 5'd20 || frame == 5'd22 || frame == 5'd0) begin
      partial <= 33'($signed(coarse_product));
    end
    if (frame == 5'd21) begin
      projection[1] <= projection_sum;
    end
    if (frame == 5'd23) begin
      projection[2] <= projection_sum;
    end
    if (frame == 5'd1) begin
      projection[3] <= projection_sum;
    end
  end

  assign projection[0] = '0;
  assign pair_a = '{2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2};
  assign pair_b = '{2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3};

  // predict each pair's phase, then count its turns
  always_comb begin
    int k;
    k = (int'(frame) - 2) / 2;
    if (k > 5) begin
      k = 5;
    end
    difference = 34'(projection[pair_a[k]]) - 34'(projection[pair_b[k]]) + 34'sd256;
  end

  always_comb begin
    int k;
    k = (int'(frame) - 3) / 2;
    if (k > 5) begin
      k = 5;
    end
    offset = predicted - 25'($signed(phase[k])) + 25'sd32768;
  end

  always_ff @(posedge clk) begin
    if (frame >= 5'd2 && frame <= 5'd12 && !frame[0]) begin
      predicted <= 25'(difference >>> 9);
    end
    if (frame >= 5'd3 && frame <= 5'd13 && frame[0]) begin
      turns <= 9'(offset >>> 16);
    end
  end

  // pick operands for the narrow multiplier
  always_comb begin
    fine_a = '0;
    fine_b = turns;
    if (frame >= 5'd4 && frame <= 5'd15) begin
      fine_a = frame[0] ? field(fit_m, (int'(frame) - 4) / 2) : field(fit_l, (int'(frame) - 4) / 2);
    end
  end

  phase_mult #(
    .A_WIDTH (16),
    .B_WIDTH (9)
  ) u_fine (
    .clk     (clk),
    .a       (fine_a),
    .b       (fine_b),
    .product (fine_product)
  );

  // add the whole turns to the coarse result
  assign fine_sum = (frame[0] ? fine_l : fine_m) + (29'($signed(fine_product)) <<< 3);

  always_ff @(posedge clk) begin
    if (frame == 5'd5) begin
      fine_l <= 29'(sum_l >>> 13);
      fine_m <= 29'(sum_m >>> 13);
    end
    if (frame >= 5'd7 && frame <= 5'd17 && frame[0]) begin
      fine_l <= fine_sum;
    end
    if (frame >= 5'd8 && frame <= 5'd18 && !frame[0]) begin
      fine_m <= fine_sum;
    end
  end

  assign dir_l = saturate(fine_l);
  assign dir_m = saturate(fine_m);

endmodule
