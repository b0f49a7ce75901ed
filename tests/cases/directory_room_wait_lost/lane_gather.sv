// Sample gather that loses a denied allocation: the sample goes on with the victim entry
module lane_gather
  import rcu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // Issue and the operation in stage 1
  input  logic                            issue_valid,
  input  logic [SLOT_W-1:0]               issue_slot,
  input  logic                            s1_valid,
  input  logic                            s1_first,
  input  logic [SLOT_W-1:0]               s1_slot,
  input  logic [1:0]                      s1_kind,
  output logic                            hold,

  // Slot contents
  input  logic [RAYS-1:0]                 slot_active,
  input  logic [RAYS-1:0]                 slot_senior,
  input  logic [RAYS-1:0][T_W-1:0]        slot_t,
  input  logic [RAYS-1:0][2:0][POS_W-1:0] slot_pos,
  input  logic [RAYS-1:0][PTR_W-1:0]      slot_ptr,
  input  logic [RAYS-1:0][23:0]           slot_pd_key,
  input  logic [RAYS-1:0]                 slot_pd_done,
  input  logic [RAYS-1:0]                 slot_pd_empty,
  input  logic [RAYS-1:0][PTR_W-1:0]      slot_pd_ptr,

  // Brick directory
  output logic                            lookup_valid,
  output logic [2:0][7:0]                 lookup_base,
  output logic [2:0]                      lookup_step,
  output logic                            lookup_senior,
  input  logic                            lookup_hit,
  input  logic [1:0]                      lookup_state,
  input  logic [4:0]                      lookup_entry,
  input  logic [1:0]                      lookup_tag,
  output logic                            alloc_req,
  output logic                            alloc_empty,
  output logic [PTR_W-1:0]                alloc_ptr,
  input  logic                            alloc_grant,
  input  logic [4:0]                      alloc_entry,
  input  logic                            alloc_no_room,

  // Wait on a filling brick
  output logic                            wait_req,
  output logic [1:0]                      wait_tag,

  // Ray table
  output logic [RAYS-1:0]                 set_wait_any,
  output logic [RAYS-1:0]                 set_wait_room,
  output logic [RAYS-1:0]                 set_pending,
  output logic [RAYS-1:0]                 unpin,
  output logic [RAYS-1:0]                 unpin_near,
  output logic                            pd_near,
  output logic                            pd_start,
  output logic [23:0]                     pd_key,

  // Brick store
  output logic                            rd_en,
  output logic [7:0][7:0]                 rd_addr,
  input  logic                            rd_lost,
  input  logic [7:0][23:0]                rd_data,

  // Ring and sampler
  output logic                            sample_commit,
  output logic                            smp_valid,
  output logic [SLOT_W-1:0]               smp_slot,
  output logic [T_W-1:0]                  smp_t,
  output logic [23:0]                     smp_frac,
  output logic [2:0]                      smp_parity,
  output logic [7:0][23:0]                smp_voxel,
  output logic [7:0]                      smp_unobserved,

  output logic                            gather_busy
);

  logic gather_clk;

  // Register the base brick and spanned axes at issue, to keep the slot multiplexer out
  // of the lookup cycle
  logic            sampling;
  logic [2:0][9:0] voxel;
  logic [2:0][9:0] issue_voxel;
  logic [2:0][7:0] base;
  logic [2:0]      span;
  logic [2:0]      issue_span;

  assign sampling = s1_valid & (s1_kind == MODE_SAMPLE);

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      voxel[a] = slot_pos[s1_slot][a][19:10];
      issue_voxel[a] = slot_pos[issue_slot][a][19:10];
      issue_span[a] = (issue_voxel[a][1:0] == 2'b11) & (issue_voxel[a] != 10'h3FF);
    end
  end

  always_ff @(posedge gather_clk) begin
    if (issue_valid) begin
      for (int a = 0; a < 3; a++) begin
        base[a] <= issue_voxel[a][9:2];
      end
      span <= issue_span;
    end
  end

  // Step through the spanned bricks
  logic [2:0] brick_q;
  logic [2:0] brick;
  logic [2:0] brick_next;
  logic       last;

  assign brick = s1_first ? 3'd0 : brick_q;
  assign brick_next = ((brick | ~span) + 3'd1) & span;
  assign last = brick_next == 3'd0;
  assign hold = sampling & ~last;

  assign lookup_base = base;
  assign lookup_step = brick;
  assign lookup_valid = sampling & slot_active[s1_slot];
  assign lookup_senior = slot_senior[s1_slot];

  // Allocate from the descent or a finished point descent
  logic pd_match;
  logic can_alloc;

  logic [2:0][7:0] base_next;
  logic [2:0]      pd_axis;
  logic [23:0]     lookup_key;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      base_next[a] = base[a] + 8'd1;
      pd_axis[a] = brick[a] ? (slot_pd_key[s1_slot][8*a +: 8] == base_next[a])
                            : (slot_pd_key[s1_slot][8*a +: 8] == base[a]);
    end
  end

  assign lookup_key = {brick[2] ? base_next[2] : base[2],
                       brick[1] ? base_next[1] : base[1],
                       brick[0] ? base_next[0] : base[0]};
  assign pd_match = slot_pd_done[s1_slot] & (&pd_axis);
  assign can_alloc = (brick == 3'd0) | pd_match;
  assign alloc_req = lookup_valid & ~lookup_hit & can_alloc;
  assign alloc_empty = (brick != 3'd0) & slot_pd_empty[s1_slot];
  assign alloc_ptr = (brick == 3'd0) ? slot_ptr[s1_slot] : slot_pd_ptr[s1_slot];

  assign wait_req = lookup_valid & lookup_hit & (lookup_state == DIR_FILLING);
  assign wait_tag = lookup_tag;

  // Classify this lookup
  logic       now_fill;
  logic       now_point;
  logic       now_room;
  logic       now_any;
  logic [4:0] now_entry;
  logic       now_empty;

  assign now_fill = wait_req | (alloc_grant & ~alloc_empty);
  assign now_point = lookup_valid & ~lookup_hit & ~can_alloc;
  assign now_room = 1'b0;
  assign now_any = alloc_req & ~alloc_grant & ~alloc_no_room;
  assign now_entry = lookup_hit ? lookup_entry : alloc_entry;
  assign now_empty = lookup_hit ? (lookup_state == DIR_EMPTY) : alloc_empty;

  // Accumulate over the sample's lookups
  logic            acc_fill;
  logic            acc_point;
  logic [23:0]     acc_key;
  logic            acc_room;
  logic            acc_any;
  logic [7:0][4:0] acc_entry;
  logic [7:0]      acc_empty;
  logic            first_fill;
  logic            first_point;
  logic            first_room;
  logic            first_any;

  assign first_fill = ~s1_first & acc_fill;
  assign first_point = ~s1_first & acc_point;
  assign first_room = ~s1_first & acc_room;
  assign first_any = ~s1_first & acc_any;

  logic       all_fill;
  logic       all_point;
  logic       all_room;
  logic       all_any;
  logic [23:0] all_key;

  assign all_fill = first_fill | now_fill;
  assign all_point = first_point | now_point;
  assign all_room = first_room | now_room;
  assign all_any = first_any | now_any;
  assign all_key = first_point ? acc_key : lookup_key;

  always_ff @(posedge gather_clk) begin
    if (sampling) begin
      brick_q <= brick_next;
      acc_fill <= all_fill;
      acc_point <= all_point;
      acc_key <= all_key;
      acc_room <= all_room;
      acc_any <= all_any;
      acc_entry[brick] <= now_entry;
      acc_empty[brick] <= now_empty;
    end
  end

  // Close the sample
  logic finish;
  logic go;

  assign finish = sampling & last;
  assign go = finish & ~(all_fill | all_point | all_room | all_any);

  // Decide the retry. A denied allocation waits for room rather than start another point
  // descent, which would overwrite the result that it needs.
  always_comb begin
    set_wait_any = '0;
    set_wait_room = '0;
    set_pending = '0;
    pd_start = 1'b0;
    if (finish && !go && slot_active[s1_slot]) begin
      set_pending[s1_slot] = 1'b1;
      if (all_room) begin
        set_wait_room[s1_slot] = 1'b1;
      end else if (all_any) begin
        set_wait_any[s1_slot] = 1'b1;
      end else if (all_point) begin
        pd_start = 1'b1;
      end
    end
  end

  assign pd_key = all_key;
  assign pd_near = finish;

  // Stage 2: bank addresses
  logic                  g2_valid;
  logic                  g3_valid;
  logic                  g4_valid;
  logic [SLOT_W-1:0]     g2_slot;
  logic [2:0][9:0]       g2_voxel;
  logic [23:0]           g2_frac;
  logic [T_W-1:0]        g2_t;
  logic [7:0][4:0]       g2_entry;
  logic [7:0]            g2_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g2_valid <= 1'b0;
      g3_valid <= 1'b0;
      g4_valid <= 1'b0;
    end else begin
      g2_valid <= go;
      g3_valid <= g2_valid & ~rd_lost;
      g4_valid <= g3_valid;
    end
  end

  always_ff @(posedge gather_clk) begin
    if (go) begin
      g2_slot <= s1_slot;
      g2_voxel <= voxel;
      g2_frac <= {slot_pos[s1_slot][2][9:2], slot_pos[s1_slot][1][9:2], slot_pos[s1_slot][0][9:2]};
      g2_t <= slot_t[s1_slot];
      for (int b = 0; b < 8; b++) begin
        g2_entry[b] <= (3'(b) == brick) ? now_entry : acc_entry[b];
        g2_empty[b] <= (3'(b) == brick) ? now_empty : acc_empty[b];
      end
    end
  end

  // Address the banks, bank c holding voxel c xor parity
  logic [2:0] g2_parity;
  logic [7:0] g2_unobserved;

  assign g2_parity = {g2_voxel[2][0], g2_voxel[1][0], g2_voxel[0][0]};

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [2:0] e;
      logic [2:0] carry;
      logic [2:0] record;
      logic       outside;
      e = 3'(c) ^ g2_parity;
      outside = 1'b0;
      for (int a = 0; a < 3; a++) begin
        carry[a] = e[a] & (g2_voxel[a][1:0] == 2'b11);
        record[a] = g2_voxel[a][1] ^ (g2_voxel[a][0] & e[a]);
        outside = outside | (e[a] & (g2_voxel[a] == 10'h3FF));
      end
      rd_addr[c] = {g2_entry[carry], record};
      g2_unobserved[c] = outside | g2_empty[carry];
    end
  end

  assign rd_en = g2_valid;

  // Stage 3: gather register
  logic [SLOT_W-1:0] g3_slot;
  logic [23:0]       g3_frac;
  logic [2:0]        g3_parity;
  logic [T_W-1:0]    g3_t;
  logic [7:0]        g3_unobserved;

  always_ff @(posedge gather_clk) begin
    if (g2_valid) begin
      g3_slot <= g2_slot;
      g3_frac <= g2_frac;
      g3_parity <= g2_parity;
      g3_t <= g2_t;
      g3_unobserved <= g2_unobserved;
    end
  end

  assign sample_commit = g3_valid;

  always_ff @(posedge gather_clk) begin
    if (g3_valid) begin
      smp_slot <= g3_slot;
      smp_frac <= g3_frac;
      smp_parity <= g3_parity;
      smp_t <= g3_t;
      smp_unobserved <= g3_unobserved;
      smp_voxel <= rd_data;
    end
  end

  // Stage 4: commit to the sampler
  assign smp_valid = g4_valid & slot_active[smp_slot];

  // Drop pins at a commit, and at a cancel unless the ray is senior
  always_comb begin
    unpin = '0;
    if (g4_valid) begin
      unpin[smp_slot] = 1'b1;
    end
    if (finish && !go && !slot_senior[s1_slot]) begin
      unpin[s1_slot] = 1'b1;
    end
  end

  always_comb begin
    unpin_near = '0;
    if (g4_valid) begin
      unpin_near[smp_slot] = 1'b1;
    end
    if (finish && !slot_senior[s1_slot]) begin
      unpin_near[s1_slot] = 1'b1;
    end
  end

  assign gather_busy = issue_valid | sampling | g2_valid | g3_valid | g4_valid;

  rcu_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (gather_busy | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (gather_clk)
  );

endmodule
