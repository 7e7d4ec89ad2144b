// Pipelined Booth multiplier
module phase_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                         clk,
  input  logic [A_WIDTH-1:0]           a,
  input  logic [B_WIDTH-1:0]           b,
  output logic [A_WIDTH+B_WIDTH-1:0]   product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS = (B_WIDTH + 1) / 2;

  logic [A_WIDTH-1:0]  a_q;
  logic [B_WIDTH-1:0]  b_q;
  logic [2*ROWS:0]     digits;
  logic [WIDTH-1:0]    row [9];
  logic [WIDTH-1:0]    sum [7];
  logic [WIDTH-1:0]    carry [7];
  logic [WIDTH-1:0]    sum_q;
  logic [WIDTH-1:0]    carry_q;

  function automatic void compress(
    input  logic [WIDTH-1:0] p,
    input  logic [WIDTH-1:0] q,
    input  logic [WIDTH-1:0] r,
    output logic [WIDTH-1:0] s,
    output logic [WIDTH-1:0] c
  );
    s = p ^ q ^ r;
    c = ((p & q) | (p & r) | (q & r)) << 1;
  endfunction

  // register the operands
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // form the Booth partial products
  assign digits = {{(2*ROWS - B_WIDTH){b_q[B_WIDTH-1]}}, b_q, 1'b0};

  always_comb begin
    for (int r = 0; r < 9; r++) begin
      row[r] = '0;
    end
    for (int r = 0; r < ROWS; r++) begin
      logic [2:0]         code;
      logic               negate;
      logic               single;
      logic               double;
      logic [A_WIDTH:0]   magnitude;
      code = digits[2*r +: 3];
      negate = code[2];
      single = code[1] ^ code[0];
      double = (code == 3'b011) || (code == 3'b100);
      magnitude = ({(A_WIDTH + 1){single}} & {a_q[A_WIDTH-1], a_q})
                | ({(A_WIDTH + 1){double}} & {a_q, 1'b0});
      magnitude = magnitude ^ {(A_WIDTH + 1){negate}};
      row[r] = WIDTH'($signed(magnitude)) << (2 * r);
      row[8][2*r] = negate;
    end
  end

  // reduce to sum and carry
  always_comb begin
    compress(row[0], row[1], row[2], sum[0], carry[0]);
    compress(row[3], row[4], row[5], sum[1], carry[1]);
    compress(row[6], row[7], row[8], sum[2], carry[2]);
    compress(sum[0], carry[0], sum[1], sum[3], carry[3]);
    compress(carry[1], sum[2], carry[2], sum[4], carry[4]);
    compress(sum[3], carry[3], sum[4], sum[5], carry[5]);
    compress(sum[5], carry[5], carry[4], sum[6], carry[6]);
  end

  always_ff @(posedge clk) begin
    sum_q <= sum[6];
    carry_q <= carry[6];
  end

  // add the two rows
  always_ff @(posedge clk) begin
    product <= sum_q + carry_q;
  end

endmodule
