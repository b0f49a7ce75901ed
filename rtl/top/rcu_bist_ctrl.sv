// Cluster memory BIST control
module rcu_bist_ctrl
  import rcu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic             fail,
  output logic [LANES-1:0] lane_bist_start,
  input  logic [LANES-1:0] lane_bist_done,
  input  logic [LANES-1:0] lane_bist_fail,
  output logic             queue_bist_en,
  output logic             queue_bist_ce,
  output logic             queue_bist_we,
  output logic [5:0]       queue_bist_addr,
  output logic [255:0]     queue_bist_wdata,
  input  logic [255:0]     queue_rdata,
  output logic             bank0_bist_en,
  output logic             bank0_bist_ce,
  output logic             bank0_bist_we,
  output logic [7:0]       bank0_bist_addr,
  output logic [255:0]     bank0_bist_wdata,
  input  logic [255:0]     bank0_rdata,
  output logic             bank1_bist_en,
  output logic             bank1_bist_ce,
  output logic             bank1_bist_we,
  output logic [7:0]       bank1_bist_addr,
  output logic [255:0]     bank1_bist_wdata,
  input  logic [255:0]     bank1_rdata
);

  logic launch;

  assign launch = start & ~busy;

  // Run both L2 banks together, the ray queue beside them
  logic       l2_active;
  logic       l2_finished;
  logic       l2_ce;
  logic       l2_we;
  logic [7:0] l2_addr;
  logic       l2_data;
  logic       l2_check;
  logic       l2_check_data;
  logic       queue_active;
  logic       queue_finished;
  logic       queue_ce;
  logic       queue_we;
  logic [5:0] queue_addr;
  logic       queue_data;
  logic       queue_check;
  logic       queue_check_data;

  rcu_march #(
    .AW (8)
  ) u_march_l2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (launch),
    .active     (l2_active),
    .finished   (l2_finished),
    .mem_ce     (l2_ce),
    .mem_we     (l2_we),
    .mem_addr   (l2_addr),
    .mem_data   (l2_data),
    .check      (l2_check),
    .check_data (l2_check_data)
  );

  rcu_march #(
    .AW (6)
  ) u_march_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (launch),
    .active     (queue_active),
    .finished   (queue_finished),
    .mem_ce     (queue_ce),
    .mem_we     (queue_we),
    .mem_addr   (queue_addr),
    .mem_data   (queue_data),
    .check      (queue_check),
    .check_data (queue_check_data)
  );

  assign bank0_bist_en = l2_active;
  assign bank0_bist_ce = l2_ce;
  assign bank0_bist_we = l2_we;
  assign bank0_bist_addr = l2_addr;
  assign bank0_bist_wdata = {256{l2_data}};
  assign bank1_bist_en = l2_active;
  assign bank1_bist_ce = l2_ce;
  assign bank1_bist_we = l2_we;
  assign bank1_bist_addr = l2_addr;
  assign bank1_bist_wdata = {256{l2_data}};

  assign queue_bist_en = queue_active;
  assign queue_bist_ce = queue_ce;
  assign queue_bist_we = queue_we;
  assign queue_bist_addr = queue_addr;
  assign queue_bist_wdata = {256{queue_data}};

  // Compare each SRAM in the cycle after its read
  logic bank0_mismatch;
  logic bank1_mismatch;
  logic queue_mismatch;
  logic any_mismatch;
  logic error_q;

  always_ff @(posedge clk) begin
    bank0_mismatch <= l2_check & (bank0_rdata != {256{l2_check_data}});
    bank1_mismatch <= l2_check & (bank1_rdata != {256{l2_check_data}});
    queue_mismatch <= queue_check & (queue_rdata != {256{queue_check_data}});
  end

  assign any_mismatch = bank0_mismatch | bank1_mismatch | queue_mismatch;

  // Hold each lane's start high for the run. A lane has answered once its
  // done has been seen low after the start, because a done from the last
  // run stays high until the lane sees the new edge.
  logic [LANES-1:0] lane_started;
  logic [LANES-1:0] lane_complete;
  logic             l2_seen;
  logic             queue_seen;
  logic             complete;

  assign lane_bist_start = {LANES{busy}};
  assign lane_complete = lane_started & lane_bist_done;
  assign complete = busy & (l2_seen | l2_finished) & (queue_seen | queue_finished) & (&lane_complete);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      lane_started <= '0;
      l2_seen <= 1'b0;
      queue_seen <= 1'b0;
      error_q <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
      lane_started <= '0;
      l2_seen <= 1'b0;
      queue_seen <= 1'b0;
      error_q <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      lane_started <= lane_started | ~lane_bist_done;
      if (l2_finished) begin
        l2_seen <= 1'b1;
      end
      if (queue_finished) begin
        queue_seen <= 1'b1;
      end
      if (busy && any_mismatch) begin
        error_q <= 1'b1;
      end
      if (complete) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail <= error_q | any_mismatch | (|lane_bist_fail);
      end
    end
  end

endmodule
