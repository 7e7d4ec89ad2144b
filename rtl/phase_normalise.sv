// Cross-spectrum normalisation
module phase_normalise (
  input  logic        clk,
  input  logic [32:0] re,
  input  logic [32:0] im,
  input  logic [32:0] re_late,
  input  logic [32:0] im_late,
  output logic [16:0] x,
  output logic [16:0] y
);

  logic [32:0]  re_ones;
  logic [32:0]  im_ones;
  logic [32:16] re_top;
  logic [32:16] im_top;
  logic         re_negative;
  logic         im_negative;
  logic         re_low_full;
  logic         im_low_full;
  logic [32:16] re_above;
  logic [32:16] im_above;
  logic [32:16] above;
  logic [4:0]   shift;
  logic [4:0]   shift_q;

  // A negative value v is -v = ~v + 1, so it reaches 2^b when ~v is at
  // least 2^b - 1. Test that instead of negating, to keep the carry chain
  // out of these stages.
  assign re_ones = re ^ {33{re[32]}};
  assign im_ones = im ^ {33{im[32]}};

  // keep the upper bits and whether the lower ones are all set
  always_ff @(posedge clk) begin
    re_top <= re_ones[32:16];
    im_top <= im_ones[32:16];
    re_negative <= re[32];
    im_negative <= im[32];
    re_low_full <= &re_ones[15:0];
    im_low_full <= &im_ones[15:0];
  end

  // find the shift that brings both below 2^16
  always_comb begin
    for (int b = 16; b <= 32; b++) begin
      re_above[b] = (|(re_top >> (b - 16)))
                 || (re_negative && re_low_full && (&(re_top | ~((17'd1 << (b - 16)) - 17'd1))));
      im_above[b] = (|(im_top >> (b - 16)))
                 || (im_negative && im_low_full && (&(im_top | ~((17'd1 << (b - 16)) - 17'd1))));
    end
  end

  assign above = re_above | im_above;

  always_comb begin
    shift = '0;
    for (int b = 16; b <= 32; b++) begin
      if (above[b]) begin
        shift = 5'(b - 15);
      end
    end
  end

  always_ff @(posedge clk) begin
    shift_q <= shift;
  end

  // shift the same pair, selected again, arithmetically
  assign x = 17'($signed(re_late) >>> shift_q);
  assign y = 17'($signed(im_late) >>> shift_q);

endmodule
