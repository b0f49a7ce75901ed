// Lane whose invalidation flag has no reset
module rcu_lane (
  input  logic clk_core,
  input  logic rst_n,
  input  logic wake,
  input  logic ray_valid,
  input  logic hit_ready,
  input  logic l2_req_ready,
  input  logic l2_rsp_valid,
  input  logic inval_req,
  input  logic report_req,
  input  logic bist_start,
  input  logic test_mode,
  input  logic scan_en,
  output logic busy,
  output logic ray_ready,
  output logic ray_credit,
  output logic hit_valid,
  output logic l2_req_valid,
  output logic inval_ack,
  output logic bist_done,
  output logic bist_fail
);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ray_ready <= 1'b0;
      ray_credit <= 1'b0;
      hit_valid <= 1'b0;
      l2_req_valid <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      busy <= wake | ray_valid | inval_req;
      ray_ready <= 1'b1;
      ray_credit <= ray_valid;
      hit_valid <= 1'b0;
      l2_req_valid <= 1'b0;
      bist_done <= bist_start;
      bist_fail <= 1'b0;
    end
  end

  // Sticky acknowledge, left out of the reset
  always_ff @(posedge clk_core) begin
    inval_ack <= inval_ack | inval_req;
  end

endmodule
