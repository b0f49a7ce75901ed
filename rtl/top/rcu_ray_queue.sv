// Ray queue
module rcu_ray_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Rays in
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_ready,

  // Head ray out
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_pop,
  output logic         empty,

  // BIST access
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] sram_rdata
);

  logic [6:0]   count_q;
  logic         sram_empty_q;
  logic         sram_full_q;
  logic [5:0]   write_addr_q;
  logic [5:0]   read_addr_q;
  logic         read_q;
  logic [255:0] buffer_q [2];
  logic         buffer_head_q;
  logic         buffer_tail_q;
  logic [1:0]   buffer_count_q;
  logic [1:0]   buffer_space_used;
  logic         bypass;
  logic         write;
  logic         read;
  logic         push;
  logic [255:0] push_data;
  logic         sram_ce;
  logic [5:0]   sram_addr;

  // Give a write priority over a read
  assign in_ready = ~sram_full_q;
  assign bypass = in_valid & sram_empty_q & ~read_q & ((buffer_count_q != 2'd2) | out_pop);
  assign write = in_valid & in_ready & ~bypass;
  assign buffer_space_used = buffer_count_q + {1'b0, read_q};
  assign read = ~sram_empty_q & ~write & ((buffer_space_used <= 2'd1) | ((buffer_space_used == 2'd2) & out_pop));

  assign sram_ce = write | read;
  assign sram_addr = write ? write_addr_q : read_addr_q;

  rcu_sram_64x256 u_sram (
    .clk        (clk),
    .ce         (sram_ce),
    .we         (write),
    .addr       (sram_addr),
    .wdata      (in_data),
    .rdata      (sram_rdata),
    .test_mode  (test_mode),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // Track the SRAM contents
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 7'd0;
      sram_empty_q <= 1'b1;
      sram_full_q <= 1'b0;
      write_addr_q <= 6'd0;
      read_addr_q <= 6'd0;
      read_q <= 1'b0;
    end else begin
      read_q <= read;
      if (write) begin
        write_addr_q <= write_addr_q + 6'd1;
      end
      if (read) begin
        read_addr_q <= read_addr_q + 6'd1;
      end
      if (write) begin
        count_q <= count_q + 7'd1;
        sram_empty_q <= 1'b0;
        sram_full_q <= (count_q == 7'd63);
      end else if (read) begin
        count_q <= count_q - 7'd1;
        sram_empty_q <= (count_q == 7'd1);
        sram_full_q <= 1'b0;
      end
    end
  end

  // Fill the output buffer from the SRAM or straight from the input
  assign push = read_q | bypass;
  assign push_data = read_q ? sram_rdata : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head_q <= 1'b0;
      buffer_tail_q <= 1'b0;
      buffer_count_q <= 2'd0;
    end else begin
      buffer_count_q <= buffer_count_q + {1'b0, push} - {1'b0, out_pop};
      if (push) begin
        buffer_tail_q <= ~buffer_tail_q;
      end
      if (out_pop) begin
        buffer_head_q <= ~buffer_head_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_q[buffer_tail_q] <= push_data;
    end
  end

  assign out_valid = (buffer_count_q != 2'd0);
  assign out_data = buffer_q[buffer_head_q];
  assign empty = sram_empty_q & (buffer_count_q == 2'd0) & ~read_q;

endmodule
