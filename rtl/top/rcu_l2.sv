// Node and brick L2
module rcu_l2
  import rcu_pkg::*;
#(
  parameter int BLOCK_W = ADDR_W - 8
) (
  input  logic                     clk,
  input  logic                     clk_core,
  input  logic                     clock_on,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // Lookups from the crossbar, one per bank
  input  logic [1:0]               look_valid,
  input  logic [1:0][1:0]          look_lane,
  input  logic [1:0][1:0]          look_tag,
  input  logic [1:0]               look_kind,
  input  logic [1:0][BLOCK_W-1:0]  look_block,
  input  logic [1:0][2:0]          look_word,
  input  logic [1:0]               look_error,

  // Lookup results
  output logic [1:0]               result_valid,
  output logic [1:0][1:0]          result_lane,
  output logic [1:0][1:0]          result_tag,
  output logic [1:0][1:0]          result_code,
  output logic [1:0][1:0]          result_entry,

  // Miss entries
  output logic [MISS_TAGS-1:0]     entry_done,
  output logic [MISS_TAGS-1:0]     entry_error,
  input  logic [MISS_TAGS-1:0]     entry_held,

  // Bank read data
  output logic [1:0]               rsp_valid,
  output logic [1:0][1:0]          rsp_lane,
  output logic [1:0][1:0]          rsp_tag,
  output logic [1:0][2:0]          rsp_index,
  output logic [1:0]               rsp_error,
  output logic [1:0][255:0]        rsp_data,
  output logic [LANES-1:0]         lane_reading,

  // Refill engine
  output logic                     ar_valid,
  output logic [ADDR_W-1:0]        ar_addr,
  output logic [1:0]               ar_id,
  input  logic                     ar_ready,
  input  logic                     r_valid,
  input  logic [127:0]             r_data,
  input  logic [1:0]               r_id,
  input  logic                     r_error,
  input  logic                     r_last,
  output logic                     r_pop,
  input  logic                     reissue,

  // Invalidation
  input  logic                     inval_req,
  output logic                     inval_ack,
  output logic                     busy,

  // BIST access, bank 0 and bank 1
  input  logic [1:0]               bist_en,
  input  logic [1:0]               bist_ce,
  input  logic [1:0]               bist_we,
  input  logic [1:0][7:0]          bist_addr,
  input  logic [1:0][255:0]        bist_wdata,
  output logic [1:0][255:0]        sram_rdata
);

  localparam int SETS = 64;
  localparam int TAG_W = BLOCK_W - 6;

  localparam logic [1:0] CODE_GRANT = 2'd0;
  localparam logic [1:0] CODE_RETRY = 2'd1;
  localparam logic [1:0] CODE_WAIT = 2'd2;
  localparam logic [1:0] CODE_ERROR = 2'd3;

  typedef enum logic [1:0] {
    FREE,
    FILL,
    DONE_OK,
    DONE_ERROR
  } entry_state_t;

  // Tags and valid bits
  logic [SETS-1:0]          valid_q;
  logic [TAG_W-1:0]         tag_q [SETS];
  logic [1:0]               tag_write;
  logic                     tag_clk;

  // Miss entries
  entry_state_t             entry_state_q [MISS_TAGS];
  logic [BLOCK_W-1:0]       entry_block_q [MISS_TAGS];
  logic [MISS_TAGS-1:0]     entry_issue_q;
  logic [3:0]               entry_beat_q [MISS_TAGS];
  logic [MISS_TAGS-1:0]     entry_error_q;
  logic [127:0]             entry_half_q [MISS_TAGS];
  logic [MISS_TAGS-1:0]     entry_done_q;
  logic [MISS_TAGS-1:0]     entry_done_error_q;

  // Bank read commands and response stage
  logic [1:0]               read_active_q;
  logic [1:0]               read_lane_q [2];
  logic [1:0]               read_tag_q [2];
  logic [4:0]               read_row_q [2];
  logic [2:0]               read_word_q [2];
  logic [3:0]               read_left_q [2];
  logic [1:0]               read_error_q;
  logic [1:0]               rsp_valid_q;
  logic [1:0]               rsp_lane_q [2];
  logic [1:0]               rsp_tag_q [2];
  logic [2:0]               rsp_index_q [2];
  logic [1:0]               rsp_error_q;

  // Fill words waiting for a bank
  logic [1:0]               fill_valid_q;
  logic [7:0]               fill_addr_q [2];
  logic [BLOCK_W-1:0]       fill_block_q [2];
  logic [255:0]             fill_data_q [2];
  logic [1:0]               fill_entry_q [2];
  logic [1:0]               fill_last_q;
  logic [1:0]               fill_error_q;

  // Registered lookup results
  logic [1:0]               result_valid_q;
  logic [1:0]               result_lane_q [2];
  logic [1:0]               result_tag_q [2];
  logic [1:0]               result_code_q [2];
  logic [1:0]               result_entry_q [2];

  logic                     inval_ack_q;

  // Compare stage
  logic [1:0]               compare_valid_q;
  logic [1:0]               compare_lane_q [2];
  logic [1:0]               compare_tag_q [2];
  logic [1:0]               compare_kind_q;
  logic [BLOCK_W-1:0]       compare_block_q [2];
  logic [2:0]               compare_word_q [2];
  logic [1:0]               compare_error_q;
  logic [1:0]               compare_hit_q;
  logic [1:0]               compare_same_block_q;
  logic [1:0]               compare_same_set_q;
  logic [MISS_TAGS-1:0]     compare_entry_q [2];
  logic [MISS_TAGS-1:0]     compare_entry_set_q [2];
  logic [1:0]               allocated_q;
  logic [1:0]               allocated_entry_q [2];
  logic [MISS_TAGS-1:0]     entry_new_q;

  // Lookup decisions
  logic [5:0]               decide_set [2];
  logic [1:0]               recent_alloc_same_set;
  logic [MISS_TAGS-1:0]     entry_live [2];
  logic [1:0]               done_match;
  logic [5:0]               look_set [2];
  logic [TAG_W-1:0]         look_tag_bits [2];
  logic [1:0]               hit;
  logic [1:0]               fill_match;
  logic [1:0]               error_match;
  logic [1:0]               match_entry [2];
  logic [1:0]               set_locked;
  logic [1:0]               bank_free;
  logic [1:0]               lane_free;
  logic [1:0]               grant;
  logic [1:0]               allocate;
  logic [1:0]               alloc_entry [2];
  logic [1:0]               alloc_found;
  logic [1:0]               code [2];
  logic [MISS_TAGS-1:0]     entry_free;
  logic [MISS_TAGS-1:0]     entry_release;
  logic [MISS_TAGS-1:0]     attach_pending;
  logic [MISS_TAGS-1:0]     completing;

  // Bank ports
  logic [1:0]               read_issue;
  logic [1:0]               fill_write;
  logic [1:0]               sram_ce;
  logic [1:0][7:0]          sram_addr;

  // Refill intake
  logic [1:0]               beat_entry;
  logic                     beat_odd;
  logic                     beat_bank;
  logic                     beat_accept;
  logic                     beat_filling;
  logic                     beat_valid_q;
  logic [127:0]             beat_data_q;
  logic [1:0]               beat_id_q;
  logic                     beat_error_q;
  logic                     beat_last_q;
  logic [1:0]               issue_entry;
  logic                     issue_found;
  logic                     idle;

  // Compare tags and miss entries a cycle ahead of the decision
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      look_set[b] = look_block[b][5:0];
      look_tag_bits[b] = look_block[b][BLOCK_W-1:6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 2'b00;
    end else begin
      compare_valid_q <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      compare_lane_q[b] <= look_lane[b];
      compare_tag_q[b] <= look_tag[b];
      compare_kind_q[b] <= look_kind[b];
      compare_block_q[b] <= look_block[b];
      compare_word_q[b] <= look_word[b];
      compare_error_q[b] <= look_error[b];
      compare_hit_q[b] <= valid_q[look_set[b]] && (tag_q[look_set[b]] == look_tag_bits[b]);
      compare_same_block_q[b] <= (compare_block_q[b] == look_block[b]);
      compare_same_set_q[b] <= (compare_block_q[b][5:0] == look_set[b]);
      for (int e = 0; e < MISS_TAGS; e++) begin
        compare_entry_q[b][e] <= (entry_block_q[e] == look_block[b]);
        compare_entry_set_q[b][e] <= (entry_block_q[e][5:0] == look_set[b]);
      end
    end
  end

  // Correct the compares for the entries allocated in the last cycle
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      decide_set[b] = compare_block_q[b][5:0];
      recent_alloc_same_set[b] = allocated_q[b] & compare_same_set_q[b];
      fill_match[b] = 1'b0;
      error_match[b] = 1'b0;
      done_match[b] = 1'b0;
      match_entry[b] = allocated_entry_q[b];
      set_locked[b] = recent_alloc_same_set[b] || (read_active_q[b] && (read_row_q[b] == decide_set[b][5:1]));
      for (int e = 0; e < MISS_TAGS; e++) begin
        entry_live[b][e] = (entry_state_q[e] != FREE) && !entry_new_q[e];
        if (compare_entry_q[b][e] && entry_live[b][e]) begin
          match_entry[b] = 2'(e);
          fill_match[b] = fill_match[b] | (entry_state_q[e] == FILL);
          error_match[b] = error_match[b] | (entry_state_q[e] == DONE_ERROR);
          done_match[b] = done_match[b] | (entry_state_q[e] == DONE_OK);
        end
        if (compare_entry_set_q[b][e] && entry_live[b][e]) begin
          set_locked[b] = 1'b1;
        end
      end
      if (recent_alloc_same_set[b] && compare_same_block_q[b]) begin
        fill_match[b] = 1'b1;
        match_entry[b] = allocated_entry_q[b];
      end
      hit[b] = (compare_hit_q[b] && !recent_alloc_same_set[b]) || done_match[b];
    end
  end

  // Check the bank and the lane's response port for the read cycles
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_free[b] = !(read_active_q[b] && (read_left_q[b] > 4'd1)) && !fill_valid_q[b];
      lane_free[b] = !(read_active_q[1-b] && (read_lane_q[1-b] == compare_lane_q[b]) && (read_left_q[1-b] > 4'd1));
    end
  end

  // Choose a free miss entry, bank 0 from the bottom and bank 1 from the top
  always_comb begin
    for (int e = 0; e < MISS_TAGS; e++) begin
      entry_free[e] = (entry_state_q[e] == FREE);
    end
    alloc_found = 2'b00;
    alloc_entry[0] = 2'd0;
    alloc_entry[1] = 2'd0;
    for (int e = MISS_TAGS - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        alloc_found[0] = 1'b1;
        alloc_entry[0] = 2'(e);
      end
    end
    for (int e = 0; e < MISS_TAGS; e++) begin
      if (entry_free[e]) begin
        alloc_found[1] = 1'b1;
        alloc_entry[1] = 2'(e);
      end
    end
  end

  // Decide each lookup. Bank 0 wins a lane that both banks would answer in one cycle.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      grant[b] = 1'b0;
      allocate[b] = 1'b0;
      code[b] = CODE_RETRY;
      if (compare_valid_q[b]) begin
        if (compare_error_q[b] || hit[b]) begin
          if (bank_free[b] && lane_free[b]) begin
            grant[b] = 1'b1;
            code[b] = CODE_GRANT;
          end
        end else if (fill_match[b]) begin
          code[b] = CODE_WAIT;
        end else if (error_match[b]) begin
          code[b] = CODE_ERROR;
        end else if (!set_locked[b] && alloc_found[b]) begin
          allocate[b] = 1'b1;
          code[b] = CODE_WAIT;
        end
      end
    end
    if (grant[0] && grant[1] && (compare_lane_q[0] == compare_lane_q[1])) begin
      grant[1] = 1'b0;
      code[1] = CODE_RETRY;
    end
    if (allocate[0] && allocate[1] && (alloc_entry[0] == alloc_entry[1])) begin
      allocate[1] = 1'b0;
      code[1] = CODE_RETRY;
    end
  end

  // Register the results and the allocations of this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 2'b00;
      allocated_q <= 2'b00;
      entry_new_q <= '0;
    end else begin
      result_valid_q <= compare_valid_q;
      allocated_q <= allocate;
      entry_new_q <= '0;
      for (int b = 0; b < 2; b++) begin
        if (allocate[b]) begin
          entry_new_q[alloc_entry[b]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      allocated_entry_q[b] <= alloc_entry[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      result_lane_q[b] <= compare_lane_q[b];
      result_tag_q[b] <= compare_tag_q[b];
      result_code_q[b] <= code[b];
      result_entry_q[b] <= allocate[b] ? alloc_entry[b] : match_entry[b];
    end
  end

  always_comb begin
    attach_pending = '0;
    for (int b = 0; b < 2; b++) begin
      if (result_valid_q[b] && (result_code_q[b] == CODE_WAIT)) begin
        attach_pending[result_entry_q[b]] = 1'b1;
      end
    end
  end

  // Start and step the bank reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q <= 2'b00;
      rsp_valid_q <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        rsp_valid_q[b] <= read_active_q[b];
        if (grant[b]) begin
          read_active_q[b] <= 1'b1;
        end else if (read_active_q[b] && (read_left_q[b] == 4'd1)) begin
          read_active_q[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      rsp_lane_q[b] <= read_lane_q[b];
      rsp_tag_q[b] <= read_tag_q[b];
      rsp_index_q[b] <= read_word_q[b];
      rsp_error_q[b] <= read_error_q[b];
      if (grant[b]) begin
        read_lane_q[b] <= compare_lane_q[b];
        read_tag_q[b] <= compare_tag_q[b];
        read_row_q[b] <= decide_set[b][5:1];
        read_word_q[b] <= (compare_kind_q[b] == L2_BRICK) ? 3'd0 : compare_word_q[b];
        read_left_q[b] <= (compare_kind_q[b] == L2_BRICK && !compare_error_q[b]) ? 4'd8 : 4'd1;
        read_error_q[b] <= compare_error_q[b];
      end else if (read_active_q[b]) begin
        read_word_q[b] <= read_word_q[b] + 3'd1;
        read_left_q[b] <= read_left_q[b] - 4'd1;
      end
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_error = rsp_error_q;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rsp_lane[b] = rsp_lane_q[b];
      rsp_tag[b] = rsp_tag_q[b];
      rsp_index[b] = rsp_index_q[b];
      rsp_data[b] = sram_rdata[b];
    end
    for (int l = 0; l < LANES; l++) begin
      lane_reading[l] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        lane_reading[l] = lane_reading[l] | (read_active_q[b] && (read_lane_q[b] == 2'(l))) | (rsp_valid_q[b] && (rsp_lane_q[b] == 2'(l)));
      end
    end
  end

  // Share each bank between reads and fill words. A running read keeps the bank, so that its response timing holds.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_issue[b] = read_active_q[b] & ~read_error_q[b];
      fill_write[b] = fill_valid_q[b] & ~read_active_q[b];
      sram_ce[b] = read_issue[b] | fill_write[b];
      sram_addr[b] = read_active_q[b] ? {read_row_q[b], read_word_q[b]} : fill_addr_q[b];
    end
  end

  rcu_sram_256x256 u_bank0 (
    .clk        (clk),
    .ce         (sram_ce[0]),
    .we         (fill_write[0]),
    .addr       (sram_addr[0]),
    .wdata      (fill_data_q[0]),
    .rdata      (sram_rdata[0]),
    .test_mode  (test_mode),
    .bist_en    (bist_en[0]),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0])
  );

  rcu_sram_256x256 u_bank1 (
    .clk        (clk),
    .ce         (sram_ce[1]),
    .we         (fill_write[1]),
    .addr       (sram_addr[1]),
    .wdata      (fill_data_q[1]),
    .rdata      (sram_rdata[1]),
    .test_mode  (test_mode),
    .bist_en    (bist_en[1]),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1])
  );

  // Collect refill beats, two to a bank word
  assign beat_entry = beat_id_q;
  assign beat_odd = entry_beat_q[beat_entry][0];
  assign beat_bank = entry_block_q[beat_entry][0];
  assign beat_filling = (entry_state_q[beat_entry] == FILL);
  assign beat_accept = beat_valid_q & ~reissue & (~beat_odd | ~fill_valid_q[beat_bank] | ~beat_filling);
  assign r_pop = r_valid & ~reissue & (~beat_valid_q | beat_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else if (reissue) begin
      beat_valid_q <= 1'b0;
    end else if (r_pop) begin
      beat_valid_q <= 1'b1;
    end else if (beat_accept) begin
      beat_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_pop) begin
      beat_data_q <= r_data;
      beat_id_q <= r_id;
      beat_error_q <= r_error;
      beat_last_q <= r_last;
    end
  end

  // Send one read address a cycle for the entries that need one
  always_comb begin
    issue_found = 1'b0;
    issue_entry = 2'd0;
    for (int e = MISS_TAGS - 1; e >= 0; e--) begin
      if (entry_issue_q[e] && (entry_state_q[e] == FILL)) begin
        issue_found = 1'b1;
        issue_entry = 2'(e);
      end
    end
  end

  assign ar_valid = issue_found & ~reissue;
  assign ar_addr = {entry_block_q[issue_entry], 8'd0};
  assign ar_id = issue_entry;

  // Find the fills that write their last word in this cycle
  always_comb begin
    completing = '0;
    for (int b = 0; b < 2; b++) begin
      if (fill_write[b] && fill_last_q[b]) begin
        completing[fill_entry_q[b]] = 1'b1;
      end
    end
  end

  // Free an entry once its fill is done and no slot holds it
  always_comb begin
    for (int e = 0; e < MISS_TAGS; e++) begin
      entry_release[e] = ((entry_state_q[e] == DONE_OK) || (entry_state_q[e] == DONE_ERROR)) && !entry_held[e] && !attach_pending[e] && !entry_done_q[e];
    end
  end

  // Update the miss entries, the fill words and the tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < MISS_TAGS; e++) begin
        entry_state_q[e] <= FREE;
        entry_beat_q[e] <= 4'd0;
      end
      entry_issue_q <= '0;
      entry_error_q <= '0;
      entry_done_q <= '0;
      entry_done_error_q <= '0;
      fill_valid_q <= 2'b00;
      valid_q <= '0;
      inval_ack_q <= 1'b0;
    end else begin
      entry_done_q <= '0;

      // Allocate on a miss and drop the old block of the set
      for (int b = 0; b < 2; b++) begin
        if (allocate[b]) begin
          entry_state_q[alloc_entry[b]] <= FILL;
          entry_block_q[alloc_entry[b]] <= compare_block_q[b];
          entry_issue_q[alloc_entry[b]] <= 1'b1;
          entry_beat_q[alloc_entry[b]] <= 4'd0;
          entry_error_q[alloc_entry[b]] <= 1'b0;
          valid_q[decide_set[b]] <= 1'b0;
        end
      end

      // Issue read addresses
      if (ar_valid && ar_ready) begin
        entry_issue_q[issue_entry] <= 1'b0;
      end

      // Collect beats into bank words
      if (beat_accept && beat_filling) begin
        entry_beat_q[beat_entry] <= entry_beat_q[beat_entry] + 4'd1;
        entry_error_q[beat_entry] <= entry_error_q[beat_entry] | beat_error_q;
        if (beat_odd) begin
          fill_valid_q[beat_bank] <= 1'b1;
          fill_entry_q[beat_bank] <= beat_entry;
          fill_last_q[beat_bank] <= beat_last_q;
          fill_error_q[beat_bank] <= entry_error_q[beat_entry] | beat_error_q;
        end
      end

      // Finish a fill when its last word is written
      for (int b = 0; b < 2; b++) begin
        if (fill_write[b]) begin
          fill_valid_q[b] <= 1'b0;
          if (fill_last_q[b]) begin
            entry_issue_q[fill_entry_q[b]] <= 1'b0;
            entry_done_q[fill_entry_q[b]] <= 1'b1;
            entry_done_error_q[fill_entry_q[b]] <= fill_error_q[b];
            entry_state_q[fill_entry_q[b]] <= fill_error_q[b] ? DONE_ERROR : DONE_OK;
            if (!fill_error_q[b]) begin
              valid_q[fill_block_q[b][5:0]] <= 1'b1;
            end
          end
        end
      end

      // Release entries
      for (int e = 0; e < MISS_TAGS; e++) begin
        if (entry_release[e]) begin
          entry_state_q[e] <= FREE;
        end
      end

      // Restart every fill after a noc reset, which drops the bursts in flight. A fill that completes in this cycle already has all its data.
      if (reissue) begin
        for (int e = 0; e < MISS_TAGS; e++) begin
          if ((entry_state_q[e] == FILL) && !completing[e]) begin
            entry_issue_q[e] <= 1'b1;
            entry_beat_q[e] <= 4'd0;
            entry_error_q[e] <= 1'b0;
          end
        end
        fill_valid_q <= 2'b00;
      end

      // Invalidate only when nothing is in progress
      if (inval_req && idle && !inval_ack_q) begin
        valid_q <= '0;
        inval_ack_q <= 1'b1;
      end else if (!inval_req) begin
        inval_ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept && beat_filling) begin
      if (beat_odd) begin
        fill_addr_q[beat_bank] <= {entry_block_q[beat_entry][5:1], entry_beat_q[beat_entry][3:1]};
        fill_block_q[beat_bank] <= entry_block_q[beat_entry];
        fill_data_q[beat_bank] <= {beat_data_q, entry_half_q[beat_entry]};
      end else begin
        entry_half_q[beat_entry] <= beat_data_q;
      end
    end
  end

  // Drive the results
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      result_lane[b] = result_lane_q[b];
      result_tag[b] = result_tag_q[b];
      result_code[b] = result_code_q[b];
      result_entry[b] = result_entry_q[b];
    end
  end

  assign result_valid = result_valid_q;
  assign entry_done = entry_done_q;
  assign entry_error = entry_done_error_q;
  assign inval_ack = inval_ack_q;

  assign idle = (entry_free == '1) & (read_active_q == 2'b00) & (rsp_valid_q == 2'b00) & (fill_valid_q == 2'b00) & (look_valid == 2'b00) & (compare_valid_q == 2'b00) & (result_valid_q == 2'b00) & ~beat_valid_q;
  assign busy = ~idle | inval_req | inval_ack_q | (entry_done_q != '0) | r_valid;

  // Write a tag when a fill without error ends
  // The tags are clocked only on these writes and in reset, from a gate
  // beside the L2's own that is never open while that one is shut, since
  // 1,664 tag registers that hold through every lookup took an eighth of the
  // top's power at full load.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      tag_write[b] = rst_n & fill_write[b] & fill_last_q[b] & ~fill_error_q[b];
    end
  end

  rcu_clock_gate u_tag_gate (
    .clk         (clk_core),
    .enable      (clock_on & ((tag_write != 2'b00) | ~rst_n)),
    .test_enable (test_mode),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int b = 0; b < 2; b++) begin
        if (tag_write[b] && (fill_block_q[b][5:0] == 6'(s))) begin
          tag_q[s] <= fill_block_q[b][BLOCK_W-1:6];
        end
      end
    end
  end

endmodule
