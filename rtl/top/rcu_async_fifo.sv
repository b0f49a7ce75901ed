// Gray-pointer asynchronous FIFO
module rcu_async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_W = 2
) (
  input  logic              write_clk,
  input  logic              write_sync_clk,
  input  logic              write_reset,
  input  logic              write_valid,
  input  logic [WIDTH-1:0]  write_data,
  output logic [ADDR_W:0]   write_used,
  input  logic              read_clk,
  input  logic              read_sync_clk,
  input  logic              read_reset,
  output logic              read_valid,
  output logic [WIDTH-1:0]  read_data,
  input  logic              read_pop
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] mem_q [DEPTH];
  logic [ADDR_W:0]  write_bin_q;
  logic [ADDR_W:0]  write_gray_q;
  logic [ADDR_W:0]  write_bin_next;
  logic [ADDR_W:0]  read_bin_q;
  logic [ADDR_W:0]  read_gray_q;
  logic [ADDR_W:0]  read_bin_next;
  logic [ADDR_W:0]  read_gray_at_write;
  logic [ADDR_W:0]  read_bin_at_write;
  logic [ADDR_W:0]  write_gray_at_read;
  logic             full;
  logic             push;
  logic             pop;

  // Pass read pointer to the write side
  rcu_sync #(
    .WIDTH       (ADDR_W + 1),
    .RESET_VALUE ('0)
  ) u_read_ptr_sync (
    .clk   (write_sync_clk),
    .rst_n (~write_reset),
    .d     (read_gray_q),
    .q     (read_gray_at_write)
  );

  // Pass write pointer to the read side
  rcu_sync #(
    .WIDTH       (ADDR_W + 1),
    .RESET_VALUE ('0)
  ) u_write_ptr_sync (
    .clk   (read_sync_clk),
    .rst_n (~read_reset),
    .d     (write_gray_q),
    .q     (write_gray_at_read)
  );

  // Convert the synchronized read pointer
  always_comb begin
    read_bin_at_write[ADDR_W] = read_gray_at_write[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      read_bin_at_write[i] = read_bin_at_write[i+1] ^ read_gray_at_write[i];
    end
  end

  // Write side
  assign full = (write_gray_q == {~read_gray_at_write[ADDR_W:ADDR_W-1], read_gray_at_write[ADDR_W-2:0]});
  assign write_used = write_bin_q - read_bin_at_write;
  assign push = write_valid & ~full & ~write_reset;
  assign write_bin_next = write_bin_q + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_bin_q <= '0;
      write_gray_q <= '0;
    end else if (push) begin
      write_bin_q <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      mem_q[write_bin_q[ADDR_W-1:0]] <= write_data;
    end
  end

  // Read side
  assign read_valid = (read_gray_q != write_gray_at_read) & ~read_reset;
  assign read_data = mem_q[read_bin_q[ADDR_W-1:0]];
  assign pop = read_pop & read_valid;
  assign read_bin_next = read_bin_q + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_bin_q <= '0;
      read_gray_q <= '0;
    end else if (pop) begin
      read_bin_q <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
