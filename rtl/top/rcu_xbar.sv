// Lane to L2 bank crossbar
module rcu_xbar
  import rcu_pkg::*;
#(
  parameter int BLOCK_W = ADDR_W - 8
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // Lane request ports
  input  logic [LANES-1:0]               l2_req_valid,
  input  logic [LANES-1:0]               l2_req_kind,
  input  logic [LANES-1:0][ADDR_W-1:0]   l2_req_addr,
  input  logic [LANES-1:0][1:0]          l2_req_tag,
  output logic [LANES-1:0]               l2_req_ready,

  // Lane response ports
  output logic [LANES-1:0]               l2_rsp_valid,
  output logic [LANES-1:0][1:0]          l2_rsp_tag,
  output logic [LANES-1:0][2:0]          l2_rsp_index,
  output logic [LANES-1:0]               l2_rsp_error,
  output logic [LANES-1:0][255:0]        l2_rsp_data,

  // Lookups, one per bank
  output logic [1:0]                     look_valid,
  output logic [1:0][1:0]                look_lane,
  output logic [1:0][1:0]                look_tag,
  output logic [1:0]                     look_kind,
  output logic [1:0][BLOCK_W-1:0]        look_block,
  output logic [1:0][2:0]                look_word,
  output logic [1:0]                     look_error,

  // Lookup results
  input  logic [1:0]                     result_valid,
  input  logic [1:0][1:0]                result_lane,
  input  logic [1:0][1:0]                result_tag,
  input  logic [1:0][1:0]                result_code,
  input  logic [1:0][1:0]                result_entry,

  // Miss entries
  input  logic [MISS_TAGS-1:0]           entry_done,
  input  logic [MISS_TAGS-1:0]           entry_error,
  output logic [MISS_TAGS-1:0]           entry_held,

  // Bank read data
  input  logic [1:0]                     rsp_valid,
  input  logic [1:0][1:0]                rsp_lane,
  input  logic [1:0][1:0]                rsp_tag,
  input  logic [1:0][2:0]                rsp_index,
  input  logic [1:0]                     rsp_error,
  input  logic [1:0][255:0]              rsp_data,

  output logic [LANES-1:0]               lane_pending,
  output logic                           busy
);

  localparam int SLOTS = LANES * MISS_TAGS;
  localparam int SLOT_INDEX_W = 4;

  localparam logic [1:0] CODE_GRANT = 2'd0;
  localparam logic [1:0] CODE_WAIT = 2'd2;
  localparam logic [1:0] CODE_ERROR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    PEND,
    WAIT,
    REPLAY,
    ANSWER_ERROR
  } slot_state_t;

  slot_state_t         state_q [SLOTS];
  logic [SLOTS-1:0]    inflight_q;
  logic [1:0]          entry_q [SLOTS];
  logic [SLOTS-1:0]    kind_q;
  logic [BLOCK_W-1:0]  block_q [SLOTS];
  logic [2:0]          word_q [SLOTS];
  logic [SLOTS-1:0]    eligible [2];
  logic [SLOTS-1:0]    pick [2];
  logic [1:0]          pick_valid;
  logic [1:0]          pick_lane [2];
  logic [1:0]          pick_tag [2];
  logic [SLOT_INDEX_W-1:0] last_slot_q [2];
  logic [SLOT_INDEX_W-1:0] pick_slot [2];
  logic [1:0]          pick_kind;
  logic [BLOCK_W-1:0]  pick_block [2];
  logic [2:0]          pick_word [2];
  logic [1:0]          pick_error;
  logic [1:0]          look_valid_q;
  logic [1:0]          look_lane_q [2];
  logic [1:0]          look_tag_q [2];
  logic [1:0]          look_kind_q;
  logic [BLOCK_W-1:0]  look_block_q [2];
  logic [2:0]          look_word_q [2];
  logic [1:0]          look_error_q;
  logic [LANES-1:0]    ready_q;
  logic [LANES-1:0]    rsp_valid_q;
  logic [1:0]          rsp_tag_q [LANES];
  logic [2:0]          rsp_index_q [LANES];
  logic [LANES-1:0]    rsp_error_q;
  logic [255:0]        rsp_data_q [LANES];
  logic [SLOTS-1:0]    slot_busy;

  // Find the slots that can go to each bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        eligible[b][s] = ((state_q[s] == PEND) || (state_q[s] == REPLAY) || (state_q[s] == ANSWER_ERROR)) && !inflight_q[s] && (block_q[s][0] == b[0]);
      end
    end
  end

  // Pick one slot per bank round robin. Slots that finish a miss go first, because they free its lock.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [SLOTS-1:0] finishing;
      logic [SLOTS-1:0] candidates;
      logic [SLOTS-1:0] above_last;
      logic [SLOTS-1:0] upper;
      finishing = '0;
      for (int s = 0; s < SLOTS; s++) begin
        finishing[s] = eligible[b][s] && (state_q[s] != PEND);
      end
      candidates = (finishing != '0) ? finishing : eligible[b];
      above_last = ~((SLOTS'(2) << last_slot_q[b]) - SLOTS'(1));
      upper = candidates & above_last;
      if (upper != '0) begin
        pick[b] = upper & (~upper + SLOTS'(1));
      end else begin
        pick[b] = candidates & (~candidates + SLOTS'(1));
      end
      pick_valid[b] = (candidates != '0);
      pick_slot[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (pick[b][s]) begin
          pick_slot[b] = pick_slot[b] | SLOT_INDEX_W'(s);
        end
      end
      pick_lane[b] = pick_slot[b][SLOT_INDEX_W-1:2];
      pick_tag[b] = pick_slot[b][1:0];
    end
  end

  // Select the picked slot's request with a one-hot mux
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pick_kind[b] = 1'b0;
      pick_block[b] = '0;
      pick_word[b] = '0;
      pick_error[b] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        pick_kind[b] = pick_kind[b] | (pick[b][s] & kind_q[s]);
        pick_block[b] = pick_block[b] | ({BLOCK_W{pick[b][s]}} & block_q[s]);
        pick_word[b] = pick_word[b] | ({3{pick[b][s]}} & word_q[s]);
        pick_error[b] = pick_error[b] | (pick[b][s] & (state_q[s] == ANSWER_ERROR));
      end
    end
  end

  // Register the lookups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid_q <= 2'b00;
      look_error_q <= 2'b00;
      for (int b = 0; b < 2; b++) begin
        last_slot_q[b] <= SLOT_INDEX_W'(SLOTS - 1);
      end
    end else begin
      look_valid_q <= pick_valid;
      for (int b = 0; b < 2; b++) begin
        if (pick_valid[b]) begin
          last_slot_q[b] <= pick_slot[b];
          look_error_q[b] <= pick_error[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (pick_valid[b]) begin
        look_lane_q[b] <= pick_lane[b];
        look_tag_q[b] <= pick_tag[b];
        look_kind_q[b] <= pick_kind[b];
        look_block_q[b] <= pick_block[b];
        look_word_q[b] <= pick_word[b];
      end
    end
  end

  // Update the slots from requests, results and finished fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        state_q[s] <= IDLE;
        entry_q[s] <= 2'd0;
      end
      inflight_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((state_q[s] == WAIT) && entry_done[entry_q[s]]) begin
          state_q[s] <= entry_error[entry_q[s]] ? ANSWER_ERROR : REPLAY;
        end
        if (pick[0][s] || pick[1][s]) begin
          inflight_q[s] <= 1'b1;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (result_valid[b]) begin
          inflight_q[{result_lane[b], result_tag[b]}] <= 1'b0;
          case (result_code[b])
            CODE_GRANT: begin
              state_q[{result_lane[b], result_tag[b]}] <= IDLE;
            end
            CODE_WAIT: begin
              entry_q[{result_lane[b], result_tag[b]}] <= result_entry[b];
              if (entry_done[result_entry[b]]) begin
                state_q[{result_lane[b], result_tag[b]}] <= entry_error[result_entry[b]] ? ANSWER_ERROR : REPLAY;
              end else begin
                state_q[{result_lane[b], result_tag[b]}] <= WAIT;
              end
            end
            CODE_ERROR: begin
              state_q[{result_lane[b], result_tag[b]}] <= ANSWER_ERROR;
            end
            default: begin
            end
          endcase
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (l2_req_valid[l]) begin
          state_q[l * MISS_TAGS + int'(l2_req_tag[l])] <= PEND;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (l2_req_valid[l]) begin
        kind_q[l * MISS_TAGS + int'(l2_req_tag[l])] <= l2_req_kind[l];
        block_q[l * MISS_TAGS + int'(l2_req_tag[l])] <= l2_req_addr[l][ADDR_W-1:8];
        word_q[l * MISS_TAGS + int'(l2_req_tag[l])] <= l2_req_addr[l][7:5];
      end
    end
  end

  // Hold a miss entry while a slot waits on it or replays after its fill
  always_comb begin
    entry_held = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if ((state_q[s] == WAIT) || (state_q[s] == REPLAY)) begin
        entry_held[entry_q[s]] = 1'b1;
      end
    end
  end

  // Register the responses toward the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= '0;
      ready_q <= '0;
    end else begin
      ready_q <= '1;
      for (int l = 0; l < LANES; l++) begin
        rsp_valid_q[l] <= (rsp_valid[0] && (rsp_lane[0] == 2'(l))) || (rsp_valid[1] && (rsp_lane[1] == 2'(l)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rsp_valid[1] && (rsp_lane[1] == 2'(l))) begin
        rsp_tag_q[l] <= rsp_tag[1];
        rsp_index_q[l] <= rsp_index[1];
        rsp_error_q[l] <= rsp_error[1];
        rsp_data_q[l] <= rsp_data[1];
      end else if (rsp_valid[0] && (rsp_lane[0] == 2'(l))) begin
        rsp_tag_q[l] <= rsp_tag[0];
        rsp_index_q[l] <= rsp_index[0];
        rsp_error_q[l] <= rsp_error[0];
        rsp_data_q[l] <= rsp_data[0];
      end
    end
  end

  // Drive the ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      look_lane[b] = look_lane_q[b];
      look_tag[b] = look_tag_q[b];
      look_block[b] = look_block_q[b];
      look_word[b] = look_word_q[b];
    end
    for (int l = 0; l < LANES; l++) begin
      l2_rsp_tag[l] = rsp_tag_q[l];
      l2_rsp_index[l] = rsp_index_q[l];
      l2_rsp_data[l] = rsp_data_q[l];
    end
  end

  assign look_valid = look_valid_q;
  assign look_kind = look_kind_q;
  assign look_error = look_error_q;
  assign l2_req_ready = ready_q;
  assign l2_rsp_valid = rsp_valid_q;
  assign l2_rsp_error = rsp_error_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = (state_q[s] != IDLE);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_pending[l] = (slot_busy[l * MISS_TAGS +: MISS_TAGS] != '0) | rsp_valid_q[l];
    end
  end

  assign busy = (slot_busy != '0) | (look_valid_q != 2'b00) | (rsp_valid_q != '0);

endmodule
