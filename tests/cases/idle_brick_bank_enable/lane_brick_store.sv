// Brick store, eight parity banks, with the chip enable of bank 5 held on as if read in every cycle
module lane_brick_store (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             rd_en,
  input  logic [7:0][7:0]  rd_addr,
  output logic [7:0][23:0] rd_data,
  output logic             rd_lost,
  input  logic             wr_en,
  input  logic [7:0]       wr_addr,
  input  logic [191:0]     wr_data,
  input  logic [7:0]       bist_en,
  input  logic [7:0]       bist_ce,
  input  logic [7:0]       bist_we,
  input  logic [7:0][7:0]  bist_addr,
  input  logic [7:0][31:0] bist_wdata,
  output logic [7:0][31:0] bist_rdata
);

  // A fill takes the port from a read in the same cycle
  assign rd_lost = rd_en & wr_en;

  for (genvar c = 0; c < 8; c++) begin : g_bank
    logic        bank_ce;
    logic [7:0]  bank_addr;
    logic [31:0] bank_wdata;
    logic [31:0] bank_rdata;

    // Enable the bank only on access, and write the unused byte as 0
    assign bank_ce = (c == 5 ? 1'b1 : rd_en) | wr_en;
    assign bank_addr = wr_en ? wr_addr : rd_addr[c];
    assign bank_wdata = {8'd0, wr_data[24*c +: 24]};

    rcu_sram_256x32 u_sram (
      .clk        (clk),
      .ce         (bank_ce),
      .we         (wr_en),
      .addr       (bank_addr),
      .wdata      (bank_wdata),
      .rdata      (bank_rdata),
      .test_mode  (test_mode),
      .bist_en    (bist_en[c]),
      .bist_ce    (bist_ce[c]),
      .bist_we    (bist_we[c]),
      .bist_addr  (bist_addr[c]),
      .bist_wdata (bist_wdata[c])
    );

    assign rd_data[c] = bank_rdata[23:0];
    assign bist_rdata[c] = bank_rdata;
  end

endmodule
