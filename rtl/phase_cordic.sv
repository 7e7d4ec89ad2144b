// CORDIC ring
module phase_cordic (
  input  logic        clk,
  input  logic        insert,
  input  logic [16:0] x_in,
  input  logic [16:0] y_in,
  output logic [15:0] phase
);

  logic [17:0] x [6];
  logic [17:0] y [6];
  logic [15:0] z [6];
  logic [3:0]  round [6];
  logic        up [6];
  logic        flip;
  logic [17:0] x_start;
  logic [17:0] y_start;

  // run four iteration stages, each with the one-hot round that travels
  // with its pair
  for (genvar s = 0; s < 4; s++) begin : g_stage
    phase_cordic_stage #(
      .STAGE (s)
    ) u_stage (
      .clk   (clk),
      .round (round[s]),
      .x_in  (x[s]),
      .y_in  (y[s]),
      .z_in  (z[s]),
      .up_in (up[s]),
      .x_out (x[s + 1]),
      .y_out (y[s + 1]),
      .z_out (z[s + 1]),
      .up_out (up[s + 1])
    );
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      round[s + 1] <= round[s];
    end
  end

  // fold the left half plane and close the ring
  assign flip = x_in[16];
  assign x_start = flip ? (18'd0 - {{1{x_in[16]}}, x_in}) : {1'b0, x_in};
  assign y_start = flip ? (18'd0 - {{1{y_in[16]}}, y_in}) : {{1{y_in[16]}}, y_in};

  always_ff @(posedge clk) begin
    x[5] <= x[4];
    y[5] <= y[4];
    z[5] <= z[4];
    round[5] <= round[4];
    up[5] <= up[4];
    if (insert) begin
      x[0] <= x_start;
      y[0] <= y_start;
      z[0] <= {flip, 15'd0};
      round[0] <= 4'b0001;
      up[0] <= !y_start[17];
    end else begin
      x[0] <= x[5];
      y[0] <= y[5];
      z[0] <= z[5];
      round[0] <= {round[5][2:0], round[5][3]};
      up[0] <= up[5];
    end
  end

  assign phase = z[2];

endmodule
