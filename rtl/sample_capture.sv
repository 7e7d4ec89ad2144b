// Sample bus capture

module sample_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] smp_data,
  input  logic        smp_tag,
  output logic        word_valid,
  output logic [16:0] word
);

  logic [15:0] data_reg;
  logic        tag_reg;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;

  // capture registers at the pads
  // The valid flag keeps the reset value of the capture registers out of the FIFO, where it
  // would look like a sample word to the parser.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_reg   <= 16'd0;
      tag_reg    <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      data_reg   <= smp_data;
      tag_reg    <= smp_tag;
      word_valid <= 1'b1;
    end
  end

  // read -128 as -127 in sample words
  assign sample_i = (!tag_reg && data_reg[7:0] == 8'h80) ? 8'h81 : data_reg[7:0];
  assign sample_q = (!tag_reg && data_reg[15:8] == 8'h80) ? 8'h81 : data_reg[15:8];

  assign word = {tag_reg, sample_q, sample_i};

endmodule
