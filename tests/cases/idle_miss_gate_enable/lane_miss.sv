// Node and brick misses, with the clock gate held on
module lane_miss
  import rcu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic [ADDR_W-1:0]       cfg_node_base,
  input  logic [ADDR_W-1:0]       cfg_brick_base,

  // Node miss from the descent ring
  input  logic                    node_req,
  input  logic [PTR_W-1:0]        node_ptr,
  input  logic [SLOT_W-1:0]       node_slot,
  input  logic                    node_pending,

  // Brick fill from the directory
  input  logic                    brick_lookup,
  input  logic                    brick_req,
  input  logic [PTR_W-1:0]        brick_ptr,
  input  logic [4:0]              brick_entry,
  input  logic [SLOT_W-1:0]       brick_slot,
  output logic                    brick_ok,
  output logic [1:0]              brick_tag,

  // Wait on a brick that is already filling
  input  logic                    wait_req,
  input  logic [SLOT_W-1:0]       wait_slot,
  input  logic [1:0]              wait_tag,

  // Ray table
  output logic [RAYS-1:0]         set_wait_fill,
  output logic [RAYS-1:0]         set_wait_any,
  output logic [RAYS-1:0]         wake,
  output logic [RAYS-1:0]         fail,
  output logic                    any_done,
  output logic [RAYS-1:0]         registered,
  output logic                    outstanding,

  // L2 request and response
  input  logic                    req_ready,
  output logic                    req_valid,
  output logic                    req_kind,
  output logic [ADDR_W-1:0]       req_addr,
  output logic [1:0]              req_tag,
  input  logic                    rsp_valid,
  input  logic [1:0]              rsp_tag,
  input  logic [2:0]              rsp_index,
  input  logic                    rsp_error,
  input  logic [255:0]            rsp_data,

  // Fills
  output logic                    node_fill,
  output logic [PTR_W-1:0]        node_fill_ptr,
  output logic [127:16]           node_fill_data,
  output logic                    brick_wr,
  output logic [7:0]              brick_wr_addr,
  output logic [191:0]            brick_wr_data,
  output logic                    brick_done,
  output logic [4:0]              brick_done_entry,
  output logic                    brick_done_error
);

  logic [MISS_TAGS-1:0]                 entry_valid;
  logic [MISS_TAGS-1:0]                 entry_kind;
  logic [MISS_TAGS-1:0]                 entry_sent;
  logic [MISS_TAGS-1:0][PTR_W-1:0]      entry_ptr;
  logic [MISS_TAGS-1:0][4:0]            entry_dir;
  logic [MISS_TAGS-1:0][2:0]            entry_beats;
  logic [MISS_TAGS-1:0][RAYS-1:0]       entry_waiters;
  logic                                 miss_clk;

  // Match a node miss against the open entries
  logic [MISS_TAGS-1:0] node_match;
  logic                 node_merge;
  logic [1:0]           node_merge_tag;

  always_comb begin
    node_merge = 1'b0;
    node_merge_tag = '0;
    for (int g = 0; g < MISS_TAGS; g++) begin
      node_match[g] = entry_valid[g] & (entry_kind[g] == L2_NODE) & (entry_ptr[g] == node_ptr);
    end
    for (int g = MISS_TAGS - 1; g >= 0; g--) begin
      if (node_match[g]) begin
        node_merge = 1'b1;
        node_merge_tag = 2'(g);
      end
    end
  end

  // Pick free tags
  logic       free_first_ok;
  logic [1:0] free_first;
  logic       free_second_ok;
  logic [1:0] free_second;

  always_comb begin
    free_first_ok = 1'b0;
    free_first = '0;
    free_second_ok = 1'b0;
    free_second = '0;
    for (int g = MISS_TAGS - 1; g >= 0; g--) begin
      if (!entry_valid[g]) begin
        free_second_ok = free_first_ok;
        free_second = free_first;
        free_first_ok = 1'b1;
        free_first = 2'(g);
      end
    end
  end

  logic node_alloc;
  logic node_full;

  assign node_alloc = node_req & ~node_merge & free_first_ok;
  assign node_full = node_req & ~node_merge & ~free_first_ok;

  // Offer a brick the second free tag, because a node miss may take the first in this cycle
  assign brick_ok = node_pending ? free_second_ok : free_first_ok;
  assign brick_tag = node_pending ? free_second : free_first;

  // Decode the response, dropping a beat for a closed tag
  logic rsp_open;
  logic rsp_node;
  logic rsp_last;
  logic rsp_done;
  logic node_half;

  assign rsp_open = rsp_valid & entry_valid[rsp_tag];
  assign rsp_node = entry_kind[rsp_tag] == L2_NODE;
  assign rsp_last = rsp_node | rsp_error | (entry_beats[rsp_tag] == 3'd7);

  // Select the node half by address bit 4
  assign rsp_done = rsp_open & rsp_last;
  assign node_half = cfg_node_base[4] ^ entry_ptr[rsp_tag][0];

  assign node_fill = rsp_open & rsp_node & ~rsp_error;
  assign node_fill_ptr = entry_ptr[rsp_tag];
  assign node_fill_data = node_half ? rsp_data[255:144] : rsp_data[127:16];

  assign brick_wr = rsp_open & ~rsp_node & ~rsp_error;
  assign brick_wr_addr = {entry_dir[rsp_tag], rsp_index};
  assign brick_wr_data = rsp_data[191:0];
  assign brick_done = rsp_open & ~rsp_node & rsp_last;
  assign brick_done_entry = entry_dir[rsp_tag];
  assign brick_done_error = rsp_error;

  // Decode the slots that a write reaches
  logic [RAYS-1:0] node_slot_mask;
  logic [RAYS-1:0] brick_slot_mask;
  logic [RAYS-1:0] wait_slot_mask;

  assign node_slot_mask = RAYS'(1) << node_slot;
  assign brick_slot_mask = RAYS'(1) << brick_slot;
  assign wait_slot_mask = RAYS'(1) << wait_slot;

  // Collect new waiters per tag
  logic [MISS_TAGS-1:0][RAYS-1:0] join_mask;

  always_comb begin
    for (int g = 0; g < MISS_TAGS; g++) begin
      join_mask[g] = '0;
      if (node_req && node_merge && node_merge_tag == 2'(g)) begin
        join_mask[g] = join_mask[g] | node_slot_mask;
      end
      if (node_alloc && free_first == 2'(g)) begin
        join_mask[g] = join_mask[g] | node_slot_mask;
      end
      if (brick_req && brick_tag == 2'(g)) begin
        join_mask[g] = join_mask[g] | brick_slot_mask;
      end
      if (wait_req && wait_tag == 2'(g)) begin
        join_mask[g] = join_mask[g] | wait_slot_mask;
      end
    end
  end

  // Wake the waiters of a finished tag. One that joins in the tag's last cycle is woken a
  // cycle later, which keeps the lookup out of the wake path.
  logic [RAYS-1:0] late_wake;
  logic [RAYS-1:0] late_fail;

  always_ff @(posedge clk) begin
    if (!rst_n || !rsp_done) begin
      late_wake <= '0;
      late_fail <= '0;
    end else begin
      late_wake <= join_mask[rsp_tag];
      late_fail <= rsp_error ? join_mask[rsp_tag] : '0;
    end
  end

  always_comb begin
    wake = late_wake;
    fail = late_fail;
    if (rsp_done) begin
      wake = wake | entry_waiters[rsp_tag];
    end
    if (rsp_done && rsp_error) begin
      fail = fail | entry_waiters[rsp_tag];
    end
  end

  assign any_done = rsp_done;

  always_comb begin
    set_wait_fill = '0;
    set_wait_any = '0;
    if (node_req && !node_full) begin
      set_wait_fill = set_wait_fill | node_slot_mask;
    end
    if (node_full) begin
      set_wait_any = node_slot_mask;
    end
    if (brick_req) begin
      set_wait_fill = set_wait_fill | brick_slot_mask;
    end
    if (wait_req) begin
      set_wait_fill = set_wait_fill | wait_slot_mask;
    end
  end

  always_comb begin
    registered = '0;
    for (int g = 0; g < MISS_TAGS; g++) begin
      registered = registered | entry_waiters[g];
    end
  end

  assign outstanding = |entry_valid;

  // Gate the entries while no miss is open
  rcu_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (miss_clk)
  );

  logic       send;
  logic [1:0] send_tag;

  always_ff @(posedge miss_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_sent <= '0;
      entry_waiters <= '0;
    end else begin
      for (int g = 0; g < MISS_TAGS; g++) begin
        if (rsp_done && rsp_tag == 2'(g)) begin
          entry_valid[g] <= 1'b0;
          entry_waiters[g] <= '0;
        end else begin
          entry_waiters[g] <= entry_waiters[g] | join_mask[g];
          if ((node_alloc && free_first == 2'(g)) || (brick_req && brick_tag == 2'(g))) begin
            entry_valid[g] <= 1'b1;
            entry_sent[g] <= 1'b0;
          end else if (send && send_tag == 2'(g)) begin
            entry_sent[g] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge miss_clk) begin
    for (int g = 0; g < MISS_TAGS; g++) begin
      if (node_alloc && free_first == 2'(g)) begin
        entry_kind[g] <= L2_NODE;
        entry_ptr[g] <= node_ptr;
      end else if (brick_req && brick_tag == 2'(g)) begin
        entry_kind[g] <= L2_BRICK;
        entry_ptr[g] <= brick_ptr;
        entry_dir[g] <= brick_entry;
        entry_beats[g] <= '0;
      end else if (brick_wr && rsp_tag == 2'(g)) begin
        entry_beats[g] <= entry_beats[g] + 3'd1;
      end
    end
  end

  // Send the lowest unsent entry
  always_comb begin
    send = 1'b0;
    send_tag = '0;
    for (int g = MISS_TAGS - 1; g >= 0; g--) begin
      if (entry_valid[g] && !entry_sent[g]) begin
        send = req_ready;
        send_tag = 2'(g);
      end
    end
  end

  logic [ADDR_W-1:0] send_addr;

  assign send_addr = (entry_kind[send_tag] == L2_BRICK)
                   ? cfg_brick_base + {8'd0, entry_ptr[send_tag], 8'd0}
                   : cfg_node_base + {12'd0, entry_ptr[send_tag], 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      req_kind <= entry_kind[send_tag];
      req_tag <= send_tag;
      req_addr <= send_addr;
    end
  end

endmodule
