// Descent ring that saturates the round-up sum before the mask, so the round-up can fall below t
module lane_descend
  import rcu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic [PTR_W-1:0]                cfg_root_ptr,
  input  logic [3:0]                      cfg_step_shift,
  input  logic [7:0]                      cfg_cull_bound,

  // Issue
  input  logic                            issue_valid,
  input  logic [SLOT_W-1:0]               issue_slot,
  input  logic [1:0]                      issue_kind,
  input  logic                            hold,

  // Slot contents
  input  logic [RAYS-1:0]                 slot_active,
  input  logic [RAYS-1:0][2:0]            slot_level,
  input  logic [RAYS-1:0][PTR_W-1:0]      slot_ptr,
  input  logic [RAYS-1:0]                 slot_need_stack,
  input  logic [RAYS-1:0][T_W-1:0]        slot_t,
  input  logic [RAYS-1:0][2:0][POS_W-1:0] slot_pos,
  input  logic [RAYS-1:0][2:0]            slot_pd_level,
  input  logic [RAYS-1:0][PTR_W-1:0]      slot_pd_ptr,
  input  logic [RAYS-1:0][23:0]           slot_pd_key,
  input  logic [RAYS-1:0][2:0][POS_W-1:0] slot_origin,
  input  logic [RAYS-1:0][2:0][DIR_W-1:0] slot_dir,
  input  logic [RAYS-1:0][2:0][RCP_W-1:0] slot_rcp,
  input  logic [RAYS-1:0][T_W-1:0]        slot_t_end,

  // Stage 1 to the gather
  output logic                            s1_valid,
  output logic                            s1_first,
  output logic [SLOT_W-1:0]               s1_slot,
  output logic [1:0]                      s1_kind,
  input  logic                            sample_commit,

  // Stack and node cache
  input  logic [PTR_W-1:0]                stack_rd_ptr,
  output logic                            stack_wr_en,
  output logic [STACK_AW-1:0]             stack_wr_addr,
  output logic [PTR_W-1:0]                stack_wr_ptr,
  output logic                            node_rd_en,
  output logic [PTR_W-1:0]                node_rd_ptr,
  input  logic                            node_hit,
  input  logic                            node_lost,
  input  logic [127:0]                    node_data,

  // Node miss
  output logic                            miss_req,
  output logic                            miss_pending,
  output logic [PTR_W-1:0]                miss_ptr,
  output logic [SLOT_W-1:0]               miss_slot,

  // Write-back
  output logic                            wb_valid,
  output logic [SLOT_W-1:0]               wb_slot,
  output logic                            wb_move,
  output logic [T_W-1:0]                  wb_t,
  output logic [2:0][POS_W-1:0]           wb_pos,
  output logic                            wb_mode_set,
  output logic [1:0]                      wb_mode,
  output logic                            wb_level_set,
  output logic [2:0]                      wb_level,
  output logic                            wb_need_stack,
  output logic                            wb_ptr_set,
  output logic [PTR_W-1:0]                wb_ptr,
  output logic [PTR_W-1:0]                wb_child,
  output logic                            wb_pd_step,
  output logic                            wb_pd_done,
  output logic                            wb_pd_empty,
  output logic                            wb_end,
  output logic [1:0]                      wb_status,

  output logic                            ring_busy
);

  localparam logic [T_W-1:0] T_MAX = '1;

  // Stage 3 actions
  localparam logic [2:0] DO_NOTHING = 3'd0;
  localparam logic [2:0] DO_ERROR = 3'd1;
  localparam logic [2:0] DO_DOWN = 3'd2;
  localparam logic [2:0] DO_MOVE = 3'd3;
  localparam logic [2:0] DO_POINT_STEP = 3'd4;
  localparam logic [2:0] DO_POINT_BRICK = 3'd5;
  localparam logic [2:0] DO_POINT_EMPTY = 3'd6;

  logic [T_W-1:0] step;
  logic           ring_clk;

  assign step = T_W'(1) << cfg_step_shift;

  // Advance stage valids
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      if (!hold) begin
        s1_valid <= issue_valid;
      end
      s1_first <= issue_valid & ~hold;
      s2_valid <= s1_valid & ~hold;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  assign ring_busy = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid;

  // Gate the datapath while the ring is empty
  rcu_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (issue_valid | ring_busy | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (ring_clk)
  );

  // Read the slots through rows padded with zeros to a power of two. A slot index spans
  // SLOT_ROWS rows, and a read past the RAYS rows would be undefined.
  logic [SLOT_ROWS-1:0]                 active_padded;
  logic [SLOT_ROWS-1:0][2:0]            level_padded;
  logic [SLOT_ROWS-1:0][PTR_W-1:0]      ptr_padded;
  logic [SLOT_ROWS-1:0]                 need_stack_padded;
  logic [SLOT_ROWS-1:0][T_W-1:0]        t_padded;
  logic [SLOT_ROWS-1:0][2:0][POS_W-1:0] pos_padded;
  logic [SLOT_ROWS-1:0][2:0]            pd_level_padded;
  logic [SLOT_ROWS-1:0][PTR_W-1:0]      pd_ptr_padded;
  logic [SLOT_ROWS-1:0][23:0]           pd_key_padded;
  logic [SLOT_ROWS-1:0][2:0][POS_W-1:0] origin_padded;
  logic [SLOT_ROWS-1:0][2:0][DIR_W-1:0] dir_padded;
  logic [SLOT_ROWS-1:0][2:0][RCP_W-1:0] rcp_padded;
  logic [SLOT_ROWS-1:0][T_W-1:0]        t_end_padded;

  assign active_padded = $bits(active_padded)'(slot_active);
  assign level_padded = $bits(level_padded)'(slot_level);
  assign ptr_padded = $bits(ptr_padded)'(slot_ptr);
  assign need_stack_padded = $bits(need_stack_padded)'(slot_need_stack);
  assign t_padded = $bits(t_padded)'(slot_t);
  assign pos_padded = $bits(pos_padded)'(slot_pos);
  assign pd_level_padded = $bits(pd_level_padded)'(slot_pd_level);
  assign pd_ptr_padded = $bits(pd_ptr_padded)'(slot_pd_ptr);
  assign pd_key_padded = $bits(pd_key_padded)'(slot_pd_key);
  assign origin_padded = $bits(origin_padded)'(slot_origin);
  assign dir_padded = $bits(dir_padded)'(slot_dir);
  assign rcp_padded = $bits(rcp_padded)'(slot_rcp);
  assign t_end_padded = $bits(t_end_padded)'(slot_t_end);

  // Stage 0: distances to the child cell's faces from the picked slot, so that the exit
  // multiply can spread over stages 1 and 2
  logic [2:0]            issue_level;
  logic [POS_W-1:0]      cell_size;
  logic [POS_W-1:0]      cell_mask;
  logic [2:0][POS_W-1:0] issue_diff;
  logic [2:0]            issue_dir_zero;

  assign issue_level = level_padded[issue_slot];
  assign cell_size = POS_W'(1) << (5'd19 - {2'b00, issue_level});
  assign cell_mask = cell_size - POS_W'(1);

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [POS_W-1:0] offset;
      offset = pos_padded[issue_slot][a] & cell_mask;
      issue_diff[a] = dir_padded[issue_slot][a][DIR_W-1] ? offset : cell_size - offset;
      issue_dir_zero[a] = dir_padded[issue_slot][a] == '0;
    end
  end

  logic [2:0][POS_W-1:0] s1_diff;
  logic [2:0]            s1_dir_zero;
  logic [2:0][RCP_W-1:0] s1_rcp;

  always_ff @(posedge ring_clk) begin
    if (issue_valid && !hold) begin
      s1_slot <= issue_slot;
      s1_kind <= issue_kind;
      s1_diff <= issue_diff;
      s1_dir_zero <= issue_dir_zero;
      s1_rcp <= rcp_padded[issue_slot];
    end
  end

  // Stage 1: node address, child index and the exit products
  logic [2:0]                s1_level;
  logic [PTR_W-1:0]          s1_node_ptr;
  logic [2:0]                s1_child;
  logic [2:0][POS_W-1:0]     s1_pos;
  logic [T_W-1:0]            s1_t;
  logic [T_W:0]              s1_t_step;
  logic [T_W-1:0]            s1_t_next;
  logic [2:0][7:0]           s1_key;
  logic [2:0][7:0]           s1_pos_upper;
  logic                      s1_point;
  logic                      s1_descend;

  assign s1_point = s1_kind == MODE_POINT;
  assign s1_descend = s1_kind == MODE_DESCEND;
  assign s1_pos = pos_padded[s1_slot];
  assign s1_t = t_padded[s1_slot];
  assign s1_key = pd_key_padded[s1_slot];

  // Take the child bits from the upper byte of each axis, where a 3-bit index stays in range
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      s1_pos_upper[a] = s1_pos[a][POS_W-1 -: 8];
    end
  end

  always_comb begin
    if (s1_point) begin
      s1_level = pd_level_padded[s1_slot];
      s1_node_ptr = (s1_level == 3'd0) ? cfg_root_ptr : pd_ptr_padded[s1_slot];
      s1_child = {s1_key[2][3'd7 - s1_level], s1_key[1][3'd7 - s1_level],
                  s1_key[0][3'd7 - s1_level]};
    end else begin
      s1_level = level_padded[s1_slot];
      if (s1_descend && need_stack_padded[s1_slot]) begin
        s1_node_ptr = stack_rd_ptr;
      end else if (s1_descend && s1_level == 3'd0) begin
        s1_node_ptr = cfg_root_ptr;
      end else begin
        s1_node_ptr = ptr_padded[s1_slot];
      end
      s1_child = {s1_pos_upper[2][3'd7 - s1_level], s1_pos_upper[1][3'd7 - s1_level],
                  s1_pos_upper[0][3'd7 - s1_level]};
    end
  end

  assign node_rd_en = s1_valid & (s1_descend | s1_point);
  assign node_rd_ptr = s1_node_ptr;

  // Multiply the distances by both halves of the reciprocal
  logic [2:0][29:0] s1_part_low;
  logic [2:0][29:0] s1_part_high;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      s1_part_low[a] = 30'(s1_diff[a]) * 30'(s1_rcp[a][9:0]);
      s1_part_high[a] = 30'(s1_diff[a]) * 30'(s1_rcp[a][19:10]);
    end
  end

  // Step the sample time
  assign s1_t_step = {1'b0, s1_t} + {1'b0, step};
  assign s1_t_next = (s1_kind == MODE_INIT) ? s1_t : (s1_t_step[T_W] ? T_MAX : s1_t_step[T_W-1:0]);

  logic [SLOT_W-1:0]     s2_slot;
  logic [1:0]            s2_kind;
  logic [2:0]            s2_level;
  logic [PTR_W-1:0]      s2_node_ptr;
  logic [2:0]            s2_child;
  logic [2:0][29:0]      s2_part_low;
  logic [2:0][29:0]      s2_part_high;
  logic [2:0]            s2_dir_zero;
  logic [T_W-1:0]        s2_t;
  logic [T_W-1:0]        s2_t_next;

  always_ff @(posedge ring_clk) begin
    if (s1_valid && !hold) begin
      s2_slot <= s1_slot;
      s2_kind <= s1_kind;
      s2_level <= s1_level;
      s2_node_ptr <= s1_node_ptr;
      s2_child <= s1_child;
      s2_part_low <= s1_part_low;
      s2_part_high <= s1_part_high;
      s2_dir_zero <= s1_dir_zero;
      s2_t <= s1_t;
      s2_t_next <= s1_t_next;
    end
  end

  // Stage 2: node read and tag compare beside the exit times. The high half of each product
  // carries a weight of 2^10, which the shift by 10 cancels.
  logic [2:0][30:0] s2_scaled;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      s2_scaled[a] = 31'(s2_part_high[a]) + 31'(s2_part_low[a][29:10]);
    end
  end

  logic [SLOT_W-1:0] s3_slot;
  logic [1:0]        s3_kind;
  logic [2:0]        s3_level;
  logic [PTR_W-1:0]  s3_node_ptr;
  logic [2:0]        s3_child;
  logic [T_W-1:0]    s3_t;
  logic [T_W-1:0]    s3_t_next;
  logic [2:0][30:0]  s3_scaled;
  logic [2:0]        s3_dir_zero;
  logic              s3_hit;
  logic              s3_lost;
  logic [PTR_W-1:0]  s3_base;
  logic [7:0]        s3_valid_mask;
  logic [7:0]        s3_leaf_mask;
  logic [7:0]        s3_bound;

  always_ff @(posedge ring_clk) begin
    if (s2_valid) begin
      s3_slot <= s2_slot;
      s3_kind <= s2_kind;
      s3_level <= s2_level;
      s3_node_ptr <= s2_node_ptr;
      s3_child <= s2_child;
      s3_t <= s2_t;
      s3_t_next <= s2_t_next;
      s3_scaled <= s2_scaled;
      s3_dir_zero <= s2_dir_zero;
      s3_hit <= node_hit;
      s3_lost <= node_lost;
      s3_base <= node_data[NODE_CHILD_LSB +: PTR_W];
      s3_valid_mask <= node_data[NODE_VALID_LSB +: 8];
      s3_leaf_mask <= node_data[NODE_LEAF_LSB +: 8];
      s3_bound <= node_data[NODE_BOUND_LSB + 8 * s2_child +: 8];
    end
  end

  // Stage 3: child, rank, culling and the next time
  logic             s3_node_op;
  logic             s3_malformed;
  logic [3:0]       s3_rank;
  logic [PTR_W-1:0] s3_child_ptr;
  logic             s3_enter;
  logic [T_W+1:0]   s3_leave_sum;
  logic [T_W-1:0]   s3_t_leave;
  logic [T_W:0]     s3_round_sum;
  logic [T_W-1:0]   s3_t_round;
  logic [7:0]       s3_below;

  assign s3_node_op = (s3_kind == MODE_DESCEND) | (s3_kind == MODE_POINT);
  assign s3_malformed = (s3_level == 3'd7) ? (s3_leaf_mask != s3_valid_mask) : (s3_leaf_mask != '0);
  assign s3_below = s3_valid_mask & ((8'd1 << s3_child) - 8'd1);

  always_comb begin
    s3_rank = '0;
    for (int c = 0; c < 8; c++) begin
      s3_rank = s3_rank + 4'(s3_below[c]);
    end
  end

  assign s3_child_ptr = s3_base + PTR_W'(s3_rank);
  assign s3_enter = s3_valid_mask[s3_child] & ((s3_kind == MODE_POINT) | (s3_bound <= cfg_cull_bound));

  // Pick the earliest exit. Clamping is monotonic, so the compares and the sums run on the
  // unclamped times and a clamped time only saturates the sum.
  logic [2:0][31:0]    s3_exit_key;
  logic [2:0]          s3_exit_far;
  logic [2:0][T_W+1:0] s3_exit;
  logic                s3_first_01;
  logic                s3_first_02;
  logic                s3_first_12;
  logic                s3_leave_far;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      s3_exit_key[a] = {s3_dir_zero[a], s3_scaled[a]};
      s3_exit_far[a] = s3_dir_zero[a] | (s3_scaled[a][30:21] != '0);
      s3_exit[a] = {2'b00, s3_t} + {1'b0, s3_scaled[a][20:0]} + (T_W+2)'(1);
    end
  end

  assign s3_first_01 = s3_exit_key[0] <= s3_exit_key[1];
  assign s3_first_02 = s3_exit_key[0] <= s3_exit_key[2];
  assign s3_first_12 = s3_exit_key[1] <= s3_exit_key[2];

  always_comb begin
    if (s3_first_01 && s3_first_02) begin
      s3_leave_sum = s3_exit[0];
      s3_leave_far = s3_exit_far[0];
    end else if (!s3_first_01 && s3_first_12) begin
      s3_leave_sum = s3_exit[1];
      s3_leave_far = s3_exit_far[1];
    end else begin
      s3_leave_sum = s3_exit[2];
      s3_leave_far = s3_exit_far[2];
    end
  end

  // A clamped exit time of 2^21 - 1 always takes t past its limit
  assign s3_t_leave = (s3_leave_far || s3_leave_sum[T_W+1:T_W] != 2'b00) ? T_MAX : s3_leave_sum[T_W-1:0];

  // Round up to the step. The sum saturates before the mask, as every addition to t does.
  assign s3_round_sum = {1'b0, s3_t} + {1'b0, step} - (T_W+1)'(1);
  assign s3_t_round = (s3_round_sum[T_W] ? T_MAX : s3_round_sum[T_W-1:0]) & ~(step - T_W'(1));

  // Request a missing node
  assign miss_pending = s3_valid & s3_node_op & ~s3_lost & ~s3_hit;
  assign miss_req = miss_pending & active_padded[s3_slot];
  assign miss_ptr = s3_node_ptr;
  assign miss_slot = s3_slot;

  logic [2:0]       s3_action;
  logic [T_W-1:0]   s3_t_new;
  logic             s3_sampling;
  logic             s3_brick;
  logic [2:0]       s3_bound_level;

  always_comb begin
    s3_action = DO_NOTHING;
    s3_t_new = s3_t_next;
    s3_sampling = 1'b0;
    s3_brick = 1'b0;
    s3_bound_level = s3_level;
    case (s3_kind)
      MODE_INIT: begin
        s3_action = DO_MOVE;
        s3_bound_level = 3'd0;
      end
      MODE_SAMPLE: begin
        s3_action = sample_commit ? DO_MOVE : DO_NOTHING;
        s3_sampling = 1'b1;
        s3_bound_level = 3'd7;
      end
      MODE_DESCEND: begin
        if (s3_lost || !s3_hit) begin
          s3_action = DO_NOTHING;
        end else if (s3_malformed) begin
          s3_action = DO_ERROR;
        end else if (s3_enter && s3_level != 3'd7) begin
          s3_action = DO_DOWN;
        end else if (s3_enter) begin
          s3_action = DO_MOVE;
          s3_t_new = s3_t_round;
          s3_sampling = 1'b1;
          s3_brick = 1'b1;
        end else begin
          s3_action = DO_MOVE;
          s3_t_new = s3_t_leave;
        end
      end
      default: begin
        if (s3_lost || !s3_hit) begin
          s3_action = DO_NOTHING;
        end else if (s3_malformed) begin
          s3_action = DO_ERROR;
        end else if (!s3_enter) begin
          s3_action = DO_POINT_EMPTY;
        end else if (s3_level != 3'd7) begin
          s3_action = DO_POINT_STEP;
        end else begin
          s3_action = DO_POINT_BRICK;
        end
      end
    endcase
  end

  logic [SLOT_W-1:0] s4_slot;
  logic [2:0]        s4_action;
  logic [T_W-1:0]    s4_t_new;
  logic              s4_sampling;
  logic              s4_brick;
  logic [2:0]        s4_bound_level;
  logic [2:0]        s4_level;
  logic [PTR_W-1:0]  s4_node_ptr;
  logic [PTR_W-1:0]  s4_child_ptr;
  logic [2:0][DIR_W-1:0] s4_dir;

  always_ff @(posedge ring_clk) begin
    if (s3_valid) begin
      s4_dir <= dir_padded[s3_slot];
      s4_slot <= s3_slot;
      s4_action <= s3_action;
      s4_t_new <= s3_t_new;
      s4_sampling <= s3_sampling;
      s4_brick <= s3_brick;
      s4_bound_level <= s3_bound_level;
      s4_level <= s3_level;
      s4_node_ptr <= s3_node_ptr;
      s4_child_ptr <= s3_child_ptr;
    end
  end

  // Stage 4: position at the new time, multiplied by both bytes of the direction
  logic [2:0][27:0] s4_part_low;
  logic [2:0][28:0] s4_part_high;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      s4_part_low[a] = 28'(s4_t_new) * 28'(s4_dir[a][7:0]);
      s4_part_high[a] = 29'(signed'({9'd0, s4_t_new}) * 29'(signed'(s4_dir[a][15:8])));
    end
  end

  logic [SLOT_W-1:0]       s5_slot;
  logic [2:0]              s5_action;
  logic [T_W-1:0]          s5_t_new;
  logic                    s5_sampling;
  logic                    s5_brick;
  logic [2:0]              s5_bound_level;
  logic [2:0]              s5_level;
  logic [PTR_W-1:0]        s5_node_ptr;
  logic [PTR_W-1:0]        s5_child_ptr;
  logic [2:0][27:0]        s5_part_low;
  logic [2:0][28:0]        s5_part_high;
  logic [2:0][POS_W-1:0]   s5_origin;

  always_ff @(posedge ring_clk) begin
    if (s4_valid) begin
      s5_slot <= s4_slot;
      s5_action <= s4_action;
      s5_t_new <= s4_t_new;
      s5_sampling <= s4_sampling;
      s5_brick <= s4_brick;
      s5_bound_level <= s4_bound_level;
      s5_level <= s4_level;
      s5_node_ptr <= s4_node_ptr;
      s5_child_ptr <= s4_child_ptr;
      s5_part_low <= s4_part_low;
      s5_part_high <= s4_part_high;
      s5_origin <= origin_padded[s4_slot];
    end
  end

  // Stage 5: join the position, o + ((t * d) >>> 13) computed as one sum over 2^-13 units
  logic [2:0][25:0] s5_pos;
  logic [2:0][12:0] unused_pos_fraction;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      {s5_pos[a], unused_pos_fraction[a]} = signed'({6'd0, s5_origin[a], 13'd0})
                                          + (39'(signed'(s5_part_high[a])) <<< 8)
                                          + signed'({11'd0, s5_part_low[a]});
    end
  end

  // End the ray, or find the deepest path cell that holds the new position
  logic       s5_outside;
  logic       s5_miss;
  logic [7:0] s5_moved;
  logic [3:0] s5_common;
  logic       s5_stay;
  logic [2:0] s5_restart;

  always_comb begin
    s5_outside = 1'b0;
    s5_moved = '0;
    for (int a = 0; a < 3; a++) begin
      s5_outside = s5_outside | (s5_pos[a][25:POS_W] != '0);
      s5_moved = s5_moved | (s5_pos[a][19:12] ^ pos_padded[s5_slot][a][19:12]);
    end
  end

  assign s5_miss = s5_outside | (s5_t_new > t_end_padded[s5_slot]) | (s5_t_new == T_MAX);

  always_comb begin
    s5_common = 4'd8;
    for (int b = 0; b < 8; b++) begin
      if (s5_moved[b]) begin
        s5_common = 4'(7 - b);
      end
    end
  end

  assign s5_stay = s5_sampling & (s5_common == 4'd8);

  always_comb begin
    if (s5_bound_level == 3'd0) begin
      s5_restart = 3'd0;
    end else if (!s5_sampling && s5_common > {1'b0, s5_bound_level}) begin
      s5_restart = s5_bound_level;
    end else begin
      s5_restart = s5_common[2:0];
    end
  end

  logic [SLOT_W-1:0]     s6_slot;
  logic [2:0]            s6_action;
  logic                  s6_miss;
  logic                  s6_stay;
  logic                  s6_brick;
  logic                  s6_sampling;
  logic [2:0]            s6_restart;
  logic [2:0]            s6_bound_level;
  logic [2:0]            s6_level;
  logic [T_W-1:0]        s6_t_new;
  logic [2:0][POS_W-1:0] s6_pos;
  logic [PTR_W-1:0]      s6_node_ptr;
  logic [PTR_W-1:0]      s6_child_ptr;

  always_ff @(posedge ring_clk) begin
    if (s5_valid) begin
      s6_slot <= s5_slot;
      s6_action <= s5_action;
      s6_miss <= s5_miss;
      s6_stay <= s5_stay;
      s6_brick <= s5_brick;
      s6_sampling <= s5_sampling;
      s6_restart <= s5_restart;
      s6_bound_level <= s5_bound_level;
      s6_level <= s5_level;
      s6_t_new <= s5_t_new;
      for (int a = 0; a < 3; a++) begin
        s6_pos[a] <= s5_pos[a][POS_W-1:0];
      end
      s6_node_ptr <= s5_node_ptr;
      s6_child_ptr <= s5_child_ptr;
    end
  end

  // Stage 6: write-back and stack push. In sample mode the slot pointer holds the brick,
  // so a sample that leaves its brick reads the level-7 node back from the stack.
  logic s6_move;
  logic s6_from_sample;

  assign s6_from_sample = s6_sampling & ~s6_brick;

  assign s6_move = (s6_action == DO_MOVE) & ~s6_miss;

  assign wb_valid = s6_valid;
  assign wb_slot = s6_slot;
  assign wb_move = s6_move;
  assign wb_t = s6_t_new;
  assign wb_pos = s6_pos;
  assign wb_child = s6_child_ptr;
  assign wb_pd_step = s6_action == DO_POINT_STEP;
  assign wb_pd_done = (s6_action == DO_POINT_BRICK) | (s6_action == DO_POINT_EMPTY);
  assign wb_pd_empty = s6_action == DO_POINT_EMPTY;
  assign wb_end = (s6_action == DO_ERROR) | ((s6_action == DO_MOVE) & s6_miss);
  assign wb_status = (s6_action == DO_ERROR) ? STATUS_ERROR : STATUS_MISS;

  always_comb begin
    wb_mode_set = 1'b0;
    wb_mode = MODE_DESCEND;
    wb_level_set = 1'b0;
    wb_level = s6_restart;
    wb_need_stack = 1'b0;
    wb_ptr_set = 1'b0;
    wb_ptr = s6_node_ptr;
    if (s6_action == DO_DOWN) begin
      wb_level_set = 1'b1;
      wb_level = s6_level + 3'd1;
      wb_ptr_set = 1'b1;
      wb_ptr = s6_child_ptr;
    end else if (s6_move && s6_stay) begin
      wb_mode_set = 1'b1;
      wb_mode = MODE_SAMPLE;
      wb_level_set = 1'b1;
      wb_level = 3'd7;
      wb_ptr_set = s6_brick;
      wb_ptr = s6_child_ptr;
    end else if (s6_move) begin
      wb_mode_set = 1'b1;
      wb_level_set = 1'b1;
      wb_need_stack = (s6_restart != 3'd0) & (s6_from_sample | (s6_restart != s6_bound_level));
      wb_ptr_set = ~s6_from_sample & (s6_restart == s6_bound_level);
    end else if (wb_pd_done) begin
      wb_mode_set = 1'b1;
      wb_mode = MODE_SAMPLE;
    end
  end

  assign stack_wr_en = s6_valid & (s6_action == DO_DOWN);
  assign stack_wr_addr = STACK_AW'({s6_slot, s6_level + 3'd1});
  assign stack_wr_ptr = s6_child_ptr;

endmodule
