// Brick directory
module lane_brick_map
  import rcu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  inval,

  // One lookup a cycle, with an allocation when it misses
  input  logic                  lookup_valid,
  input  logic [2:0][7:0]       lookup_base,
  input  logic [2:0]            lookup_step,
  input  logic [SLOT_W-1:0]     lookup_slot,
  input  logic                  lookup_senior,
  output logic                  lookup_hit,
  output logic [1:0]            lookup_state,
  output logic [4:0]            lookup_entry,
  output logic [1:0]            lookup_tag,
  input  logic                  alloc_req,
  input  logic                  alloc_empty,
  input  logic                  alloc_miss_ok,
  input  logic [1:0]            alloc_miss_tag,
  output logic                  alloc_grant,
  output logic [4:0]            alloc_entry,
  output logic                  alloc_no_room,

  // Pin release per slot, early form for the clock gate
  input  logic [RAYS-1:0]       unpin,
  input  logic [RAYS-1:0]       unpin_near,

  // Fill results
  input  logic                  fill_done,
  input  logic [4:0]            fill_entry,
  input  logic                  fill_error,

  // Free entries
  output logic                  room_any,
  output logic                  room_many
);

  logic [DIR_SLOTS-1:0][1:0]      entry_state;
  logic [DIR_SLOTS-1:0][23:0]     entry_key;
  logic [DIR_SLOTS-1:0][1:0]      entry_tag;
  logic [DIR_SLOTS-1:0][RAYS-1:0] entry_pin;
  logic [4:0]                     fifo_ptr;
  logic                           map_clk;

  // Compare every entry with the base brick and its upper neighbour on each axis, so that
  // the brick step of the cycle only selects between the two
  logic [2:0][7:0]      base_next;
  logic [23:0]          lookup_key;
  logic [DIR_SLOTS-1:0] key_match;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      base_next[a] = lookup_base[a] + 8'd1;
    end
  end

  assign lookup_key = {lookup_step[2] ? base_next[2] : lookup_base[2],
                       lookup_step[1] ? base_next[1] : lookup_base[1],
                       lookup_step[0] ? base_next[0] : lookup_base[0]};

  always_comb begin
    for (int e = 0; e < DIR_SLOTS; e++) begin
      logic [2:0] axis_match;
      for (int a = 0; a < 3; a++) begin
        axis_match[a] = lookup_step[a] ? (entry_key[e][8*a +: 8] == base_next[a])
                                       : (entry_key[e][8*a +: 8] == lookup_base[a]);
      end
      key_match[e] = (entry_state[e] != DIR_FREE) & (&axis_match);
    end
  end

  // Keys are unique, so the state and tag of the match come from an AND-OR beside the encoder
  always_comb begin
    lookup_entry = '0;
    lookup_state = '0;
    lookup_tag = '0;
    for (int e = 0; e < DIR_SLOTS; e++) begin
      lookup_entry = lookup_entry | (key_match[e] ? 5'(e) : 5'd0);
      lookup_state = lookup_state | (key_match[e] ? entry_state[e] : 2'd0);
      lookup_tag = lookup_tag | (key_match[e] ? entry_tag[e] : 2'd0);
    end
  end

  assign lookup_hit = |key_match;

  // Search for the first evictable entry at or after the FIFO pointer, then from entry 0
  logic [DIR_SLOTS-1:0] evictable;
  logic [DIR_SLOTS-1:0] upper;
  logic                 upper_ok;
  logic [4:0]           upper_first;
  logic                 victim_ok;
  logic [4:0]           victim_first;
  logic [4:0]           victim;

  always_comb begin
    for (int e = 0; e < DIR_SLOTS; e++) begin
      evictable[e] = (entry_state[e] != DIR_FILLING) & (entry_pin[e] == '0);
      upper[e] = evictable[e] & (5'(e) >= fifo_ptr);
    end
  end

  always_comb begin
    upper_ok = 1'b0;
    upper_first = '0;
    victim_ok = 1'b0;
    victim_first = '0;
    for (int e = DIR_SLOTS - 1; e >= 0; e--) begin
      if (upper[e]) begin
        upper_ok = 1'b1;
        upper_first = 5'(e);
      end
      if (evictable[e]) begin
        victim_ok = 1'b1;
        victim_first = 5'(e);
      end
    end
  end

  assign victim = upper_ok ? upper_first : victim_first;

  // Count the evictable entries a cycle late, which only delays a waiting ray by a cycle
  logic [5:0] room;
  logic       room_many_q;

  always_comb begin
    room = '0;
    for (int e = 0; e < DIR_SLOTS; e++) begin
      room = room + 6'(evictable[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_many_q <= 1'b0;
    end else begin
      room_many_q <= room > 6'd8;
    end
  end

  // Keep eight entries for the senior ray
  assign room_any = victim_ok;
  assign room_many = room_many_q;

  logic allowed;

  assign allowed = lookup_senior ? victim_ok : room_many;
  assign alloc_grant = lookup_valid & ~lookup_hit & alloc_req & allowed & (alloc_empty | alloc_miss_ok);
  assign alloc_entry = victim;
  assign alloc_no_room = ~allowed;

  // Gate the directory registers. A grant needs a lookup, so the lookup alone opens the
  // gate and the late grant stays off the enable.
  logic [RAYS-1:0] pinned;
  logic            change;

  always_comb begin
    pinned = '0;
    for (int e = 0; e < DIR_SLOTS; e++) begin
      pinned = pinned | entry_pin[e];
    end
  end

  assign change = inval | lookup_valid | fill_done | (|(unpin_near & pinned)) | ~rst_n;

  rcu_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (change),
    .test_enable (test_mode),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n || inval) begin
      entry_state <= '0;
      entry_pin <= '0;
      fifo_ptr <= '0;
    end else begin
      for (int e = 0; e < DIR_SLOTS; e++) begin
        if (alloc_grant && victim == 5'(e)) begin
          entry_state[e] <= alloc_empty ? DIR_EMPTY : DIR_FILLING;
        end else if (fill_done && fill_entry == 5'(e)) begin
          entry_state[e] <= fill_error ? DIR_FREE : DIR_RESIDENT;
        end
      end
      for (int e = 0; e < DIR_SLOTS; e++) begin
        for (int s = 0; s < RAYS; s++) begin
          if (unpin[s]) begin
            entry_pin[e][s] <= 1'b0;
          end else if (lookup_valid && lookup_slot == SLOT_W'(s)
                       && (key_match[e] || (alloc_grant && victim == 5'(e)))) begin
            entry_pin[e][s] <= 1'b1;
          end
        end
      end
      if (alloc_grant) begin
        fifo_ptr <= victim + 5'd1;
      end
    end
  end

  always_ff @(posedge map_clk) begin
    if (alloc_grant) begin
      entry_key[victim] <= lookup_key;
      entry_tag[victim] <= alloc_miss_tag;
    end
  end

endmodule
