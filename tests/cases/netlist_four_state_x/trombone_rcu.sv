// Top whose BIST done flag has no reset
module trombone_rcu (
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  input  logic         s_ray_tvalid,
  output logic         s_ray_tready,
  input  logic [255:0] s_ray_tdata,
  output logic         m_hit_tvalid,
  input  logic         m_hit_tready,
  output logic         m_hit_tlast,
  output logic         m_refill_arvalid,
  input  logic         m_refill_arready,
  input  logic         m_refill_rvalid,
  output logic         m_refill_rready,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  logic [1:0] core_sync;
  logic [1:0] noc_sync;
  logic       ready_q;
  logic       rready_q;
  logic       done_q;
  logic [3:0] lane_done;
  logic [3:0] lane_fail;

  // Synchronize the resets
  always_ff @(posedge clk_core) begin
    core_sync <= rst_core_n ? {core_sync[0], 1'b1} : 2'b00;
  end

  always_ff @(posedge clk_noc) begin
    noc_sync <= rst_noc_n ? {noc_sync[0], 1'b1} : 2'b00;
  end

  always_ff @(posedge clk_core) begin
    ready_q <= core_sync[1];
  end

  always_ff @(posedge clk_noc) begin
    rready_q <= noc_sync[1];
  end

  // Result flag, left out of the reset
  always_ff @(posedge clk_core) begin
    done_q <= done_q | (&lane_done);
  end

  assign s_ray_tready = ready_q & rst_core_n;
  assign m_hit_tvalid = 1'b0;
  assign m_hit_tlast = 1'b1;
  assign m_refill_arvalid = 1'b0;
  assign m_refill_rready = rready_q & rst_noc_n;
  assign bist_done = done_q;
  assign bist_fail = |lane_fail;

  // Lanes
  rcu_lane u_lane0 (
    .clk_core     (clk_core),
    .rst_n        (core_sync[1]),
    .wake         (1'b0),
    .ray_valid    (1'b0),
    .hit_ready    (1'b0),
    .l2_req_ready (1'b1),
    .l2_rsp_valid (1'b0),
    .inval_req    (1'b0),
    .report_req   (1'b0),
    .bist_start   (bist_start),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .busy         (),
    .ray_ready    (),
    .ray_credit   (),
    .hit_valid    (),
    .l2_req_valid (),
    .inval_ack    (),
    .bist_done    (lane_done[0]),
    .bist_fail    (lane_fail[0])
  );

  rcu_lane u_lane1 (
    .clk_core     (clk_core),
    .rst_n        (core_sync[1]),
    .wake         (1'b0),
    .ray_valid    (1'b0),
    .hit_ready    (1'b0),
    .l2_req_ready (1'b1),
    .l2_rsp_valid (1'b0),
    .inval_req    (1'b0),
    .report_req   (1'b0),
    .bist_start   (bist_start),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .busy         (),
    .ray_ready    (),
    .ray_credit   (),
    .hit_valid    (),
    .l2_req_valid (),
    .inval_ack    (),
    .bist_done    (lane_done[1]),
    .bist_fail    (lane_fail[1])
  );

  rcu_lane u_lane2 (
    .clk_core     (clk_core),
    .rst_n        (core_sync[1]),
    .wake         (1'b0),
    .ray_valid    (1'b0),
    .hit_ready    (1'b0),
    .l2_req_ready (1'b1),
    .l2_rsp_valid (1'b0),
    .inval_req    (1'b0),
    .report_req   (1'b0),
    .bist_start   (bist_start),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .busy         (),
    .ray_ready    (),
    .ray_credit   (),
    .hit_valid    (),
    .l2_req_valid (),
    .inval_ack    (),
    .bist_done    (lane_done[2]),
    .bist_fail    (lane_fail[2])
  );

  rcu_lane u_lane3 (
    .clk_core     (clk_core),
    .rst_n        (core_sync[1]),
    .wake         (1'b0),
    .ray_valid    (1'b0),
    .hit_ready    (1'b0),
    .l2_req_ready (1'b1),
    .l2_rsp_valid (1'b0),
    .inval_req    (1'b0),
    .report_req   (1'b0),
    .bist_start   (bist_start),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .busy         (),
    .ray_ready    (),
    .ray_credit   (),
    .hit_valid    (),
    .l2_req_valid (),
    .inval_ack    (),
    .bist_done    (lane_done[3]),
    .bist_fail    (lane_fail[3])
  );

endmodule
