// Cross-spectrum normalisation
module phase_normalise (
  input  logic [32:0] re,
  input  logic [32:0] im,
  output logic [16:0] x,
  output logic [16:0] y
);

  logic [32:0] re_magnitude;
  logic [32:0] im_magnitude;
  logic [32:0] either;
  logic [4:0]  shift;
  logic [16:0] re_shifted;
  logic [16:0] im_shifted;

  // find the shift that brings both below 2^16
  assign re_magnitude = re[32] ? (~re + 33'd1) : re;
  assign im_magnitude = im[32] ? (~im + 33'd1) : im;
  assign either = re_magnitude | im_magnitude;

  always_comb begin
    shift = '0;
    for (int b = 16; b <= 32; b++) begin
      if (either[b]) begin
        shift = 5'(b - 15);
      end
    end
  end

  // shift arithmetically
  assign re_shifted = 17'($signed(re) >>> shift);
  assign im_shifted = 17'($signed(im) >>> shift);
  assign x = re_shifted;
  assign y = im_shifted;

endmodule
