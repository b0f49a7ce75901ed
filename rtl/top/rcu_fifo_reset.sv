// Refill FIFO reset handshake, one side
module rcu_fifo_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic other_req,
  input  logic other_ack,
  output logic req,
  output logic ack,
  output logic fifo_reset,
  output logic active,
  output logic other_req_seen
);

  typedef enum logic [2:0] {
    ACTIVE,
    REQUEST,
    CLEAR,
    RELEASE,
    ANSWER
  } state_t;

  state_t     state_q;
  state_t     state_next;
  logic [1:0] clear_count_q;
  logic [1:0] other_q;
  logic       other_req_s;
  logic       other_ack_s;
  logic       req_q;
  logic       ack_q;
  logic       fifo_reset_q;
  logic       active_q;

  // Synchronize the other side's levels
  rcu_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({other_ack, other_req}),
    .q     (other_q)
  );

  assign other_req_s = other_q[0];
  assign other_ack_s = other_q[1];

  // Step the handshake
  always_comb begin
    state_next = state_q;
    case (state_q)
      ACTIVE: begin
        if (other_req_s) begin
          state_next = ANSWER;
        end
      end
      REQUEST: begin
        if (other_ack_s || other_req_s) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (clear_count_q == 2'd2) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (other_req_s) begin
          state_next = ANSWER;
        end else if (!other_ack_s) begin
          state_next = ACTIVE;
        end
      end
      ANSWER: begin
        if (!other_req_s) begin
          state_next = ACTIVE;
        end
      end
      default: begin
        state_next = REQUEST;
      end
    endcase
  end

  // Keep every crossing level in its own flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= REQUEST;
      clear_count_q <= 2'd0;
      req_q <= 1'b1;
      ack_q <= 1'b0;
      fifo_reset_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      state_q <= state_next;
      clear_count_q <= (state_q == CLEAR) ? clear_count_q + 2'd1 : 2'd0;
      req_q <= (state_next == REQUEST) | (state_next == CLEAR);
      ack_q <= (state_next == ANSWER);
      fifo_reset_q <= (state_next == CLEAR) | (state_next == RELEASE) | (state_next == ANSWER);
      active_q <= (state_next == ACTIVE);
    end
  end

  assign req = req_q;
  assign ack = ack_q;
  assign fifo_reset = fifo_reset_q;
  assign active = active_q;
  assign other_req_seen = other_req_s;

endmodule
