// Asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 17,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [ADDR-1:0]  wr_bin;
  logic [ADDR:0]    wr_bin_next;
  logic [ADDR:0]    wr_gray;
  logic [ADDR-1:0]  rd_bin;
  logic [ADDR:0]    rd_bin_next;
  logic [ADDR:0]    rd_gray;
  logic [ADDR:0]    rd_gray_at_wr;
  logic [ADDR:0]    wr_gray_at_rd;
  logic             rd_alive;
  logic             wr_alive;
  logic             full;
  logic             empty;
  logic             push;
  logic             pop;

  // see the other side leave reset before moving anything
  // Each side is held by its own reset, so only the other side's reset needs synchronising here.
  sync_cell u_rd_alive (
    .clk   (wr_clk),
    .rst_n (rd_rst_n),
    .d     (1'b1),
    .q     (rd_alive)
  );

  sync_cell u_wr_alive (
    .clk   (rd_clk),
    .rst_n (wr_rst_n),
    .d     (1'b1),
    .q     (wr_alive)
  );

  // write side
  assign full = wr_gray == {~rd_gray_at_wr[ADDR:ADDR-1], rd_gray_at_wr[ADDR-2:0]};
  assign wr_ready = rd_alive & ~full;
  assign push = wr_valid & wr_ready;

  // count in binary below the wrap bit
  // The top bit of a Gray count equals that of the binary count, so only wr_gray holds it.
  assign wr_bin_next = {wr_gray[ADDR], wr_bin} + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (push) begin
      mem[wr_bin] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin_next[ADDR-1:0];
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // read side
  assign empty = rd_gray == wr_gray_at_rd;
  assign rd_valid = wr_alive & ~empty;
  assign pop = rd_valid & rd_ready;
  assign rd_bin_next = {rd_gray[ADDR], rd_bin} + 1'b1;
  assign rd_data = mem[rd_bin];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next[ADDR-1:0];
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // pointer synchronisers
  for (genvar i = 0; i <= ADDR; i++) begin : g_ptr_sync
    sync_cell u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_at_wr[i])
    );

    sync_cell u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_at_rd[i])
    );
  end

endmodule
