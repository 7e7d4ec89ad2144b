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

  logic [15:0] data_q;
  logic        valid_q;
  logic        frame_q;

  // take one word in every cycle once out of reset
  assign fifo_ready = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q  <= 16'd0;
      valid_q <= 1'b0;
      frame_q <= 1'b0;
    end else if (fifo_valid) begin
      data_q  <= fifo_word[15:0];
      valid_q <= 1'b1;
      frame_q <= fifo_word[16];
    end else begin
      data_q  <= 16'd0;
      valid_q <= 1'b0;
      frame_q <= 1'b0;
    end
  end

  // hold the bus at 0 while in reset
  // In a two-state simulation the reset synchroniser can start low, so its output need not fall
  // with rst_n and the registers would clear only at the first io_clk edge. Gating by the reset
  // level clears the bus at once.
  assign res_data  = data_q & {16{rst_n}};
  assign res_valid = valid_q & rst_n;
  assign res_frame = frame_q & rst_n;

endmodule
