// CORDIC vectoring stage
module phase_cordic_stage #(
  parameter int STAGE = 0
) (
  input  logic        clk,
  input  logic [1:0]  round,
  input  logic [17:0] x_in,
  input  logic [17:0] y_in,
  input  logic [15:0] z_in,
  output logic [17:0] x_out,
  output logic [17:0] y_out,
  output logic [15:0] z_out
);

  localparam logic [15:0] ANGLE [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd0, 16'd0
  };

  logic [17:0] x_shifted;
  logic [17:0] y_shifted;
  logic [15:0] angle;
  logic        down;

  // select this round's shift and angle
  always_comb begin
    case (round)
      2'd0: begin
        x_shifted = x_in >> STAGE;
        y_shifted = 18'($signed(y_in) >>> STAGE);
        angle = ANGLE[STAGE];
      end
      2'd1: begin
        x_shifted = x_in >> (STAGE + 4);
        y_shifted = 18'($signed(y_in) >>> (STAGE + 4));
        angle = ANGLE[STAGE + 4];
      end
      2'd2: begin
        x_shifted = x_in >> (STAGE + 8);
        y_shifted = 18'($signed(y_in) >>> (STAGE + 8));
        angle = ANGLE[STAGE + 8];
      end
      default: begin
        x_shifted = x_in >> (STAGE + 12);
        y_shifted = 18'($signed(y_in) >>> (STAGE + 12));
        angle = ANGLE[STAGE + 12];
      end
    endcase
  end

  // rotate toward the x axis
  assign down = y_in[17];

  always_ff @(posedge clk) begin
    x_out <= x_in + (y_shifted ^ {18{down}}) + 18'(down);
    y_out <= y_in + (x_shifted ^ {18{!down}}) + 18'(!down);
    z_out <= z_in + (angle ^ {16{down}}) + 16'(down);
  end

endmodule
