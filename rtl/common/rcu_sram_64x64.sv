// 64x64 register file wrapper
module rcu_sram_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ren;
  logic        macro_wen;
  logic [5:0]  macro_raddr;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // Select BIST or function, enables off in scan
  assign macro_ren = ~test_mode & (bist_en ? bist_ren : ren);
  assign macro_wen = ~test_mode & (bist_en ? bist_wen : wen);
  assign macro_raddr = bist_en ? bist_raddr : raddr;
  assign macro_waddr = bist_en ? bist_waddr : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  // Both ports run on one clock and write whole words
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .wen_in    (macro_wen),
    .raddr_in  (macro_raddr),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
