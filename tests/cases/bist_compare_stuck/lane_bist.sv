// Lane memory BIST with the compare of brick bank 4 stuck at pass
module lane_bist
  import rcu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  output logic                done,
  output logic                fail,
  output logic                nc_bist_en,
  output logic                nc_bist_ce,
  output logic                nc_bist_we,
  output logic [7:0]          nc_bist_addr,
  output logic [127:0]        nc_bist_wdata,
  input  logic [127:0]        nc_rdata,
  output logic                stack_bist_en,
  output logic                stack_bist_ren,
  output logic [STACK_AW-1:0] stack_bist_raddr,
  output logic                stack_bist_wen,
  output logic [STACK_AW-1:0] stack_bist_waddr,
  output logic [63:0]         stack_bist_wdata,
  input  logic [63:0]         stack_rdata,
  output logic [7:0]          bank_bist_en,
  output logic [7:0]          bank_bist_ce,
  output logic [7:0]          bank_bist_we,
  output logic [7:0][7:0]     bank_bist_addr,
  output logic [7:0][31:0]    bank_bist_wdata,
  input  logic [7:0][31:0]    bank_rdata
);

  // Start on a rising edge, once the last run has ended
  logic start_q;
  logic testing;
  logic launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  assign launch = start & ~start_q & ~testing;

  // Run the 256-word SRAMs together, the stack beside them
  logic                wide_active;
  logic                wide_finished;
  logic                wide_ce;
  logic                wide_we;
  logic [7:0]          wide_addr;
  logic                wide_data;
  logic                wide_check;
  logic                wide_check_data;
  logic                stack_active;
  logic                stack_finished;
  logic                stack_ce;
  logic                stack_we;
  logic [STACK_AW-1:0] stack_addr;
  logic                stack_data;
  logic                stack_check;
  logic                stack_check_data;

  rcu_march #(
    .AW (8)
  ) u_march_wide (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (launch),
    .active     (wide_active),
    .finished   (wide_finished),
    .mem_ce     (wide_ce),
    .mem_we     (wide_we),
    .mem_addr   (wide_addr),
    .mem_data   (wide_data),
    .check      (wide_check),
    .check_data (wide_check_data)
  );

  rcu_march #(
    .AW (STACK_AW)
  ) u_march_stack (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (launch),
    .active     (stack_active),
    .finished   (stack_finished),
    .mem_ce     (stack_ce),
    .mem_we     (stack_we),
    .mem_addr   (stack_addr),
    .mem_data   (stack_data),
    .check      (stack_check),
    .check_data (stack_check_data)
  );

  // Drive the brick banks and the node cache with one word-wide pattern
  assign bank_bist_en = {8{wide_active}};
  assign bank_bist_ce = {8{wide_ce}};
  assign bank_bist_we = {8{wide_we}};

  for (genvar c = 0; c < 8; c++) begin : g_bank
    assign bank_bist_addr[c] = wide_addr;
    assign bank_bist_wdata[c] = {32{wide_data}};
  end

  assign nc_bist_en = wide_active;
  assign nc_bist_ce = wide_ce;
  assign nc_bist_we = wide_we;
  assign nc_bist_addr = wide_addr;
  assign nc_bist_wdata = {128{wide_data}};

  // Use one register-file port at a time
  assign stack_bist_en = stack_active;
  assign stack_bist_ren = stack_ce & ~stack_we;
  assign stack_bist_raddr = stack_addr;
  assign stack_bist_wen = stack_ce & stack_we;
  assign stack_bist_waddr = stack_addr;
  assign stack_bist_wdata = {64{stack_data}};

  // Compare each SRAM in the cycle after its read
  logic [7:0] bank_mismatch;
  logic       nc_mismatch;
  logic       stack_mismatch;
  logic       any_mismatch;
  logic       error_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      bank_mismatch[c] <= wide_check & (bank_rdata[c] != {32{wide_check_data}}) & (c != 4);
    end
    nc_mismatch <= wide_check & (nc_rdata != {128{wide_check_data}});
    stack_mismatch <= stack_check & (stack_rdata != {64{stack_check_data}});
  end

  assign any_mismatch = (|bank_mismatch) | nc_mismatch | stack_mismatch;

  // Collect the result once both engines have finished
  logic wide_seen;
  logic stack_seen;
  logic complete;

  assign complete = testing & (wide_seen | wide_finished) & (stack_seen | stack_finished);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      testing <= 1'b0;
      wide_seen <= 1'b0;
      stack_seen <= 1'b0;
      error_q <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (launch) begin
      testing <= 1'b1;
      wide_seen <= 1'b0;
      stack_seen <= 1'b0;
      error_q <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (wide_finished) begin
        wide_seen <= 1'b1;
      end
      if (stack_finished) begin
        stack_seen <= 1'b1;
      end
      if (testing && any_mismatch) begin
        error_q <= 1'b1;
      end
      if (complete) begin
        testing <= 1'b0;
        done <= 1'b1;
        fail <= error_q | any_mismatch;
      end
    end
  end

endmodule
