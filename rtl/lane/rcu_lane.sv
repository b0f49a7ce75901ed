// Ray lane
module rcu_lane
  import rcu_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               ray_valid,
  input  logic [255:0]       ray_data,
  output logic               ray_ready,
  output logic               ray_credit,
  output logic               hit_valid,
  output logic [127:0]       hit_data,
  input  logic               hit_ready,
  output logic               l2_req_valid,
  input  logic               l2_req_ready,
  output logic               l2_req_kind,
  output logic [ADDR_W-1:0]  l2_req_addr,
  output logic [1:0]         l2_req_tag,
  input  logic               l2_rsp_valid,
  input  logic [1:0]         l2_rsp_tag,
  input  logic [2:0]         l2_rsp_index,
  input  logic               l2_rsp_error,
  input  logic [255:0]       l2_rsp_data,
  input  logic [ADDR_W-1:0]  cfg_node_base,
  input  logic [ADDR_W-1:0]  cfg_brick_base,
  input  logic [PTR_W-1:0]   cfg_root_ptr,
  input  logic [3:0]         cfg_step_shift,
  input  logic [7:0]         cfg_min_weight,
  input  logic [7:0]         cfg_cull_bound,
  output logic               busy,
  input  logic               wake,
  input  logic               inval_req,
  output logic               inval_ack,
  input  logic               report_req,
  input  logic               bist_start,
  output logic               bist_done,
  output logic               bist_fail,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out
);

  logic clk;

  assign clk = clk_core;

  // Leave scan to layout
  logic [2:0] unused_scan;

  assign unused_scan = {scan_en, scan_in};

  // Skip reserved descriptor bits
  logic [31:0] unused_ray_bits;

  assign unused_ray_bits = ray_data[255:224];
  assign scan_out = '0;

  // Register the inputs. Test mode stays unregistered, because it holds the clock gates open
  // during scan shift.
  logic              rst_q;
  logic              ray_valid_q;
  logic [223:0]      ray_data_q;
  logic              hit_ready_q;
  logic              l2_req_ready_q;
  logic              l2_rsp_valid_q;
  logic [1:0]        l2_rsp_tag_q;
  logic [2:0]        l2_rsp_index_q;
  logic              l2_rsp_error_q;
  logic [255:0]      l2_rsp_data_q;
  logic [ADDR_W-1:0] cfg_node_base_q;
  logic [ADDR_W-1:0] cfg_brick_base_q;
  logic [PTR_W-1:0]  cfg_root_ptr_q;
  logic [3:0]        cfg_step_shift_q;
  logic [7:0]        cfg_min_weight_q;
  logic [7:0]        cfg_cull_bound_q;
  logic              wake_q;
  logic              inval_req_q;
  logic              report_req_q;
  logic              bist_start_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ray_valid_q <= 1'b0;
      hit_ready_q <= 1'b0;
      l2_req_ready_q <= 1'b0;
      l2_rsp_valid_q <= 1'b0;
      wake_q <= 1'b0;
      inval_req_q <= 1'b0;
      report_req_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      ray_valid_q <= ray_valid;
      hit_ready_q <= hit_ready;
      l2_req_ready_q <= l2_req_ready;
      l2_rsp_valid_q <= l2_rsp_valid;
      wake_q <= wake;
      inval_req_q <= inval_req;
      report_req_q <= report_req;
      bist_start_q <= bist_start;
    end
  end

  // Capture port data every cycle
  // A load enable from ray_valid or l2_rsp_valid would fan out to 256 flops
  // inside the 171 ps that the port budget leaves, so the data registers take
  // every cycle and only the registered valid is looked at.
  always_ff @(posedge clk) begin
    ray_data_q <= ray_data[223:0];
    l2_rsp_tag_q <= l2_rsp_tag;
    l2_rsp_index_q <= l2_rsp_index;
    l2_rsp_error_q <= l2_rsp_error;
    l2_rsp_data_q <= l2_rsp_data;
    cfg_node_base_q <= cfg_node_base;
    cfg_brick_base_q <= cfg_brick_base;
    cfg_root_ptr_q <= cfg_root_ptr;
    cfg_step_shift_q <= cfg_step_shift;
    cfg_min_weight_q <= cfg_min_weight;
    cfg_cull_bound_q <= cfg_cull_bound;
  end

  // Ray slots
  logic [RAYS-1:0]                 slot_active;
  logic [RAYS-1:0][1:0]            slot_mode;
  logic [RAYS-1:0][2:0]            slot_level;
  logic [RAYS-1:0][PTR_W-1:0]      slot_ptr;
  logic [RAYS-1:0]                 slot_need_stack;
  logic [RAYS-1:0][T_W-1:0]        slot_t;
  logic [RAYS-1:0][2:0][POS_W-1:0] slot_pos;
  logic [RAYS-1:0][2:0]            slot_pd_level;
  logic [RAYS-1:0][PTR_W-1:0]      slot_pd_ptr;
  logic [RAYS-1:0][23:0]           slot_pd_key;
  logic [RAYS-1:0]                 slot_pd_done;
  logic [RAYS-1:0]                 slot_pd_empty;
  logic [RAYS-1:0][2:0][POS_W-1:0] slot_origin;
  logic [RAYS-1:0][2:0][DIR_W-1:0] slot_dir;
  logic [RAYS-1:0][2:0][RCP_W-1:0] slot_rcp;
  logic [RAYS-1:0][T_W-1:0]        slot_t_end;
  logic [RAYS-1:0]                 slot_senior;
  logic [RAYS-1:0]                 pickable;
  logic [RAYS-1:0]                 ready;

  logic                            clear_valid;
  logic [SLOT_W-1:0]               clear_slot;
  logic                            issue_valid;
  logic [SLOT_W-1:0]               issue_slot;
  logic [1:0]                      issue_kind;
  logic                            hold;

  logic                            wb_valid;
  logic [SLOT_W-1:0]               wb_slot;
  logic                            wb_move;
  logic [T_W-1:0]                  wb_t;
  logic [2:0][POS_W-1:0]           wb_pos;
  logic                            wb_mode_set;
  logic [1:0]                      wb_mode;
  logic                            wb_level_set;
  logic [2:0]                      wb_level;
  logic                            wb_need_stack;
  logic                            wb_ptr_set;
  logic [PTR_W-1:0]                wb_ptr;
  logic [PTR_W-1:0]                wb_child;
  logic                            wb_pd_step;
  logic                            wb_pd_done;
  logic                            wb_pd_empty;
  logic                            wb_end;
  logic [1:0]                      wb_status;

  logic                            pd_near;
  logic                            pd_start;
  logic [23:0]                     pd_key;
  logic [RAYS-1:0]                 miss_wait_fill;
  logic [RAYS-1:0]                 miss_wait_any;
  logic [RAYS-1:0]                 gather_wait_any;
  logic [RAYS-1:0]                 gather_wait_room;
  logic [RAYS-1:0]                 gather_pending;
  logic [RAYS-1:0]                 gather_unpin;
  logic [RAYS-1:0]                 gather_unpin_near;
  logic [RAYS-1:0]                 wake_slots;
  logic [RAYS-1:0]                 fail_slots;
  logic                            any_done;
  logic [RAYS-1:0]                 registered;
  logic                            room_any;
  logic                            room_many;

  logic                            smp_valid;
  logic [SLOT_W-1:0]               smp_slot;
  logic [T_W-1:0]                  smp_t;
  logic [23:0]                     smp_frac;
  logic [2:0]                      smp_parity;
  logic [7:0][23:0]                smp_voxel;
  logic [7:0]                      smp_unobserved;
  logic                            res_valid;
  logic [SLOT_W-1:0]               res_slot;
  logic                            res_cross;
  logic [T_W-1:0]                  res_depth;
  logic [DIST_W-1:0]               res_dist;
  logic [WGT_W-1:0]                res_weight;

  logic                            rec_take;
  logic                            rec_valid;
  logic [61:0]                     rec_data;
  logic                            slot_freed;
  logic                            any_ray;

  logic                s1_valid;
  logic                s1_first;
  logic [SLOT_W-1:0]   s1_slot;
  logic [1:0]          s1_kind;
  logic                sample_commit;
  logic [PTR_W-1:0]    stack_rd_ptr;
  logic                stack_wr_en;
  logic [STACK_AW-1:0] stack_wr_addr;
  logic [PTR_W-1:0]    stack_wr_ptr;
  logic                node_rd_en;
  logic [PTR_W-1:0]    node_rd_ptr;
  logic                node_hit;
  logic                node_lost;
  logic [127:0]        node_data;
  logic                node_miss_req;
  logic                node_miss_pending;
  logic [PTR_W-1:0]    node_miss_ptr;
  logic [SLOT_W-1:0]   node_miss_slot;
  logic                ring_busy;

  lane_ray_table u_ray_table (
    .clk             (clk),
    .rst_n           (rst_q),
    .test_mode       (test_mode),
    .load_valid      (ray_valid_q),
    .load_data       (ray_data_q),
    .clear_valid     (clear_valid),
    .clear_slot      (clear_slot),
    .slot_active     (slot_active),
    .slot_mode       (slot_mode),
    .slot_level      (slot_level),
    .slot_ptr        (slot_ptr),
    .slot_need_stack (slot_need_stack),
    .slot_t          (slot_t),
    .slot_pos        (slot_pos),
    .slot_pd_level   (slot_pd_level),
    .slot_pd_ptr     (slot_pd_ptr),
    .slot_pd_key     (slot_pd_key),
    .slot_pd_done    (slot_pd_done),
    .slot_pd_empty   (slot_pd_empty),
    .slot_origin     (slot_origin),
    .slot_dir        (slot_dir),
    .slot_rcp        (slot_rcp),
    .slot_t_end      (slot_t_end),
    .slot_senior     (slot_senior),
    .pickable        (pickable),
    .ready           (ready),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .wb_valid        (wb_valid),
    .wb_slot         (wb_slot),
    .wb_move         (wb_move),
    .wb_t            (wb_t),
    .wb_pos          (wb_pos),
    .wb_mode_set     (wb_mode_set),
    .wb_mode         (wb_mode),
    .wb_level_set    (wb_level_set),
    .wb_level        (wb_level),
    .wb_need_stack   (wb_need_stack),
    .wb_ptr_set      (wb_ptr_set),
    .wb_ptr          (wb_ptr),
    .wb_child        (wb_child),
    .wb_pd_step      (wb_pd_step),
    .wb_pd_done      (wb_pd_done),
    .wb_pd_empty     (wb_pd_empty),
    .wb_end          (wb_end),
    .wb_status       (wb_status),
    .pd_near         (pd_near),
    .pd_start        (pd_start),
    .pd_slot         (s1_slot),
    .pd_key          (pd_key),
    .set_wait_fill   (miss_wait_fill),
    .set_wait_any    (miss_wait_any | gather_wait_any),
    .set_wait_room   (gather_wait_room),
    .set_pending     (gather_pending),
    .wake            (wake_slots),
    .fail            (fail_slots),
    .any_done        (any_done),
    .room_any        (room_any),
    .room_many       (room_many),
    .registered      (registered),
    .commit_valid    (smp_valid),
    .commit_slot     (smp_slot),
    .res_valid       (res_valid),
    .res_slot        (res_slot),
    .res_cross       (res_cross),
    .res_depth       (res_depth),
    .res_dist        (res_dist),
    .res_weight      (res_weight),
    .rec_take        (rec_take),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .credit          (slot_freed),
    .any_ray         (any_ray)
  );

  // Issue
  logic                stack_rd_en;
  logic [STACK_AW-1:0] stack_rd_addr;

  lane_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_q),
    .pickable        (pickable),
    .hold            (hold),
    .slot_mode       (slot_mode),
    .slot_level      (slot_level),
    .slot_need_stack (slot_need_stack),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_kind      (issue_kind),
    .stack_rd_en     (stack_rd_en),
    .stack_rd_addr   (stack_rd_addr)
  );

  // Descent ring
  lane_descend u_descend (
    .clk             (clk),
    .rst_n           (rst_q),
    .test_mode       (test_mode),
    .cfg_root_ptr    (cfg_root_ptr_q),
    .cfg_step_shift  (cfg_step_shift_q),
    .cfg_cull_bound  (cfg_cull_bound_q),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_kind      (issue_kind),
    .hold            (hold),
    .slot_active     (slot_active),
    .slot_level      (slot_level),
    .slot_ptr        (slot_ptr),
    .slot_need_stack (slot_need_stack),
    .slot_t          (slot_t),
    .slot_pos        (slot_pos),
    .slot_pd_level   (slot_pd_level),
    .slot_pd_ptr     (slot_pd_ptr),
    .slot_pd_key     (slot_pd_key),
    .slot_origin     (slot_origin),
    .slot_dir        (slot_dir),
    .slot_rcp        (slot_rcp),
    .slot_t_end      (slot_t_end),
    .s1_valid        (s1_valid),
    .s1_first        (s1_first),
    .s1_slot         (s1_slot),
    .s1_kind         (s1_kind),
    .sample_commit   (sample_commit),
    .stack_rd_ptr    (stack_rd_ptr),
    .stack_wr_en     (stack_wr_en),
    .stack_wr_addr   (stack_wr_addr),
    .stack_wr_ptr    (stack_wr_ptr),
    .node_rd_en      (node_rd_en),
    .node_rd_ptr     (node_rd_ptr),
    .node_hit        (node_hit),
    .node_lost       (node_lost),
    .node_data       (node_data),
    .miss_req        (node_miss_req),
    .miss_pending    (node_miss_pending),
    .miss_ptr        (node_miss_ptr),
    .miss_slot       (node_miss_slot),
    .wb_valid        (wb_valid),
    .wb_slot         (wb_slot),
    .wb_move         (wb_move),
    .wb_t            (wb_t),
    .wb_pos          (wb_pos),
    .wb_mode_set     (wb_mode_set),
    .wb_mode         (wb_mode),
    .wb_level_set    (wb_level_set),
    .wb_level        (wb_level),
    .wb_need_stack   (wb_need_stack),
    .wb_ptr_set      (wb_ptr_set),
    .wb_ptr          (wb_ptr),
    .wb_child        (wb_child),
    .wb_pd_step      (wb_pd_step),
    .wb_pd_done      (wb_pd_done),
    .wb_pd_empty     (wb_pd_empty),
    .wb_end          (wb_end),
    .wb_status       (wb_status),
    .ring_busy       (ring_busy)
  );

  // Gather
  logic                lookup_valid;
  logic [2:0][7:0]     lookup_base;
  logic [2:0]          lookup_step;
  logic                lookup_senior;
  logic                lookup_hit;
  logic [1:0]          lookup_state;
  logic [4:0]          lookup_entry;
  logic [1:0]          lookup_tag;
  logic                alloc_req;
  logic                alloc_empty;
  logic [PTR_W-1:0]    alloc_ptr;
  logic                alloc_grant;
  logic [4:0]          alloc_entry;
  logic                alloc_no_room;
  logic                wait_req;
  logic [1:0]          wait_tag;
  logic                store_rd_en;
  logic [7:0][7:0]     store_rd_addr;
  logic                store_rd_lost;
  logic [7:0][23:0]    store_rd_data;
  logic                gather_busy;

  lane_gather u_gather (
    .clk             (clk),
    .rst_n           (rst_q),
    .test_mode       (test_mode),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .s1_valid        (s1_valid),
    .s1_first        (s1_first),
    .s1_slot         (s1_slot),
    .s1_kind         (s1_kind),
    .hold            (hold),
    .slot_active     (slot_active),
    .slot_senior     (slot_senior),
    .slot_t          (slot_t),
    .slot_pos        (slot_pos),
    .slot_ptr        (slot_ptr),
    .slot_pd_key     (slot_pd_key),
    .slot_pd_done    (slot_pd_done),
    .slot_pd_empty   (slot_pd_empty),
    .slot_pd_ptr     (slot_pd_ptr),
    .lookup_valid    (lookup_valid),
    .lookup_base     (lookup_base),
    .lookup_step     (lookup_step),
    .lookup_senior   (lookup_senior),
    .lookup_hit      (lookup_hit),
    .lookup_state    (lookup_state),
    .lookup_entry    (lookup_entry),
    .lookup_tag      (lookup_tag),
    .alloc_req       (alloc_req),
    .alloc_empty     (alloc_empty),
    .alloc_ptr       (alloc_ptr),
    .alloc_grant     (alloc_grant),
    .alloc_entry     (alloc_entry),
    .alloc_no_room   (alloc_no_room),
    .wait_req        (wait_req),
    .wait_tag        (wait_tag),
    .set_wait_any    (gather_wait_any),
    .set_wait_room   (gather_wait_room),
    .set_pending     (gather_pending),
    .unpin           (gather_unpin),
    .unpin_near      (gather_unpin_near),
    .pd_near         (pd_near),
    .pd_start        (pd_start),
    .pd_key          (pd_key),
    .rd_en           (store_rd_en),
    .rd_addr         (store_rd_addr),
    .rd_lost         (store_rd_lost),
    .rd_data         (store_rd_data),
    .sample_commit   (sample_commit),
    .smp_valid       (smp_valid),
    .smp_slot        (smp_slot),
    .smp_t           (smp_t),
    .smp_frac        (smp_frac),
    .smp_parity      (smp_parity),
    .smp_voxel       (smp_voxel),
    .smp_unobserved  (smp_unobserved),
    .gather_busy     (gather_busy)
  );

  // Brick directory
  logic       inval;
  logic       brick_ok;
  logic [1:0] brick_tag;
  logic       brick_done;
  logic [4:0] brick_done_entry;
  logic       brick_done_error;

  assign inval = inval_req_q & ~inval_ack;

  lane_brick_map u_brick_map (
    .clk             (clk),
    .rst_n           (rst_q),
    .test_mode       (test_mode),
    .inval           (inval),
    .lookup_valid    (lookup_valid),
    .lookup_base     (lookup_base),
    .lookup_step     (lookup_step),
    .lookup_slot     (s1_slot),
    .lookup_senior   (lookup_senior),
    .lookup_hit      (lookup_hit),
    .lookup_state    (lookup_state),
    .lookup_entry    (lookup_entry),
    .lookup_tag      (lookup_tag),
    .alloc_req       (alloc_req),
    .alloc_empty     (alloc_empty),
    .alloc_miss_ok   (brick_ok),
    .alloc_miss_tag  (brick_tag),
    .alloc_grant     (alloc_grant),
    .alloc_entry     (alloc_entry),
    .alloc_no_room   (alloc_no_room),
    .unpin           (gather_unpin | ~slot_active),
    .unpin_near      (gather_unpin_near | ~slot_active),
    .fill_done       (brick_done),
    .fill_entry      (brick_done_entry),
    .fill_error      (brick_done_error),
    .room_any        (room_any),
    .room_many       (room_many)
  );

  // Misses and fills
  logic           node_fill;
  logic [PTR_W-1:0] node_fill_ptr;
  logic [127:16]  node_fill_data;
  logic           brick_wr;
  logic [7:0]     brick_wr_addr;
  logic [191:0]   brick_wr_data;
  logic           miss_outstanding;

  lane_miss u_miss (
    .clk              (clk),
    .rst_n            (rst_q),
    .test_mode        (test_mode),
    .cfg_node_base    (cfg_node_base_q),
    .cfg_brick_base   (cfg_brick_base_q),
    .node_req         (node_miss_req),
    .node_ptr         (node_miss_ptr),
    .node_slot        (node_miss_slot),
    .node_pending     (node_miss_pending),
    .brick_lookup     (lookup_valid),
    .brick_req        (alloc_grant & ~alloc_empty),
    .brick_ptr        (alloc_ptr),
    .brick_entry      (alloc_entry),
    .brick_slot       (s1_slot),
    .brick_ok         (brick_ok),
    .brick_tag        (brick_tag),
    .wait_req         (wait_req),
    .wait_slot        (s1_slot),
    .wait_tag         (wait_tag),
    .set_wait_fill    (miss_wait_fill),
    .set_wait_any     (miss_wait_any),
    .wake             (wake_slots),
    .fail             (fail_slots),
    .any_done         (any_done),
    .registered       (registered),
    .outstanding      (miss_outstanding),
    .req_ready        (l2_req_ready_q),
    .req_valid        (l2_req_valid),
    .req_kind         (l2_req_kind),
    .req_addr         (l2_req_addr),
    .req_tag          (l2_req_tag),
    .rsp_valid        (l2_rsp_valid_q),
    .rsp_tag          (l2_rsp_tag_q),
    .rsp_index        (l2_rsp_index_q),
    .rsp_error        (l2_rsp_error_q),
    .rsp_data         (l2_rsp_data_q),
    .node_fill        (node_fill),
    .node_fill_ptr    (node_fill_ptr),
    .node_fill_data   (node_fill_data),
    .brick_wr         (brick_wr),
    .brick_wr_addr    (brick_wr_addr),
    .brick_wr_data    (brick_wr_data),
    .brick_done       (brick_done),
    .brick_done_entry (brick_done_entry),
    .brick_done_error (brick_done_error)
  );

  // Memories and their BIST engine
  logic                nc_bist_en;
  logic                nc_bist_ce;
  logic                nc_bist_we;
  logic [7:0]          nc_bist_addr;
  logic [127:0]        nc_bist_wdata;
  logic [127:0]        nc_rdata;
  logic                stack_bist_en;
  logic                stack_bist_ren;
  logic [STACK_AW-1:0] stack_bist_raddr;
  logic                stack_bist_wen;
  logic [STACK_AW-1:0] stack_bist_waddr;
  logic [63:0]         stack_bist_wdata;
  logic [63:0]         stack_rdata;
  logic [7:0]          bank_bist_en;
  logic [7:0]          bank_bist_ce;
  logic [7:0]          bank_bist_we;
  logic [7:0][7:0]     bank_bist_addr;
  logic [7:0][31:0]    bank_bist_wdata;
  logic [7:0][31:0]    bank_rdata;

  lane_node_cache u_node_cache (
    .clk        (clk),
    .rst_n      (rst_q),
    .test_mode  (test_mode),
    .inval      (inval),
    .rd_en      (node_rd_en),
    .rd_ptr     (node_rd_ptr),
    .rd_hit     (node_hit),
    .rd_lost    (node_lost),
    .rd_node    (node_data),
    .fill_en    (node_fill),
    .fill_ptr   (node_fill_ptr),
    .fill_node  (node_fill_data),
    .bist_en    (nc_bist_en),
    .bist_ce    (nc_bist_ce),
    .bist_we    (nc_bist_we),
    .bist_addr  (nc_bist_addr),
    .bist_wdata (nc_bist_wdata),
    .bist_rdata (nc_rdata)
  );

  lane_stack u_stack (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (stack_rd_en),
    .rd_addr    (stack_rd_addr),
    .rd_ptr     (stack_rd_ptr),
    .wr_en      (stack_wr_en),
    .wr_addr    (stack_wr_addr),
    .wr_ptr     (stack_wr_ptr),
    .bist_en    (stack_bist_en),
    .bist_ren   (stack_bist_ren),
    .bist_raddr (stack_bist_raddr),
    .bist_wen   (stack_bist_wen),
    .bist_waddr (stack_bist_waddr),
    .bist_wdata (stack_bist_wdata),
    .bist_rdata (stack_rdata)
  );

  lane_brick_store u_brick_store (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (store_rd_en),
    .rd_addr    (store_rd_addr),
    .rd_data    (store_rd_data),
    .rd_lost    (store_rd_lost),
    .wr_en      (brick_wr),
    .wr_addr    (brick_wr_addr),
    .wr_data    (brick_wr_data),
    .bist_en    (bank_bist_en),
    .bist_ce    (bank_bist_ce),
    .bist_we    (bank_bist_we),
    .bist_addr  (bank_bist_addr),
    .bist_wdata (bank_bist_wdata),
    .bist_rdata (bank_rdata)
  );

  logic bist_done_raw;
  logic bist_fail_raw;

  lane_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_q),
    .start            (bist_start_q),
    .done             (bist_done_raw),
    .fail             (bist_fail_raw),
    .nc_bist_en       (nc_bist_en),
    .nc_bist_ce       (nc_bist_ce),
    .nc_bist_we       (nc_bist_we),
    .nc_bist_addr     (nc_bist_addr),
    .nc_bist_wdata    (nc_bist_wdata),
    .nc_rdata         (nc_rdata),
    .stack_bist_en    (stack_bist_en),
    .stack_bist_ren   (stack_bist_ren),
    .stack_bist_raddr (stack_bist_raddr),
    .stack_bist_wen   (stack_bist_wen),
    .stack_bist_waddr (stack_bist_waddr),
    .stack_bist_wdata (stack_bist_wdata),
    .stack_rdata      (stack_rdata),
    .bank_bist_en     (bank_bist_en),
    .bank_bist_ce     (bank_bist_ce),
    .bank_bist_we     (bank_bist_we),
    .bank_bist_addr   (bank_bist_addr),
    .bank_bist_wdata  (bank_bist_wdata),
    .bank_rdata       (bank_rdata)
  );

  // Sampler
  lane_sampler u_sampler (
    .clk            (clk),
    .rst_n          (rst_q),
    .smp_valid      (smp_valid),
    .smp_slot       (smp_slot),
    .smp_t          (smp_t),
    .smp_frac       (smp_frac),
    .smp_parity     (smp_parity),
    .smp_voxel      (smp_voxel),
    .smp_unobserved (smp_unobserved),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .cfg_step_shift (cfg_step_shift_q),
    .cfg_min_weight (cfg_min_weight_q),
    .res_valid      (res_valid),
    .res_slot       (res_slot),
    .res_cross      (res_cross),
    .res_depth      (res_depth),
    .res_dist       (res_dist),
    .res_weight     (res_weight)
  );

  // Count issue and ready cycles
  localparam logic [27:0] COUNT_MAX = '1;

  logic [27:0] count_active;
  logic [27:0] count_issue;
  logic [27:0] count_ready;
  logic [4:0]  ready_rays;
  logic        report_prev;
  logic        report_edge;

  always_comb begin
    ready_rays = '0;
    for (int s = 0; s < RAYS; s++) begin
      ready_rays = ready_rays + 5'(ready[s]);
    end
  end

  assign report_edge = report_req_q & ~report_prev;

  always_ff @(posedge clk) begin
    if (!rst_q || report_edge) begin
      count_active <= '0;
      count_issue <= '0;
      count_ready <= '0;
    end else begin
      if ((issue_valid || hold) && count_active != COUNT_MAX) begin
        count_active <= count_active + 28'd1;
      end
      if ((issue_valid || hold) && ready_rays >= 5'd7 && count_issue != COUNT_MAX) begin
        count_issue <= count_issue + 28'd1;
      end
      if (ready_rays >= 5'd7 && count_ready != COUNT_MAX) begin
        count_ready <= count_ready + 28'd1;
      end
    end
  end

  // Snapshot the counters for a report
  logic        report_pending;
  logic [27:0] report_active;
  logic [27:0] report_issue;
  logic [27:0] report_ready;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      report_prev <= 1'b0;
    end else begin
      report_prev <= report_req_q;
    end
  end

  always_ff @(posedge clk) begin
    if (report_edge) begin
      report_active <= count_active;
      report_issue <= count_issue;
      report_ready <= count_ready;
    end
  end

  // Send records against credits
  logic [1:0] hit_credits;
  logic       send;
  logic       send_report;

  assign send = (hit_credits != 2'd0) & (report_pending | rec_valid);
  assign send_report = report_pending;
  assign rec_take = send & ~send_report;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hit_credits <= 2'd2;
      hit_valid <= 1'b0;
      report_pending <= 1'b0;
    end else begin
      hit_credits <= hit_credits - 2'(send) + 2'(hit_ready_q);
      hit_valid <= send;
      if (report_edge) begin
        report_pending <= 1'b1;
      end else if (send && send_report) begin
        report_pending <= 1'b0;
      end
    end
  end

  // Register only the record bits that vary. Bits 63:62, 64, 67:66 and 71:68 are always 0,
  // and the lane number in bits 69:68 is filled in by the top.
  logic [61:0] hit_fields;
  logic        hit_counters;
  logic [55:0] hit_counts;

  always_ff @(posedge clk) begin
    if (send) begin
      if (send_report) begin
        hit_fields <= {STATUS_REPORT, 12'd0, report_active, 4'd0, 16'hFFFF};
        hit_counts <= {report_ready, report_issue};
      end else begin
        hit_fields <= rec_data[61:0];
        hit_counts <= '0;
      end
      hit_counters <= send_report;
    end
  end

  assign hit_data = {hit_counts, 6'd0, hit_counters, 1'b0, 2'b00, hit_fields};

  // Drive the control outputs
  logic bist_running;
  logic bist_start_prev;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ray_ready <= 1'b0;
      ray_credit <= 1'b0;
      inval_ack <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_start_prev <= 1'b0;
      bist_running <= 1'b0;
      busy <= 1'b0;
    end else begin
      ray_ready <= 1'b1;
      ray_credit <= slot_freed;
      inval_ack <= inval_req_q;
      bist_done <= bist_done_raw;
      bist_fail <= bist_fail_raw;
      bist_start_prev <= bist_start_q;
      if (bist_start_q && !bist_start_prev) begin
        bist_running <= 1'b1;
      end else if (bist_done_raw) begin
        bist_running <= 1'b0;
      end
      busy <= any_ray | miss_outstanding | ring_busy | gather_busy | ray_valid_q | wake_q
            | hit_valid | ray_credit | (hit_credits != 2'd2) | report_pending | report_edge
            | inval_req_q | inval_ack | bist_running | (bist_start_q ^ bist_start_prev)
            | l2_req_valid | l2_rsp_valid_q;
    end
  end

endmodule
