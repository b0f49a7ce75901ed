// Node cache
module lane_node_cache
  import rcu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               inval,
  input  logic               rd_en,
  input  logic [PTR_W-1:0]   rd_ptr,
  output logic               rd_hit,
  output logic               rd_lost,
  output logic [127:0]       rd_node,
  input  logic               fill_en,
  input  logic [PTR_W-1:0]   fill_ptr,
  input  logic [127:16]      fill_node,
  input  logic               bist_en,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic [127:0]       bist_wdata,
  output logic [127:0]       bist_rdata
);

  logic         sram_ce;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;
  logic [255:0] line_valid;
  logic         valid_clk;
  logic         read_q;
  logic         lost_q;
  logic         valid_q;
  logic [15:0]  tag_q;

  // Let a fill win the port, with the pointer's upper bits as the tag
  assign sram_ce = rd_en | fill_en;
  assign sram_addr = fill_en ? fill_ptr[7:0] : rd_ptr[7:0];
  assign sram_wdata = {fill_node[127:16], fill_ptr[23:8]};

  rcu_sram_256x128 u_sram (
    .clk        (clk),
    .ce         (sram_ce),
    .we         (fill_en),
    .addr       (sram_addr),
    .wdata      (sram_wdata),
    .rdata      (sram_rdata),
    .test_mode  (test_mode),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // Gate the valid bits
  rcu_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (fill_en | inval | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n || inval) begin
      line_valid <= '0;
    end else if (fill_en) begin
      line_valid[fill_ptr[7:0]] <= 1'b1;
    end
  end

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      lost_q <= 1'b0;
    end else begin
      read_q <= rd_en & ~fill_en;
      lost_q <= rd_en & fill_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      valid_q <= line_valid[rd_ptr[7:0]];
      tag_q <= rd_ptr[23:8];
    end
  end

  // Compare the tag
  assign rd_hit = read_q & valid_q & (sram_rdata[15:0] == tag_q);
  assign rd_lost = lost_q;
  assign rd_node = sram_rdata;
  assign bist_rdata = sram_rdata;

endmodule
