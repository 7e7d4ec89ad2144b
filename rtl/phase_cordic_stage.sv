// CORDIC vectoring stage
module phase_cordic_stage #(
  parameter int STAGE = 0
) (
  input  logic        clk,
  input  logic [3:0]  round,
  input  logic [17:0] x_in,
  input  logic [17:0] y_in,
  input  logic [15:0] z_in,
  input  logic        up_in,
  output logic [17:0] x_out,
  output logic [17:0] y_out,
  output logic [15:0] z_out,
  output logic        up_out
);

  // Look up the arctangent of 2^-index
  function automatic logic [15:0] angle_of(input int index);
    case (index)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  logic [17:0] x_shifted;
  logic [17:0] y_shifted;
  logic [15:0] angle;
  logic        down;
  logic [17:0] y_next;

  // select this round's shift and angle
  always_comb begin
    x_shifted = '0;
    y_shifted = '0;
    angle = '0;
    for (int r = 0; r < 4; r++) begin
      x_shifted = x_shifted | ({18{round[r]}} & (x_in >> (STAGE + 4 * r)));
      y_shifted = y_shifted | ({18{round[r]}} & 18'($signed(y_in) >>> (STAGE + 4 * r)));
      angle = angle | ({16{round[r]}} & angle_of(STAGE + 4 * r));
    end
  end

  // rotate toward the x axis
  assign down = y_in[17];
  assign y_next = y_in + (x_shifted ^ {18{!down}}) + 18'(!down);

  always_ff @(posedge clk) begin
    x_out <= x_in + (y_shifted ^ {18{down}}) + 18'(down);
    y_out <= y_next;
    z_out <= z_in + (angle ^ {16{!up_in}}) + 16'(!up_in);
  end

  // Keep the inverse of the sign in a flop of its own for the next stage's
  // angle sum, to take that load off the sign bit. Being inverted, it is not
  // merged with the sign bit in synthesis.
  always_ff @(posedge clk) begin
    up_out <= !y_next[17];
  end

endmodule
