// Booth multiplier to carry-save form
module phase_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 32
) (
  input  logic               clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  localparam int ROWS = (B_WIDTH + 1) / 2;

  // Rows end in their sign from this bit on. With three sign bits or more the
  // two top bits of the sum are always equal, and only the lower one is kept.
  localparam int SIGN_FROM = A_WIDTH + 2 * ROWS - 1;
  localparam bit SUM_TOP_COPY = WIDTH - SIGN_FROM >= 3;

  logic [A_WIDTH-1:0] a_q;
  logic [B_WIDTH-1:0] b_q;
  logic [2*ROWS:0]    digits;
  logic [WIDTH-1:0]   row [9];
  logic [WIDTH-1:0]   first_sum [3];
  logic [WIDTH-1:0]   first_carry [3];
  logic [WIDTH-1:0]   second_sum [2];
  logic [WIDTH-1:0]   second_carry [2];
  logic [WIDTH-1:0]   third_sum;
  logic [WIDTH-1:0]   third_carry;
  // A sum that keeps one sign bit leaves the top one unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0]   last_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0]   last_carry;

  function automatic logic [WIDTH-1:0] parity(
    input logic [WIDTH-1:0] p,
    input logic [WIDTH-1:0] q,
    input logic [WIDTH-1:0] r
  );
    return p ^ q ^ r;
  endfunction

  function automatic logic [WIDTH-1:0] majority(
    input logic [WIDTH-1:0] p,
    input logic [WIDTH-1:0] q,
    input logic [WIDTH-1:0] r
  );
    return ((p & q) | (p & r) | (q & r)) << 1;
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
  for (genvar g = 0; g < 3; g++) begin : g_first
    assign first_sum[g] = parity(row[3*g], row[3*g + 1], row[3*g + 2]);
    assign first_carry[g] = majority(row[3*g], row[3*g + 1], row[3*g + 2]);
  end

  assign second_sum[0] = parity(first_sum[0], first_carry[0], first_sum[1]);
  assign second_carry[0] = majority(first_sum[0], first_carry[0], first_sum[1]);
  assign second_sum[1] = parity(first_carry[1], first_sum[2], first_carry[2]);
  assign second_carry[1] = majority(first_carry[1], first_sum[2], first_carry[2]);
  assign third_sum = parity(second_sum[0], second_carry[0], second_sum[1]);
  assign third_carry = majority(second_sum[0], second_carry[0], second_sum[1]);
  assign last_sum = parity(third_sum, third_carry, second_carry[1]);
  assign last_carry = majority(third_sum, third_carry, second_carry[1]);

  // leave the final add to the consumer
  always_ff @(posedge clk) begin
    carry <= last_carry;
  end

  if (SUM_TOP_COPY) begin : g_sum_copy
    logic [WIDTH-2:0] sum_low;

    always_ff @(posedge clk) begin
      sum_low <= last_sum[WIDTH-2:0];
    end

    assign sum = {sum_low[WIDTH-2], sum_low};
  end else begin : g_sum
    always_ff @(posedge clk) begin
      sum <= last_sum;
    end
  end

endmodule
