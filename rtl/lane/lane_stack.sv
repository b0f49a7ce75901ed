// Descent stack
module lane_stack
  import rcu_pkg::*;
(
  input  logic                clk,
  input  logic                test_mode,
  input  logic                rd_en,
  input  logic [STACK_AW-1:0] rd_addr,
  output logic [PTR_W-1:0]    rd_ptr,
  input  logic                wr_en,
  input  logic [STACK_AW-1:0] wr_addr,
  input  logic [PTR_W-1:0]    wr_ptr,
  input  logic                bist_en,
  input  logic                bist_ren,
  input  logic [STACK_AW-1:0] bist_raddr,
  input  logic                bist_wen,
  input  logic [STACK_AW-1:0] bist_waddr,
  input  logic [63:0]         bist_wdata,
  output logic [63:0]         bist_rdata
);

  logic [63:0] word;
  logic [63:0] rdata;

  // Widen the pointer to a word
  assign word = {{(64 - PTR_W){1'b0}}, wr_ptr};

  if (STACK_DEPTH > 64) begin : g_deep
    rcu_sram_128x64 u_sram (
      .clk        (clk),
      .ren        (rd_en),
      .raddr      (rd_addr),
      .rdata      (rdata),
      .wen        (wr_en),
      .waddr      (wr_addr),
      .wdata      (word),
      .test_mode  (test_mode),
      .bist_en    (bist_en),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_raddr),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_waddr),
      .bist_wdata (bist_wdata)
    );
  end else begin : g_shallow
    rcu_sram_64x64 u_sram (
      .clk        (clk),
      .ren        (rd_en),
      .raddr      (rd_addr),
      .rdata      (rdata),
      .wen        (wr_en),
      .waddr      (wr_addr),
      .wdata      (word),
      .test_mode  (test_mode),
      .bist_en    (bist_en),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_raddr),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_waddr),
      .bist_wdata (bist_wdata)
    );
  end

  assign rd_ptr = rdata[PTR_W-1:0];
  assign bist_rdata = rdata;

endmodule
