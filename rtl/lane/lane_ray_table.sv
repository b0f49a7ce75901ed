// Ray slots
module lane_ray_table
  import rcu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // Load from the ray port
  input  logic                           load_valid,
  input  logic [223:0]                   load_data,
  output logic                           clear_valid,
  output logic [SLOT_W-1:0]              clear_slot,

  // Slot contents
  output logic [RAYS-1:0]                slot_active,
  output logic [RAYS-1:0][1:0]           slot_mode,
  output logic [RAYS-1:0][2:0]           slot_level,
  output logic [RAYS-1:0][PTR_W-1:0]     slot_ptr,
  output logic [RAYS-1:0]                slot_need_stack,
  output logic [RAYS-1:0][T_W-1:0]       slot_t,
  output logic [RAYS-1:0][2:0][POS_W-1:0] slot_pos,
  output logic [RAYS-1:0][2:0]           slot_pd_level,
  output logic [RAYS-1:0][PTR_W-1:0]     slot_pd_ptr,
  output logic [RAYS-1:0][23:0]          slot_pd_key,
  output logic [RAYS-1:0]                slot_pd_done,
  output logic [RAYS-1:0]                slot_pd_empty,
  output logic [RAYS-1:0][2:0][POS_W-1:0] slot_origin,
  output logic [RAYS-1:0][2:0][DIR_W-1:0] slot_dir,
  output logic [RAYS-1:0][2:0][RCP_W-1:0] slot_rcp,
  output logic [RAYS-1:0][T_W-1:0]       slot_t_end,
  output logic [RAYS-1:0]                slot_senior,

  // Issue
  output logic [RAYS-1:0]                pickable,
  output logic [RAYS-1:0]                ready,
  input  logic                           issue_valid,
  input  logic [SLOT_W-1:0]              issue_slot,

  // Write-back from the ring
  input  logic                           wb_valid,
  input  logic [SLOT_W-1:0]              wb_slot,
  input  logic                           wb_move,
  input  logic [T_W-1:0]                 wb_t,
  input  logic [2:0][POS_W-1:0]          wb_pos,
  input  logic                           wb_mode_set,
  input  logic [1:0]                     wb_mode,
  input  logic                           wb_level_set,
  input  logic [2:0]                     wb_level,
  input  logic                           wb_need_stack,
  input  logic                           wb_ptr_set,
  input  logic [PTR_W-1:0]               wb_ptr,
  input  logic [PTR_W-1:0]               wb_child,
  input  logic                           wb_pd_step,
  input  logic                           wb_pd_done,
  input  logic                           wb_pd_empty,
  input  logic                           wb_end,
  input  logic [1:0]                     wb_status,

  // Point descent start, early form for the clock gate
  input  logic                           pd_near,
  input  logic                           pd_start,
  input  logic [SLOT_W-1:0]              pd_slot,
  input  logic [23:0]                    pd_key,

  // Waits
  input  logic [RAYS-1:0]                set_wait_fill,
  input  logic [RAYS-1:0]                set_wait_any,
  input  logic [RAYS-1:0]                set_wait_room,
  input  logic [RAYS-1:0]                set_pending,
  input  logic [RAYS-1:0]                wake,
  input  logic [RAYS-1:0]                fail,
  input  logic                           any_done,
  input  logic                           room_any,
  input  logic                           room_many,
  input  logic [RAYS-1:0]                registered,

  // Samples
  input  logic                           commit_valid,
  input  logic [SLOT_W-1:0]              commit_slot,
  input  logic                           res_valid,
  input  logic [SLOT_W-1:0]              res_slot,
  input  logic                           res_cross,
  input  logic [T_W-1:0]                 res_depth,
  input  logic [DIST_W-1:0]              res_dist,
  input  logic [WGT_W-1:0]               res_weight,

  // Records and credits
  input  logic                           rec_take,
  output logic                           rec_valid,
  output logic [61:0]                    rec_data,
  output logic                           credit,
  output logic                           any_ray
);

  localparam logic [1:0] PHASE_ACTIVE = 2'd0;
  localparam logic [1:0] PHASE_ENDING = 2'd1;
  localparam logic [1:0] PHASE_RECORD = 2'd2;
  localparam logic [1:0] PHASE_SENT = 2'd3;
  localparam int COUNT_W = 3;

  logic [RAYS-1:0]              slot_valid;
  logic [RAYS-1:0][1:0]         slot_phase;
  logic [RAYS-1:0]              in_ring;
  logic [RAYS-1:0]              wait_fill;
  logic [RAYS-1:0]              wait_any;
  logic [RAYS-1:0]              wait_room;
  logic [RAYS-1:0]              pending;
  logic [RAYS-1:0][COUNT_W-1:0] outstanding;
  logic [RAYS-1:0][1:0]         rec_status;
  logic [RAYS-1:0][T_W-1:0]     rec_depth;
  logic [RAYS-1:0][DIST_W-1:0]  rec_dist;
  logic [RAYS-1:0][WGT_W-1:0]   rec_weight;
  logic [RAYS-1:0][15:0]        slot_id;
  logic [RAYS-1:0][RAYS-1:0]    older;

  // Pick a free slot
  logic              free_any;
  logic [SLOT_W-1:0] free_slot;

  always_comb begin
    free_any = 1'b0;
    free_slot = '0;
    for (int s = RAYS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_any = 1'b1;
        free_slot = SLOT_W'(s);
      end
    end
  end

  assign clear_valid = load_valid & free_any;
  assign clear_slot = free_slot;

  // Decode slot events
  logic [RAYS-1:0] load_hit;
  logic [RAYS-1:0] wb_hit;
  logic [RAYS-1:0] pd_hit;
  logic [RAYS-1:0] pd_gate;
  logic [RAYS-1:0] issue_hit;
  logic [RAYS-1:0] commit_hit;
  logic [RAYS-1:0] res_hit;
  logic [RAYS-1:0] room_ok;

  always_comb begin
    for (int s = 0; s < RAYS; s++) begin
      load_hit[s] = clear_valid & (free_slot == SLOT_W'(s));
      wb_hit[s] = wb_valid & (wb_slot == SLOT_W'(s));
      pd_hit[s] = pd_start & (pd_slot == SLOT_W'(s));
      pd_gate[s] = pd_near & (pd_slot == SLOT_W'(s));
      issue_hit[s] = issue_valid & (issue_slot == SLOT_W'(s));
      commit_hit[s] = commit_valid & (commit_slot == SLOT_W'(s));
      res_hit[s] = res_valid & (res_slot == SLOT_W'(s));
    end
  end

  // Find senior slots, those with no older ray waiting on bricks
  always_comb begin
    for (int s = 0; s < RAYS; s++) begin
      logic older_waiting;
      older_waiting = 1'b0;
      for (int j = 0; j < RAYS; j++) begin
        older_waiting = older_waiting | (pending[j] & older[j][s]);
      end
      slot_senior[s] = ~older_waiting;
      room_ok[s] = room_many | (slot_senior[s] & room_any);
    end
  end

  // Mark ready slots
  always_comb begin
    for (int s = 0; s < RAYS; s++) begin
      slot_active[s] = slot_valid[s] & (slot_phase[s] == PHASE_ACTIVE);
      ready[s] = slot_active[s] & ~wait_fill[s] & ~wait_any[s] & ~wait_room[s];
      pickable[s] = ready[s] & ~in_ring[s];
    end
  end

  // Pick a record and a slot to free
  logic              rec_any;
  logic [SLOT_W-1:0] rec_slot;
  logic              free_ready;
  logic [SLOT_W-1:0] free_pick;

  always_comb begin
    rec_any = 1'b0;
    rec_slot = '0;
    free_ready = 1'b0;
    free_pick = '0;
    for (int s = RAYS - 1; s >= 0; s--) begin
      if (slot_valid[s] && slot_phase[s] == PHASE_RECORD) begin
        rec_any = 1'b1;
        rec_slot = SLOT_W'(s);
      end
      if (slot_valid[s] && slot_phase[s] == PHASE_SENT && outstanding[s] == '0 && !registered[s]
          && !in_ring[s]) begin
        free_ready = 1'b1;
        free_pick = SLOT_W'(s);
      end
    end
  end

  assign rec_valid = rec_any;
  assign credit = free_ready;
  assign any_ray = |slot_valid;

  // Read the record through rows padded with zeros to a power of two. A slot index
  // spans SLOT_ROWS rows, and a read past the RAYS rows would be undefined.
  logic [SLOT_ROWS-1:0][15:0]       id_padded;
  logic [SLOT_ROWS-1:0][1:0]        status_padded;
  logic [SLOT_ROWS-1:0][T_W-1:0]    depth_padded;
  logic [SLOT_ROWS-1:0][DIST_W-1:0] dist_padded;
  logic [SLOT_ROWS-1:0][WGT_W-1:0]  weight_padded;

  assign id_padded = $bits(id_padded)'(slot_id);
  assign status_padded = $bits(status_padded)'(rec_status);
  assign depth_padded = $bits(depth_padded)'(rec_depth);
  assign dist_padded = $bits(dist_padded)'(rec_dist);
  assign weight_padded = $bits(weight_padded)'(rec_weight);

  always_comb begin
    rec_data = '0;
    rec_data[HIT_ID_LSB +: 16] = id_padded[rec_slot];
    rec_data[HIT_STATUS_LSB +: 2] = status_padded[rec_slot];
    if (status_padded[rec_slot] == STATUS_HIT) begin
      rec_data[HIT_DEPTH_LSB +: T_W] = depth_padded[rec_slot];
      rec_data[HIT_DIST_LSB +: DIST_W] = dist_padded[rec_slot];
      rec_data[HIT_WGT_LSB +: WGT_W] = weight_padded[rec_slot];
    end
  end

  // Track slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_phase <= '0;
      in_ring <= '0;
      wait_fill <= '0;
      wait_any <= '0;
      wait_room <= '0;
      pending <= '0;
      outstanding <= '0;
    end else begin
      for (int s = 0; s < RAYS; s++) begin
        if (load_hit[s]) begin
          slot_valid[s] <= 1'b1;
          slot_phase[s] <= PHASE_ACTIVE;
          in_ring[s] <= 1'b0;
          wait_fill[s] <= 1'b0;
          wait_any[s] <= 1'b0;
          wait_room[s] <= 1'b0;
          pending[s] <= 1'b0;
          outstanding[s] <= '0;
        end else begin
          // Track the ring
          if (issue_hit[s]) begin
            in_ring[s] <= 1'b1;
          end else if (wb_hit[s]) begin
            in_ring[s] <= 1'b0;
          end

          // Set and clear waits, a wake in the same cycle wins
          wait_fill[s] <= (wait_fill[s] | set_wait_fill[s]) & ~wake[s];
          wait_any[s] <= (wait_any[s] | set_wait_any[s]) & ~any_done;
          wait_room[s] <= (wait_room[s] | set_wait_room[s]) & ~room_ok[s];

          // Mark a sample waiting on bricks
          if (commit_hit[s] || !slot_active[s]) begin
            pending[s] <= 1'b0;
          end else if (set_pending[s]) begin
            pending[s] <= 1'b1;
          end

          // Count samples in the sampler
          outstanding[s] <= outstanding[s] + COUNT_W'(commit_hit[s]) - COUNT_W'(res_hit[s]);

          // End the ray. A miss or error waits for the samples in flight, and a crossing among them wins.
          if (slot_valid[s]) begin
            case (slot_phase[s])
              PHASE_ACTIVE: begin
                if (res_hit[s] && res_cross) begin
                  slot_phase[s] <= PHASE_RECORD;
                end else if ((wb_hit[s] && wb_end) || fail[s]) begin
                  slot_phase[s] <= PHASE_ENDING;
                end
              end
              PHASE_ENDING: begin
                if (res_hit[s] && res_cross) begin
                  slot_phase[s] <= PHASE_RECORD;
                end else if (outstanding[s] == '0) begin
                  slot_phase[s] <= PHASE_RECORD;
                end
              end
              PHASE_RECORD: begin
                if (rec_take && rec_slot == SLOT_W'(s)) begin
                  slot_phase[s] <= PHASE_SENT;
                end
              end
              default: begin
                if (free_ready && free_pick == SLOT_W'(s)) begin
                  slot_valid[s] <= 1'b0;
                end
              end
            endcase
          end
        end
      end
    end
  end

  // Capture record fields
  always_ff @(posedge clk) begin
    for (int s = 0; s < RAYS; s++) begin
      if (slot_valid[s] && (slot_phase[s] == PHASE_ACTIVE || slot_phase[s] == PHASE_ENDING)
          && res_hit[s] && res_cross) begin
        rec_status[s] <= STATUS_HIT;
        rec_depth[s] <= res_depth;
        rec_dist[s] <= res_dist;
        rec_weight[s] <= res_weight;
      end else if (slot_active[s] && wb_hit[s] && wb_end) begin
        rec_status[s] <= wb_status;
      end else if (slot_active[s] && fail[s]) begin
        rec_status[s] <= STATUS_ERROR;
      end
    end
  end

  // Order slots by age
  always_ff @(posedge clk) begin
    for (int s = 0; s < RAYS; s++) begin
      if (load_hit[s]) begin
        for (int j = 0; j < RAYS; j++) begin
          older[s][j] <= 1'b0;
          older[j][s] <= (j != s);
        end
      end
    end
  end

  // Hold slot data behind one clock gate per slot
  for (genvar s = 0; s < RAYS; s++) begin : g_slot
    logic slot_clk;

    rcu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load_hit[s] | wb_hit[s] | pd_gate[s] | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    // Store the descriptor
    logic [15:0]            id_q;
    logic [2:0][POS_W-1:0]  origin_q;
    logic [2:0][DIR_W-1:0]  dir_q;
    logic [2:0][RCP_W-1:0]  rcp_q;
    logic [T_W-1:0]         t_end_q;

    always_ff @(posedge slot_clk) begin
      if (load_hit[s]) begin
        id_q <= load_data[RAY_ID_LSB +: 16];
        origin_q[0] <= load_data[RAY_OX_LSB +: POS_W];
        origin_q[1] <= load_data[RAY_OY_LSB +: POS_W];
        origin_q[2] <= load_data[RAY_OZ_LSB +: POS_W];
        dir_q[0] <= load_data[RAY_DX_LSB +: DIR_W];
        dir_q[1] <= load_data[RAY_DY_LSB +: DIR_W];
        dir_q[2] <= load_data[RAY_DZ_LSB +: DIR_W];
        rcp_q[0] <= load_data[RAY_RX_LSB +: RCP_W];
        rcp_q[1] <= load_data[RAY_RY_LSB +: RCP_W];
        rcp_q[2] <= load_data[RAY_RZ_LSB +: RCP_W];
        t_end_q <= load_data[RAY_TEND_LSB +: T_W];
      end
    end

    assign slot_id[s] = id_q;
    assign slot_origin[s] = origin_q;
    assign slot_dir[s] = dir_q;
    assign slot_rcp[s] = rcp_q;
    assign slot_t_end[s] = t_end_q;

    // Update the walk state
    logic [T_W-1:0]         t_q;
    logic [2:0][POS_W-1:0]  pos_q;
    logic [1:0]             mode_q;
    logic [2:0]             level_q;
    logic                   need_stack_q;
    logic [PTR_W-1:0]       ptr_q;
    logic [2:0]             pd_level_q;
    logic [PTR_W-1:0]       pd_ptr_q;
    logic [23:0]            pd_key_q;
    logic                   pd_done_q;
    logic                   pd_empty_q;

    always_ff @(posedge slot_clk) begin
      if (load_hit[s]) begin
        t_q <= load_data[RAY_TSTART_LSB +: T_W];
        mode_q <= MODE_INIT;
        pd_done_q <= 1'b0;
      end else if (pd_hit[s]) begin
        mode_q <= MODE_POINT;
        pd_level_q <= '0;
        pd_key_q <= pd_key;
        pd_done_q <= 1'b0;
      end else if (wb_hit[s]) begin
        if (wb_move) begin
          t_q <= wb_t;
          pos_q <= wb_pos;
        end
        if (wb_mode_set) begin
          mode_q <= wb_mode;
        end
        if (wb_level_set) begin
          level_q <= wb_level;
          need_stack_q <= wb_need_stack;
        end
        if (wb_ptr_set) begin
          ptr_q <= wb_ptr;
        end
        if (wb_pd_step) begin
          pd_level_q <= pd_level_q + 3'd1;
          pd_ptr_q <= wb_child;
        end
        if (wb_pd_done) begin
          pd_done_q <= 1'b1;
          pd_empty_q <= wb_pd_empty;
          pd_ptr_q <= wb_child;
        end
      end
    end

    assign slot_t[s] = t_q;
    assign slot_pos[s] = pos_q;
    assign slot_mode[s] = mode_q;
    assign slot_level[s] = level_q;
    assign slot_need_stack[s] = need_stack_q;
    assign slot_ptr[s] = ptr_q;
    assign slot_pd_level[s] = pd_level_q;
    assign slot_pd_ptr[s] = pd_ptr_q;
    assign slot_pd_key[s] = pd_key_q;
    assign slot_pd_done[s] = pd_done_q;
    assign slot_pd_empty[s] = pd_empty_q;
  end

endmodule
