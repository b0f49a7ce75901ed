// Trombone-RCU top
module trombone_rcu
  import rcu_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,

  // Rays and configuration packets
  input  logic         s_ray_tvalid,
  output logic         s_ray_tready,
  input  logic [255:0] s_ray_tdata,
  input  logic         s_ray_tuser,
  input  logic         s_ray_tlast,

  // Hit records
  output logic         m_hit_tvalid,
  input  logic         m_hit_tready,
  output logic [127:0] m_hit_tdata,
  output logic         m_hit_tlast,

  // Refill read master
  output logic         m_refill_arvalid,
  input  logic         m_refill_arready,
  output logic [39:0]  m_refill_araddr,
  output logic [1:0]   m_refill_arid,
  output logic [7:0]   m_refill_arlen,
  output logic [2:0]   m_refill_arsize,
  output logic [1:0]   m_refill_arburst,
  input  logic         m_refill_rvalid,
  output logic         m_refill_rready,
  input  logic [127:0] m_refill_rdata,
  input  logic [1:0]   m_refill_rid,
  input  logic [1:0]   m_refill_rresp,
  input  logic         m_refill_rlast,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  localparam int BLOCK_W = ADDR_W - 8;
  localparam logic [1:0] LANE_HOLD = 2'd3;

  // Every beat is a whole packet, so tlast carries nothing
  logic unused_tlast;

  assign unused_tlast = s_ray_tlast;

  // Resets
  logic                           rst_core_sync_n;
  logic                           rst_noc_sync_n;

  // Port handshakes ahead of the reset pins
  logic                           ingress_tready;
  logic                           merge_tvalid;
  logic                           refill_arvalid;
  logic                           refill_rready;

  // Gated clocks
  logic                           clk_queue;
  logic                           clk_l2;
  logic                           l2_clock_on;
  logic                           clk_merge;
  logic                           clk_refill_core;
  logic                           clk_refill_noc;
  logic [LANES-1:0]               clk_lane;

  // Ingress and configuration
  logic                           ingress_ray_valid;
  logic [255:0]                   ingress_ray_data;
  logic                           ingress_ray_ready;
  logic                           packet_valid;
  logic [131:0]                   packet_data;
  logic                           packet_done;
  logic                           ingress_hold;
  logic                           cluster_idle;
  logic [ADDR_W-1:0]              cfg_node_base;
  logic [ADDR_W-1:0]              cfg_brick_base;
  logic [PTR_W-1:0]               cfg_root_ptr;
  logic [3:0]                     cfg_step_shift;
  logic [WGT_W-1:0]               cfg_min_weight;
  logic [7:0]                     cfg_cull_bound;
  logic                           cfg_update;
  logic                           cfg_copy_enable;
  logic                           clk_cfg_copy;
  logic [LANES-1:0][ADDR_W-1:0]   lane_cfg_node_base;
  logic [LANES-1:0][ADDR_W-1:0]   lane_cfg_brick_base;
  logic [LANES-1:0][PTR_W-1:0]    lane_cfg_root_ptr;
  logic [LANES-1:0][3:0]          lane_cfg_step_shift;
  logic [LANES-1:0][WGT_W-1:0]    lane_cfg_min_weight;
  logic [LANES-1:0][7:0]          lane_cfg_cull_bound;
  logic                           l2_inval_req;
  logic                           l2_inval_ack;
  logic [LANES-1:0]               report_seen;
  logic                           record_valid;
  logic [127:0]                   record_data;
  logic                           record_ready;
  logic                           bist_go;
  logic                           bist_running;
  logic                           bist_busy;
  logic                           bist_ctrl_done;
  logic                           bist_ctrl_fail;
  logic                           bist_active;

  // Ray queue and dispatch
  logic                           queue_valid;
  logic [255:0]                   queue_data;
  logic                           queue_pop;
  logic                           queue_empty;
  logic                           dispatch_idle;
  logic [LANES-1:0]               lane_awake_q;

  // Lane ports
  logic [LANES-1:0]               lane_ray_valid;
  logic [LANES-1:0][255:0]        lane_ray_data;
  logic [LANES-1:0]               lane_ray_ready;
  logic [LANES-1:0]               lane_ray_credit;
  logic [LANES-1:0]               lane_hit_valid;
  logic [LANES-1:0][127:0]        lane_hit_data;
  logic [LANES-1:0]               lane_hit_ready;
  logic [LANES-1:0]               lane_l2_req_valid;
  logic [LANES-1:0]               lane_l2_req_ready;
  logic [LANES-1:0]               lane_l2_req_kind;
  logic [LANES-1:0][ADDR_W-1:0]   lane_l2_req_addr;
  logic [LANES-1:0][1:0]          lane_l2_req_tag;
  logic [LANES-1:0]               lane_l2_rsp_valid;
  logic [LANES-1:0][1:0]          lane_l2_rsp_tag;
  logic [LANES-1:0][2:0]          lane_l2_rsp_index;
  logic [LANES-1:0]               lane_l2_rsp_error;
  logic [LANES-1:0][255:0]        lane_l2_rsp_data;
  logic [LANES-1:0]               lane_busy;
  logic [LANES-1:0]               lane_wake;
  logic [LANES-1:0]               lane_inval_req;
  logic [LANES-1:0]               lane_inval_ack;
  logic [LANES-1:0]               lane_report_req;
  logic [LANES-1:0]               lane_bist_start;
  logic [LANES-1:0]               lane_bist_done;
  logic [LANES-1:0]               lane_bist_fail;

  // Lane clock control
  logic [LANES-1:0]               lane_enable;
  logic [LANES-1:0]               lane_ray_ready_q;
  logic [LANES-1:0]               lane_busy_q;
  logic [LANES-1:0]               lane_inval_ack_q;
  logic [LANES-1:0]               lane_touch;
  logic [1:0]                     lane_hold_q [LANES];
  logic [LANES-1:0]               lane_l2_pending;
  logic [LANES-1:0]               xbar_lane_pending;
  logic [LANES-1:0]               l2_lane_reading;

  // Crossbar and L2
  logic [1:0]                     look_valid;
  logic [1:0][1:0]                look_lane;
  logic [1:0][1:0]                look_tag;
  logic [1:0]                     look_kind;
  logic [1:0][BLOCK_W-1:0]        look_block;
  logic [1:0][2:0]                look_word;
  logic [1:0]                     look_error;
  logic [1:0]                     result_valid;
  logic [1:0][1:0]                result_lane;
  logic [1:0][1:0]                result_tag;
  logic [1:0][1:0]                result_code;
  logic [1:0][1:0]                result_entry;
  logic [MISS_TAGS-1:0]           entry_done;
  logic [MISS_TAGS-1:0]           entry_error;
  logic [MISS_TAGS-1:0]           entry_held;
  logic [1:0]                     rsp_valid;
  logic [1:0][1:0]                rsp_lane;
  logic [1:0][1:0]                rsp_tag;
  logic [1:0][2:0]                rsp_index;
  logic [1:0]                     rsp_error;
  logic [1:0][255:0]              rsp_data;
  logic                           xbar_busy;
  logic                           l2_busy;
  logic [1:0]                     bank_bist_en;
  logic [1:0]                     bank_bist_ce;
  logic [1:0]                     bank_bist_we;
  logic [1:0][7:0]                bank_bist_addr;
  logic [1:0][255:0]              bank_bist_wdata;
  logic [1:0][255:0]              bank_rdata;

  // Refill
  logic                           refill_ar_valid;
  logic [ADDR_W-1:0]              refill_ar_addr;
  logic [1:0]                     refill_ar_id;
  logic                           refill_ar_ready;
  logic                           refill_r_valid;
  logic [127:0]                   refill_r_data;
  logic [1:0]                     refill_r_id;
  logic                           refill_r_error;
  logic                           refill_r_last;
  logic                           refill_r_pop;
  logic                           refill_core_busy;
  logic                           noc_reset_seen;
  logic                           refill_core_enable;
  logic                           refill_noc_enable;

  // Hit merge and queue BIST
  logic                           merge_busy;
  logic                           queue_bist_en;
  logic                           queue_bist_ce;
  logic                           queue_bist_we;
  logic [5:0]                     queue_bist_addr;
  logic [255:0]                   queue_bist_wdata;
  logic [255:0]                   queue_rdata;

  // Synchronize the resets
  rcu_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (rst_core_sync_n)
  );

  rcu_reset_sync u_noc_reset (
    .clk         (clk_noc),
    .rst_async_n (rst_noc_n),
    .rst_sync_n  (rst_noc_sync_n)
  );

  // Accept rays and packets
  rcu_ingress u_ingress (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .s_ray_tvalid (s_ray_tvalid),
    .s_ray_tready (ingress_tready),
    .s_ray_tdata  (s_ray_tdata),
    .s_ray_tuser  (s_ray_tuser),
    .hold         (ingress_hold),
    .ray_valid    (ingress_ray_valid),
    .ray_data     (ingress_ray_data),
    .ray_ready    (ingress_ray_ready),
    .packet_valid (packet_valid),
    .packet_data  (packet_data),
    .packet_done  (packet_done)
  );

  // Act on packets once the cluster is idle. The flag is registered, which is safe because no new work starts while a packet holds the stream.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      cluster_idle <= 1'b0;
    end else begin
      cluster_idle <= ~ingress_ray_valid & queue_empty & dispatch_idle & (lane_busy == '0) & ~merge_busy & ~xbar_busy;
    end
  end

  rcu_config u_config (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .test_mode      (test_mode),
    .packet_valid   (packet_valid),
    .packet_data    (packet_data),
    .packet_done    (packet_done),
    .hold           (ingress_hold),
    .cluster_idle   (cluster_idle),
    .cfg_node_base  (cfg_node_base),
    .cfg_brick_base (cfg_brick_base),
    .cfg_root_ptr   (cfg_root_ptr),
    .cfg_step_shift (cfg_step_shift),
    .cfg_min_weight (cfg_min_weight),
    .cfg_cull_bound (cfg_cull_bound),
    .cfg_update     (cfg_update),
    .lane_inval_req (lane_inval_req),
    .lane_inval_ack (lane_inval_ack),
    .l2_inval_req   (l2_inval_req),
    .l2_inval_ack   (l2_inval_ack),
    .report_req     (lane_report_req),
    .report_seen    (report_seen),
    .bist_go        (bist_go),
    .bist_busy      (bist_busy),
    .bist_ctrl_done (bist_ctrl_done),
    .bist_ctrl_fail (bist_ctrl_fail),
    .bist_running   (bist_running),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_ready   (record_ready),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  assign bist_active = bist_running | bist_busy;

  // Run memory BIST over the top SRAMs and the lanes
  rcu_bist_ctrl u_bist (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .start            (bist_go),
    .busy             (bist_busy),
    .done             (bist_ctrl_done),
    .fail             (bist_ctrl_fail),
    .lane_bist_start  (lane_bist_start),
    .lane_bist_done   (lane_bist_done),
    .lane_bist_fail   (lane_bist_fail),
    .queue_bist_en    (queue_bist_en),
    .queue_bist_ce    (queue_bist_ce),
    .queue_bist_we    (queue_bist_we),
    .queue_bist_addr  (queue_bist_addr),
    .queue_bist_wdata (queue_bist_wdata),
    .queue_rdata      (queue_rdata),
    .bank0_bist_en    (bank_bist_en[0]),
    .bank0_bist_ce    (bank_bist_ce[0]),
    .bank0_bist_we    (bank_bist_we[0]),
    .bank0_bist_addr  (bank_bist_addr[0]),
    .bank0_bist_wdata (bank_bist_wdata[0]),
    .bank0_rdata      (bank_rdata[0]),
    .bank1_bist_en    (bank_bist_en[1]),
    .bank1_bist_ce    (bank_bist_ce[1]),
    .bank1_bist_we    (bank_bist_we[1]),
    .bank1_bist_addr  (bank_bist_addr[1]),
    .bank1_bist_wdata (bank_bist_wdata[1]),
    .bank1_rdata      (bank_rdata[1])
  );

  // Queue the rays
  rcu_clock_gate u_queue_gate (
    .clk         (clk_core),
    .enable      (~rst_core_sync_n | ingress_ray_valid | ~queue_empty | bist_active),
    .test_enable (test_mode),
    .gated_clk   (clk_queue)
  );

  rcu_ray_queue u_queue (
    .clk        (clk_queue),
    .rst_n      (rst_core_sync_n),
    .test_mode  (test_mode),
    .in_valid   (ingress_ray_valid),
    .in_data    (ingress_ray_data),
    .in_ready   (ingress_ray_ready),
    .out_valid  (queue_valid),
    .out_data   (queue_data),
    .out_pop    (queue_pop),
    .empty      (queue_empty),
    .bist_en    (queue_bist_en),
    .bist_ce    (queue_bist_ce),
    .bist_we    (queue_bist_we),
    .bist_addr  (queue_bist_addr),
    .bist_wdata (queue_bist_wdata),
    .sram_rdata (queue_rdata)
  );

  // Send rays to the lanes
  rcu_dispatch u_dispatch (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_mode   (test_mode),
    .head_valid  (queue_valid),
    .head_data   (queue_data),
    .head_pop    (queue_pop),
    .lane_ready  (lane_ray_ready_q),
    .lane_credit (lane_ray_credit),
    .lane_awake  (lane_awake_q),
    .ray_valid   (lane_ray_valid),
    .ray_data    (lane_ray_data),
    .wake        (lane_wake),
    .idle        (dispatch_idle)
  );

  // Register the lane status that the dispatcher and the lane gates read
  // A lane output leaves the lane late in the cycle, after the lane's own
  // clock tree, and the lane gates are clocked ahead of that tree, so these
  // take a cycle. Each falls only after the lane is idle, out of reset or
  // acknowledged, so the gates stay on a cycle longer and nothing is lost.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      lane_ray_ready_q <= '0;
      lane_busy_q <= '0;
      lane_inval_ack_q <= '0;
    end else begin
      lane_ray_ready_q <= lane_ray_ready;
      lane_busy_q <= lane_busy;
      lane_inval_ack_q <= lane_inval_ack;
    end
  end

  // Keep each lane clock on while the lane has work or a port of it changes
  assign lane_l2_pending = xbar_lane_pending | l2_lane_reading;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_touch[i] = lane_ray_valid[i] | lane_wake[i] | lane_hit_ready[i] | lane_l2_rsp_valid[i] | lane_report_req[i] | lane_inval_req[i] | lane_bist_start[i];
      lane_enable[i] = ~rst_core_sync_n | lane_busy_q[i] | lane_wake[i] | lane_l2_pending[i] | lane_inval_req[i] | lane_inval_ack_q[i] | lane_report_req[i] | (lane_hold_q[i] != 2'd0) | bist_active;
    end
  end

  // Hold a lane clock for a few cycles after its last port change, so that the lane's port registers see the change
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      lane_awake_q <= '0;
      for (int i = 0; i < LANES; i++) begin
        lane_hold_q[i] <= LANE_HOLD;
      end
    end else begin
      lane_awake_q <= lane_enable;
      for (int i = 0; i < LANES; i++) begin
        if (lane_touch[i]) begin
          lane_hold_q[i] <= LANE_HOLD;
        end else if (lane_hold_q[i] != 2'd0) begin
          lane_hold_q[i] <= lane_hold_q[i] - 2'd1;
        end
      end
    end
  end

  // Gate the lane clocks
  rcu_clock_gate u_lane0_gate (
    .clk         (clk_core),
    .enable      (lane_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_lane[0])
  );

  rcu_clock_gate u_lane1_gate (
    .clk         (clk_core),
    .enable      (lane_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (clk_lane[1])
  );

  rcu_clock_gate u_lane2_gate (
    .clk         (clk_core),
    .enable      (lane_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (clk_lane[2])
  );

  rcu_clock_gate u_lane3_gate (
    .clk         (clk_core),
    .enable      (lane_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (clk_lane[3])
  );

  // Copy the volume registers beside each lane
  // One copy a lane meets the lane port budget to the far lane, where the
  // shared registers did not. The copies load while the lanes' caches are
  // invalidated after a volume setup, before any ray, and in reset, and
  // their clock runs only then.
  assign cfg_copy_enable = cfg_update | ~rst_core_sync_n;

  rcu_clock_gate u_cfg_copy_gate (
    .clk         (clk_core),
    .enable      (cfg_copy_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_cfg_copy)
  );

  always_ff @(posedge clk_cfg_copy) begin
    for (int i = 0; i < LANES; i++) begin
      lane_cfg_node_base[i] <= cfg_node_base;
      lane_cfg_brick_base[i] <= cfg_brick_base;
      lane_cfg_root_ptr[i] <= cfg_root_ptr;
      lane_cfg_step_shift[i] <= cfg_step_shift;
      lane_cfg_min_weight[i] <= cfg_min_weight;
      lane_cfg_cull_bound[i] <= cfg_cull_bound;
    end
  end

  // Lanes, west to east
  rcu_lane u_lane0 (
    .clk_core       (clk_lane[0]),
    .rst_n          (rst_core_sync_n),
    .ray_valid      (lane_ray_valid[0]),
    .ray_data       (lane_ray_data[0]),
    .ray_ready      (lane_ray_ready[0]),
    .ray_credit     (lane_ray_credit[0]),
    .hit_valid      (lane_hit_valid[0]),
    .hit_data       (lane_hit_data[0]),
    .hit_ready      (lane_hit_ready[0]),
    .l2_req_valid   (lane_l2_req_valid[0]),
    .l2_req_ready   (lane_l2_req_ready[0]),
    .l2_req_kind    (lane_l2_req_kind[0]),
    .l2_req_addr    (lane_l2_req_addr[0]),
    .l2_req_tag     (lane_l2_req_tag[0]),
    .l2_rsp_valid   (lane_l2_rsp_valid[0]),
    .l2_rsp_tag     (lane_l2_rsp_tag[0]),
    .l2_rsp_index   (lane_l2_rsp_index[0]),
    .l2_rsp_error   (lane_l2_rsp_error[0]),
    .l2_rsp_data    (lane_l2_rsp_data[0]),
    .cfg_node_base  (lane_cfg_node_base[0]),
    .cfg_brick_base (lane_cfg_brick_base[0]),
    .cfg_root_ptr   (lane_cfg_root_ptr[0]),
    .cfg_step_shift (lane_cfg_step_shift[0]),
    .cfg_min_weight (lane_cfg_min_weight[0]),
    .cfg_cull_bound (lane_cfg_cull_bound[0]),
    .busy           (lane_busy[0]),
    .wake           (lane_wake[0]),
    .inval_req      (lane_inval_req[0]),
    .inval_ack      (lane_inval_ack[0]),
    .report_req     (lane_report_req[0]),
    .bist_start     (lane_bist_start[0]),
    .bist_done      (lane_bist_done[0]),
    .bist_fail      (lane_bist_fail[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  rcu_lane u_lane1 (
    .clk_core       (clk_lane[1]),
    .rst_n          (rst_core_sync_n),
    .ray_valid      (lane_ray_valid[1]),
    .ray_data       (lane_ray_data[1]),
    .ray_ready      (lane_ray_ready[1]),
    .ray_credit     (lane_ray_credit[1]),
    .hit_valid      (lane_hit_valid[1]),
    .hit_data       (lane_hit_data[1]),
    .hit_ready      (lane_hit_ready[1]),
    .l2_req_valid   (lane_l2_req_valid[1]),
    .l2_req_ready   (lane_l2_req_ready[1]),
    .l2_req_kind    (lane_l2_req_kind[1]),
    .l2_req_addr    (lane_l2_req_addr[1]),
    .l2_req_tag     (lane_l2_req_tag[1]),
    .l2_rsp_valid   (lane_l2_rsp_valid[1]),
    .l2_rsp_tag     (lane_l2_rsp_tag[1]),
    .l2_rsp_index   (lane_l2_rsp_index[1]),
    .l2_rsp_error   (lane_l2_rsp_error[1]),
    .l2_rsp_data    (lane_l2_rsp_data[1]),
    .cfg_node_base  (lane_cfg_node_base[1]),
    .cfg_brick_base (lane_cfg_brick_base[1]),
    .cfg_root_ptr   (lane_cfg_root_ptr[1]),
    .cfg_step_shift (lane_cfg_step_shift[1]),
    .cfg_min_weight (lane_cfg_min_weight[1]),
    .cfg_cull_bound (lane_cfg_cull_bound[1]),
    .busy           (lane_busy[1]),
    .wake           (lane_wake[1]),
    .inval_req      (lane_inval_req[1]),
    .inval_ack      (lane_inval_ack[1]),
    .report_req     (lane_report_req[1]),
    .bist_start     (lane_bist_start[1]),
    .bist_done      (lane_bist_done[1]),
    .bist_fail      (lane_bist_fail[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  rcu_lane u_lane2 (
    .clk_core       (clk_lane[2]),
    .rst_n          (rst_core_sync_n),
    .ray_valid      (lane_ray_valid[2]),
    .ray_data       (lane_ray_data[2]),
    .ray_ready      (lane_ray_ready[2]),
    .ray_credit     (lane_ray_credit[2]),
    .hit_valid      (lane_hit_valid[2]),
    .hit_data       (lane_hit_data[2]),
    .hit_ready      (lane_hit_ready[2]),
    .l2_req_valid   (lane_l2_req_valid[2]),
    .l2_req_ready   (lane_l2_req_ready[2]),
    .l2_req_kind    (lane_l2_req_kind[2]),
    .l2_req_addr    (lane_l2_req_addr[2]),
    .l2_req_tag     (lane_l2_req_tag[2]),
    .l2_rsp_valid   (lane_l2_rsp_valid[2]),
    .l2_rsp_tag     (lane_l2_rsp_tag[2]),
    .l2_rsp_index   (lane_l2_rsp_index[2]),
    .l2_rsp_error   (lane_l2_rsp_error[2]),
    .l2_rsp_data    (lane_l2_rsp_data[2]),
    .cfg_node_base  (lane_cfg_node_base[2]),
    .cfg_brick_base (lane_cfg_brick_base[2]),
    .cfg_root_ptr   (lane_cfg_root_ptr[2]),
    .cfg_step_shift (lane_cfg_step_shift[2]),
    .cfg_min_weight (lane_cfg_min_weight[2]),
    .cfg_cull_bound (lane_cfg_cull_bound[2]),
    .busy           (lane_busy[2]),
    .wake           (lane_wake[2]),
    .inval_req      (lane_inval_req[2]),
    .inval_ack      (lane_inval_ack[2]),
    .report_req     (lane_report_req[2]),
    .bist_start     (lane_bist_start[2]),
    .bist_done      (lane_bist_done[2]),
    .bist_fail      (lane_bist_fail[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  rcu_lane u_lane3 (
    .clk_core       (clk_lane[3]),
    .rst_n          (rst_core_sync_n),
    .ray_valid      (lane_ray_valid[3]),
    .ray_data       (lane_ray_data[3]),
    .ray_ready      (lane_ray_ready[3]),
    .ray_credit     (lane_ray_credit[3]),
    .hit_valid      (lane_hit_valid[3]),
    .hit_data       (lane_hit_data[3]),
    .hit_ready      (lane_hit_ready[3]),
    .l2_req_valid   (lane_l2_req_valid[3]),
    .l2_req_ready   (lane_l2_req_ready[3]),
    .l2_req_kind    (lane_l2_req_kind[3]),
    .l2_req_addr    (lane_l2_req_addr[3]),
    .l2_req_tag     (lane_l2_req_tag[3]),
    .l2_rsp_valid   (lane_l2_rsp_valid[3]),
    .l2_rsp_tag     (lane_l2_rsp_tag[3]),
    .l2_rsp_index   (lane_l2_rsp_index[3]),
    .l2_rsp_error   (lane_l2_rsp_error[3]),
    .l2_rsp_data    (lane_l2_rsp_data[3]),
    .cfg_node_base  (lane_cfg_node_base[3]),
    .cfg_brick_base (lane_cfg_brick_base[3]),
    .cfg_root_ptr   (lane_cfg_root_ptr[3]),
    .cfg_step_shift (lane_cfg_step_shift[3]),
    .cfg_min_weight (lane_cfg_min_weight[3]),
    .cfg_cull_bound (lane_cfg_cull_bound[3]),
    .busy           (lane_busy[3]),
    .wake           (lane_wake[3]),
    .inval_req      (lane_inval_req[3]),
    .inval_ack      (lane_inval_ack[3]),
    .report_req     (lane_report_req[3]),
    .bist_start     (lane_bist_start[3]),
    .bist_done      (lane_bist_done[3]),
    .bist_fail      (lane_bist_fail[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // Connect the lanes to the L2 banks
  assign l2_clock_on = ~rst_core_sync_n | refill_core_busy | noc_reset_seen | (lane_busy != '0) | xbar_busy | l2_busy | l2_inval_req | bist_active;

  rcu_clock_gate u_l2_gate (
    .clk         (clk_core),
    .enable      (l2_clock_on),
    .test_enable (test_mode),
    .gated_clk   (clk_l2)
  );

  rcu_xbar u_xbar (
    .clk          (clk_l2),
    .rst_n        (rst_core_sync_n),
    .l2_req_valid (lane_l2_req_valid),
    .l2_req_kind  (lane_l2_req_kind),
    .l2_req_addr  (lane_l2_req_addr),
    .l2_req_tag   (lane_l2_req_tag),
    .l2_req_ready (lane_l2_req_ready),
    .l2_rsp_valid (lane_l2_rsp_valid),
    .l2_rsp_tag   (lane_l2_rsp_tag),
    .l2_rsp_index (lane_l2_rsp_index),
    .l2_rsp_error (lane_l2_rsp_error),
    .l2_rsp_data  (lane_l2_rsp_data),
    .look_valid   (look_valid),
    .look_lane    (look_lane),
    .look_tag     (look_tag),
    .look_kind    (look_kind),
    .look_block   (look_block),
    .look_word    (look_word),
    .look_error   (look_error),
    .result_valid (result_valid),
    .result_lane  (result_lane),
    .result_tag   (result_tag),
    .result_code  (result_code),
    .result_entry (result_entry),
    .entry_done   (entry_done),
    .entry_error  (entry_error),
    .entry_held   (entry_held),
    .rsp_valid    (rsp_valid),
    .rsp_lane     (rsp_lane),
    .rsp_tag      (rsp_tag),
    .rsp_index    (rsp_index),
    .rsp_error    (rsp_error),
    .rsp_data     (rsp_data),
    .lane_pending (xbar_lane_pending),
    .busy         (xbar_busy)
  );

  rcu_l2 u_l2 (
    .clk          (clk_l2),
    .clk_core     (clk_core),
    .clock_on     (l2_clock_on),
    .rst_n        (rst_core_sync_n),
    .test_mode    (test_mode),
    .look_valid   (look_valid),
    .look_lane    (look_lane),
    .look_tag     (look_tag),
    .look_kind    (look_kind),
    .look_block   (look_block),
    .look_word    (look_word),
    .look_error   (look_error),
    .result_valid (result_valid),
    .result_lane  (result_lane),
    .result_tag   (result_tag),
    .result_code  (result_code),
    .result_entry (result_entry),
    .entry_done   (entry_done),
    .entry_error  (entry_error),
    .entry_held   (entry_held),
    .rsp_valid    (rsp_valid),
    .rsp_lane     (rsp_lane),
    .rsp_tag      (rsp_tag),
    .rsp_index    (rsp_index),
    .rsp_error    (rsp_error),
    .rsp_data     (rsp_data),
    .lane_reading (l2_lane_reading),
    .ar_valid     (refill_ar_valid),
    .ar_addr      (refill_ar_addr),
    .ar_id        (refill_ar_id),
    .ar_ready     (refill_ar_ready),
    .r_valid      (refill_r_valid),
    .r_data       (refill_r_data),
    .r_id         (refill_r_id),
    .r_error      (refill_r_error),
    .r_last       (refill_r_last),
    .r_pop        (refill_r_pop),
    .reissue      (noc_reset_seen),
    .inval_req    (l2_inval_req),
    .inval_ack    (l2_inval_ack),
    .busy         (l2_busy),
    .bist_en      (bank_bist_en),
    .bist_ce      (bank_bist_ce),
    .bist_we      (bank_bist_we),
    .bist_addr    (bank_bist_addr),
    .bist_wdata   (bank_bist_wdata),
    .sram_rdata   (bank_rdata)
  );

  // Refill the L2 over the AXI4 port
  rcu_clock_gate u_refill_core_gate (
    .clk         (clk_core),
    .enable      (refill_core_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_refill_core)
  );

  rcu_clock_gate u_refill_noc_gate (
    .clk         (clk_noc),
    .enable      (refill_noc_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_refill_noc)
  );

  rcu_refill u_refill (
    .clk_core         (clk_core),
    .clk_core_gated   (clk_refill_core),
    .rst_core_n       (rst_core_sync_n),
    .clk_noc          (clk_noc),
    .clk_noc_gated    (clk_refill_noc),
    .rst_noc_n        (rst_noc_sync_n),
    .rst_core_pin_n   (rst_core_n),
    .ar_valid         (refill_ar_valid),
    .ar_addr          (refill_ar_addr),
    .ar_id            (refill_ar_id),
    .ar_ready         (refill_ar_ready),
    .r_valid          (refill_r_valid),
    .r_data           (refill_r_data),
    .r_id             (refill_r_id),
    .r_error          (refill_r_error),
    .r_last           (refill_r_last),
    .r_pop            (refill_r_pop),
    .core_fifo_busy   (refill_core_busy),
    .noc_reset_seen   (noc_reset_seen),
    .core_gate_enable (refill_core_enable),
    .noc_gate_enable  (refill_noc_enable),
    .m_refill_arvalid (refill_arvalid),
    .m_refill_arready (m_refill_arready),
    .m_refill_araddr  (m_refill_araddr),
    .m_refill_arid    (m_refill_arid),
    .m_refill_arlen   (m_refill_arlen),
    .m_refill_arsize  (m_refill_arsize),
    .m_refill_arburst (m_refill_arburst),
    .m_refill_rvalid  (m_refill_rvalid),
    .m_refill_rready  (refill_rready),
    .m_refill_rdata   (m_refill_rdata),
    .m_refill_rid     (m_refill_rid),
    .m_refill_rresp   (m_refill_rresp),
    .m_refill_rlast   (m_refill_rlast)
  );

  // Merge the hit records
  rcu_clock_gate u_merge_gate (
    .clk         (clk_core),
    .enable      (~rst_core_sync_n | (lane_busy != '0) | merge_busy | record_valid),
    .test_enable (test_mode),
    .gated_clk   (clk_merge)
  );

  rcu_hit_merge u_hit_merge (
    .clk          (clk_merge),
    .rst_n        (rst_core_sync_n),
    .hit_valid    (lane_hit_valid),
    .hit_data     (lane_hit_data),
    .hit_ready    (lane_hit_ready),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .m_hit_tvalid (merge_tvalid),
    .m_hit_tready (m_hit_tready),
    .m_hit_tdata  (m_hit_tdata),
    .report_seen  (report_seen),
    .busy         (merge_busy)
  );

  assign m_hit_tlast = 1'b1;

  // Hold the handshakes low while each domain's synchronized reset is asserted
  // The registers behind them clear a cycle later, so the synchronized reset
  // gates them directly. The raw pins reach only the synchronizers.
  assign s_ray_tready = ingress_tready & rst_core_sync_n;
  assign m_hit_tvalid = merge_tvalid & rst_core_sync_n;
  assign m_refill_arvalid = refill_arvalid & rst_noc_sync_n;
  assign m_refill_rready = refill_rready & rst_noc_sync_n;

endmodule
