// Configuration and BIST sequencing
module rcu_config
  import rcu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Packets from the ingress
  input  logic                packet_valid,
  input  logic [131:0]        packet_data,
  output logic                packet_done,
  output logic                hold,

  // Cluster state
  input  logic                cluster_idle,

  // Volume registers
  output logic [ADDR_W-1:0]   cfg_node_base,
  output logic [ADDR_W-1:0]   cfg_brick_base,
  output logic [PTR_W-1:0]    cfg_root_ptr,
  output logic [3:0]          cfg_step_shift,
  output logic [WGT_W-1:0]    cfg_min_weight,
  output logic [7:0]          cfg_cull_bound,
  output logic                cfg_update,

  // Cache invalidation
  output logic [LANES-1:0]    lane_inval_req,
  input  logic [LANES-1:0]    lane_inval_ack,
  output logic                l2_inval_req,
  input  logic                l2_inval_ack,

  // Counter reports
  output logic [LANES-1:0]    report_req,
  input  logic [LANES-1:0]    report_seen,

  // BIST controller
  output logic                bist_go,
  input  logic                bist_busy,
  input  logic                bist_ctrl_done,
  input  logic                bist_ctrl_fail,
  output logic                bist_running,

  // BIST report record
  output logic                record_valid,
  output logic [127:0]        record_data,
  input  logic                record_ready,

  // Test pins
  input  logic                bist_start,
  output logic                bist_done,
  output logic                bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_IDLE,
    BIST_RUN,
    INVAL,
    INVAL_RELEASE,
    BIST_RECORD,
    COUNTERS,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    OP_VOLUME,
    OP_BIST,
    OP_COUNTERS,
    OP_DROP
  } op_t;

  state_t           state_q;
  op_t              op_q;
  op_t              packet_op;
  logic             from_packet_q;
  logic             pin_q;
  logic             pin_prev_q;
  logic             pin_pending_q;
  logic             bist_seen_busy_q;
  logic             result_fail_q;
  logic             bist_done_q;
  logic             bist_fail_q;
  logic             inval_q;
  logic [LANES-1:0] report_q;
  logic             go_q;
  logic             acks_high;
  logic             acks_low;
  logic [7:0]       opcode;

  // Decode the packet at the head
  assign opcode = packet_data[CFG_OPCODE_LSB +: 8];

  always_comb begin
    case (opcode)
      OPCODE_VOLUME: packet_op = OP_VOLUME;
      OPCODE_BIST: packet_op = OP_BIST;
      OPCODE_COUNTERS: packet_op = OP_COUNTERS;
      default: packet_op = OP_DROP;
    endcase
  end

  // Register the BIST pin for edge detection
  always_ff @(posedge clk) begin
    pin_q <= bist_start;
    pin_prev_q <= pin_q;
  end

  assign acks_high = (&lane_inval_ack) & l2_inval_ack;
  assign acks_low = ~(|lane_inval_ack) & ~l2_inval_ack;

  // Sequence one packet or pin request at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      op_q <= OP_DROP;
      from_packet_q <= 1'b0;
      pin_pending_q <= 1'b0;
      bist_seen_busy_q <= 1'b0;
      result_fail_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
      inval_q <= 1'b0;
      report_q <= '0;
      go_q <= 1'b0;
      cfg_node_base <= '0;
      cfg_brick_base <= '0;
      cfg_root_ptr <= '0;
      cfg_step_shift <= '0;
      cfg_min_weight <= '0;
      cfg_cull_bound <= '0;
    end else begin
      go_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (packet_valid) begin
            op_q <= packet_op;
            from_packet_q <= 1'b1;
            state_q <= (packet_op == OP_DROP) ? FINISH : WAIT_IDLE;
          end else if (pin_pending_q) begin
            op_q <= OP_BIST;
            from_packet_q <= 1'b0;
            state_q <= WAIT_IDLE;
          end
        end
        WAIT_IDLE: begin
          if (cluster_idle) begin
            case (op_q)
              OP_VOLUME: begin
                cfg_node_base <= packet_data[CFG_NODE_BASE_LSB +: ADDR_W];
                cfg_brick_base <= packet_data[CFG_BRICK_BASE_LSB +: ADDR_W];
                cfg_root_ptr <= packet_data[CFG_ROOT_LSB +: PTR_W];
                cfg_step_shift <= packet_data[CFG_STEP_SHIFT_LSB +: 4];
                cfg_min_weight <= packet_data[CFG_MIN_WEIGHT_LSB +: WGT_W];
                cfg_cull_bound <= packet_data[CFG_CULL_BOUND_LSB +: 8];
                inval_q <= 1'b1;
                state_q <= INVAL;
              end
              OP_BIST: begin
                go_q <= 1'b1;
                bist_seen_busy_q <= 1'b0;
                bist_done_q <= 1'b0;
                bist_fail_q <= 1'b0;
                state_q <= BIST_RUN;
              end
              OP_COUNTERS: begin
                report_q <= '1;
                state_q <= COUNTERS;
              end
              default: begin
                state_q <= FINISH;
              end
            endcase
          end
        end
        BIST_RUN: begin
          if (bist_busy) begin
            bist_seen_busy_q <= 1'b1;
          end
          if (bist_seen_busy_q && !bist_busy && bist_ctrl_done) begin
            result_fail_q <= bist_ctrl_fail;
            inval_q <= 1'b1;
            state_q <= INVAL;
          end
        end
        INVAL: begin
          if (acks_high) begin
            inval_q <= 1'b0;
            state_q <= INVAL_RELEASE;
          end
        end
        INVAL_RELEASE: begin
          if (acks_low) begin
            if (op_q == OP_BIST) begin
              bist_done_q <= 1'b1;
              bist_fail_q <= result_fail_q;
            end
            state_q <= (op_q == OP_BIST && from_packet_q) ? BIST_RECORD : FINISH;
          end
        end
        BIST_RECORD: begin
          if (record_ready) begin
            state_q <= FINISH;
          end
        end
        COUNTERS: begin
          report_q <= report_q & ~report_seen;
          if ((report_q & ~report_seen) == '0) begin
            state_q <= FINISH;
          end
        end
        FINISH: begin
          if (!from_packet_q) begin
            pin_pending_q <= 1'b0;
          end
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase

      // Take a pin edge after the sequence, so that it wins over the clear of
      // the pin request that ends in the same cycle
      if (pin_q && !pin_prev_q && !test_mode) begin
        pin_pending_q <= 1'b1;
      end
    end
  end

  // Hold the stream while a pin request waits or runs
  // The stream is held from the cycle in which the edge is seen, since
  // cluster_idle is registered and a beat taken in the next cycle would not
  // show in it before the request starts.
  assign hold = pin_pending_q | (pin_q & ~pin_prev_q & ~test_mode);
  assign packet_done = (state_q == FINISH) & from_packet_q;

  assign lane_inval_req = {LANES{inval_q}};
  assign l2_inval_req = inval_q;
  assign report_req = report_q;
  assign bist_go = go_q;
  assign bist_running = (state_q == BIST_RUN);
  assign cfg_update = (state_q == INVAL);

  // Build the BIST report record
  always_comb begin
    record_data = '0;
    record_data[HIT_ID_LSB +: 16] = 16'hFFFF;
    record_data[HIT_STATUS_LSB +: 2] = STATUS_REPORT;
    record_data[HIT_INFO_LSB +: 4] = 4'd1;
    record_data[HIT_INFO_LSB + 4] = result_fail_q;
  end

  assign record_valid = (state_q == BIST_RECORD);

  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;

endmodule
