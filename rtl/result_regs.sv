// Result bus registers

module result_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [16:0] fifo_word,
  output logic [15:0] res_data,
  output logic        res_valid,
  output logic        res_frame
);

  // take one word in every cycle once out of reset
  assign fifo_ready = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data  <= 16'd0;
      res_valid <= 1'b0;
      res_frame <= 1'b0;
    end else if (fifo_valid) begin
      res_data  <= fifo_word[15:0];
      res_valid <= 1'b1;
      res_frame <= fifo_word[16];
    end else begin
      res_data  <= 16'd0;
      res_valid <= 1'b0;
      res_frame <= 1'b0;
    end
  end

endmodule
