// CORDIC ring
module phase_cordic (
  input  logic        clk,
  input  logic [4:0]  frame,
  input  logic [16:0] x_in,
  input  logic [16:0] y_in,
  output logic [15:0] phase
);

  logic [17:0] x [6];
  logic [17:0] y [6];
  logic [15:0] z [6];
  logic [1:0]  round [4];
  logic        flip;
  logic        insert;

  // derive each stage's round from the frame count
  function automatic logic [1:0] round_of(input logic [4:0] f, input int stage);
    int t;
    t = (int'(f) + 23 - stage) % 24;
    return 2'(t / 6);
  endfunction

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      round[s] = round_of(frame, s);
    end
  end

  // four iteration stages
  for (genvar s = 0; s < 4; s++) begin : g_stage
    phase_cordic_stage #(
      .STAGE (s)
    ) u_stage (
      .clk   (clk),
      .round (round[s]),
      .x_in  (x[s]),
      .y_in  (y[s]),
      .z_in  (z[s]),
      .x_out (x[s + 1]),
      .y_out (y[s + 1]),
      .z_out (z[s + 1])
    );
  end

  // fold the left half plane and close the ring
  assign flip = x_in[16];
  assign insert = frame < 5'd6;

  always_ff @(posedge clk) begin
    x[5] <= x[4];
    y[5] <= y[4];
    z[5] <= z[4];
    if (insert) begin
      x[0] <= flip ? (18'd0 - {{1{x_in[16]}}, x_in}) : {1'b0, x_in};
      y[0] <= flip ? (18'd0 - {{1{y_in[16]}}, y_in}) : {{1{y_in[16]}}, y_in};
      z[0] <= {flip, 15'd0};
    end else begin
      x[0] <= x[5];
      y[0] <= y[5];
      z[0] <= z[5];
    end
  end

  assign phase = z[2];

endmodule
