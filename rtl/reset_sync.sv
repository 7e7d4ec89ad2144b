// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  // assert asynchronously, release on the second clock edge
  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // hand reset straight to the flops during scan test
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
