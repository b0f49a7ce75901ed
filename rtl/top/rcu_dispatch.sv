// Ray dispatcher
module rcu_dispatch
  import rcu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Head of the ray queue
  input  logic               head_valid,
  input  logic [255:0]       head_data,
  output logic               head_pop,

  // Lane state
  input  logic [LANES-1:0]   lane_ready,
  input  logic [LANES-1:0]   lane_credit,
  input  logic [LANES-1:0]   lane_awake,

  // Lane ray ports
  output logic [LANES-1:0]   ray_valid,
  output logic [LANES-1:0][255:0] ray_data,
  output logic [LANES-1:0]   wake,
  output logic               idle
);

  localparam int CREDIT_W = SLOT_W + 1;
  localparam logic [CREDIT_W-1:0] CREDIT_FULL = CREDIT_W'(RAYS);
  localparam logic [2:0] WAKE_HOLD = 3'd4;

  logic [CREDIT_W-1:0] credit_q [LANES];
  logic [LANES-1:0]    has_credit;
  logic [LANES-1:0]    can_send;
  logic [LANES-1:0]    send_select;
  logic [LANES-1:0]    wake_candidate;
  logic [LANES-1:0]    wake_select;
  logic [LANES-1:0]    wake_request_q;
  logic [LANES-1:0]    wake_request_next;
  logic [2:0]          hold_q [LANES];
  logic [2:0]          hold_next [LANES];
  logic [LANES-1:0]    hold_active_next;
  logic [LANES-1:0]    ray_valid_q;
  logic [LANES-1:0]    wake_q;
  logic [LANES-1:0]    ray_load;
  logic [LANES-1:0]    ray_clk;
  logic                send;
  logic                need_wake;
  logic [LANES-1:0]    credit_full;

  // Pick the lowest awake lane with a free slot
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      has_credit[i] = (credit_q[i] != '0);
      credit_full[i] = (credit_q[i] == CREDIT_FULL);
    end
  end

  assign can_send = lane_awake & lane_ready & has_credit;
  assign send_select = can_send & ~(can_send - 1'b1);
  assign send = head_valid & (can_send != '0);
  assign head_pop = send;

  // Wake one more lane only when the awake lanes are full
  assign need_wake = head_valid & (can_send == '0) & (wake_request_q == '0);
  assign wake_candidate = ~lane_awake & lane_ready & has_credit;
  assign wake_select = need_wake ? (wake_candidate & ~(wake_candidate - 1'b1)) : '0;
  assign wake_request_next = (wake_request_q | wake_select) & ~lane_awake;

  // Keep wake high for a few cycles after each send
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (send && send_select[i]) begin
        hold_next[i] = WAKE_HOLD;
      end else if (hold_q[i] != 3'd0) begin
        hold_next[i] = hold_q[i] - 3'd1;
      end else begin
        hold_next[i] = 3'd0;
      end
      hold_active_next[i] = (hold_next[i] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        credit_q[i] <= CREDIT_FULL;
        hold_q[i] <= 3'd0;
      end
      wake_request_q <= '0;
      wake_q <= '0;
      ray_valid_q <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        credit_q[i] <= credit_q[i] - CREDIT_W'(send & send_select[i]) + CREDIT_W'(lane_credit[i]);
        hold_q[i] <= hold_next[i];
      end
      wake_request_q <= wake_request_next;
      wake_q <= wake_request_next | hold_active_next;
      ray_valid_q <= send ? send_select : '0;
    end
  end

  // Hold the ray data in a register for each lane
  // A register for each lane lets each copy stand beside its lane, where one
  // shared register missed the lane port budget to the far lane. Each copy is
  // clocked only when a ray is sent to its lane, since 896 registers loaded
  // in every cycle took half of the top's idle power. Descriptor bits 255:224
  // carry no field and are not kept.
  assign ray_load = send ? send_select : '0;

  for (genvar i = 0; i < LANES; i++) begin : g_ray_data
    rcu_clock_gate u_ray_gate (
      .clk         (clk),
      .enable      (ray_load[i] | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (ray_clk[i])
    );

    logic [223:0] data_q;

    always_ff @(posedge ray_clk[i]) begin
      data_q <= head_data[223:0];
    end

    assign ray_data[i] = {32'd0, data_q};
  end

  assign ray_valid = ray_valid_q;
  assign wake = wake_q;
  assign idle = (&credit_full) & (ray_valid_q == '0) & (wake_q == '0);

endmodule
