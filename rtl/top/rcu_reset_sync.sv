// Reset synchronizer
module rcu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // Assert at the next edge and release through two stages
  rcu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_async_n),
    .d     (1'b1),
    .q     (rst_sync_n)
  );

endmodule
