// Memory BIST testbench
`timescale 1ns/1ps
module bist_tb;

  localparam real CORE_PERIOD = 0.941176;
  localparam real NOC_PERIOD = 1.0;
  localparam int RESET_CYCLES = 32;
  localparam int EXPECTED_CYCLES = 2600;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int LANES = 4;

  logic         clk_core = 1'b0;
  logic         clk_noc = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_noc_n = 1'b0;
  logic         s_ray_tvalid = 1'b0;
  logic         s_ray_tready;
  logic [255:0] s_ray_tdata = '0;
  logic         s_ray_tuser = 1'b0;
  logic         s_ray_tlast = 1'b0;
  logic         m_hit_tvalid;
  logic         m_hit_tready = 1'b1;
  logic [127:0] m_hit_tdata;
  logic         m_hit_tlast;
  logic         m_refill_arvalid;
  logic         m_refill_arready = 1'b1;
  logic [39:0]  m_refill_araddr;
  logic [1:0]   m_refill_arid;
  logic [7:0]   m_refill_arlen;
  logic [2:0]   m_refill_arsize;
  logic [1:0]   m_refill_arburst;
  logic         m_refill_rvalid = 1'b0;
  logic         m_refill_rready;
  logic [127:0] m_refill_rdata = '0;
  logic [1:0]   m_refill_rid = '0;
  logic [1:0]   m_refill_rresp = '0;
  logic         m_refill_rlast = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  trombone_rcu dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(NOC_PERIOD / 2) clk_noc = ~clk_noc;

  // Lane results at the lane boundary
  wire [LANES-1:0] lane_done = {dut.u_lane3.bist_done, dut.u_lane2.bist_done,
                                dut.u_lane1.bist_done, dut.u_lane0.bist_done};
  wire [LANES-1:0] lane_fail = {dut.u_lane3.bist_fail, dut.u_lane2.bist_fail,
                                dut.u_lane1.bist_fail, dut.u_lane0.bist_fail};

  initial begin
    int cycles;
    int ready_cycles;
    int failures;
    failures = 0;

    // Hold both resets for the minimum length, then release them together
    $display("bist: both resets low for %0d clk_noc cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_noc);
    @(negedge clk_noc);
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;
    repeat (20) @(negedge clk_core);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      $display("bist: FAIL, bist_done %b and bist_fail %b after reset, expected 0", bist_done, bist_fail);
      failures++;
    end

    // Raise bist_start and count clk_core cycles to bist_done
    $display("bist: raising bist_start");
    bist_start = 1'b1;
    cycles = 0;
    ready_cycles = 0;
    while (bist_done !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk_core);
      cycles++;
      if (cycles == 4) begin
        bist_start = 1'b0;
      end
      // The pin passes two registers and a pending flag before it holds the stream
      if (cycles > 3 && s_ray_tready !== 1'b0) begin
        ready_cycles++;
        $display("bist: s_ray_tready is %b in cycle %0d of the run", s_ray_tready, cycles);
      end
      if (cycles % 500 == 0) begin
        $display("bist: cycle %0d, lanes done %b", cycles, lane_done);
      end
    end

    // Judge the result
    $display("bist: lanes done %b, lanes failed %b", lane_done, lane_fail);
    if (bist_done !== 1'b1) begin
      $display("bist: FAIL, no bist_done within %0d cycles", TIMEOUT_CYCLES);
      $fatal(1);
    end
    $display("bist: bist_done after %0d cycles, bist_fail = %b", cycles, bist_fail);
    if (bist_fail !== 1'b0) begin
      $display("bist: FAIL, bist_fail is %b", bist_fail);
      failures++;
    end
    if (lane_done !== '1 || lane_fail !== '0) begin
      $display("bist: FAIL, a lane reports done %b, fail %b", lane_done, lane_fail);
      failures++;
    end
    if (ready_cycles != 0) begin
      $display("bist: FAIL, s_ray_tready was not low in %0d cycles of the run", ready_cycles);
      failures++;
    end
    if (cycles < EXPECTED_CYCLES * 8 / 10 || cycles > EXPECTED_CYCLES * 12 / 10) begin
      $display("bist: FAIL, %0d cycles is not within 20%% of the expected %0d", cycles, EXPECTED_CYCLES);
      failures++;
    end

    // Expect the results to hold after done
    repeat (10) @(negedge clk_core);
    if (bist_done !== 1'b1) begin
      $display("bist: FAIL, bist_done fell after the run");
      failures++;
    end

    if (failures == 0) begin
      $display("bist: PASS, %0d cycles, bist_fail = 0", cycles);
    end else begin
      $display("bist: FAIL, %0d problems, %0d cycles", failures, cycles);
      $fatal(1);
    end
    $finish;
  end

endmodule
