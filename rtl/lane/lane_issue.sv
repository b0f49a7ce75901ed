// Round-robin issue
module lane_issue
  import rcu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [RAYS-1:0]           pickable,
  input  logic                      hold,
  input  logic [RAYS-1:0][1:0]      slot_mode,
  input  logic [RAYS-1:0][2:0]      slot_level,
  input  logic [RAYS-1:0]           slot_need_stack,
  output logic                      issue_valid,
  output logic [SLOT_W-1:0]         issue_slot,
  output logic [1:0]                issue_kind,
  output logic                      stack_rd_en,
  output logic [STACK_AW-1:0]       stack_rd_addr
);

  logic [SLOT_W-1:0] last_q;
  logic [RAYS-1:0]   after_last;
  logic [RAYS-1:0]   upper;
  logic              upper_any;
  logic [SLOT_W-1:0] upper_slot;
  logic              lower_any;
  logic [SLOT_W-1:0] lower_slot;

  // Pick after the last slot, then wrap
  always_comb begin
    for (int s = 0; s < RAYS; s++) begin
      after_last[s] = SLOT_W'(s) > last_q;
    end
  end

  assign upper = pickable & after_last;

  always_comb begin
    upper_any = 1'b0;
    upper_slot = '0;
    lower_any = 1'b0;
    lower_slot = '0;
    for (int s = RAYS - 1; s >= 0; s--) begin
      if (upper[s]) begin
        upper_any = 1'b1;
        upper_slot = SLOT_W'(s);
      end
      if (pickable[s]) begin
        lower_any = 1'b1;
        lower_slot = SLOT_W'(s);
      end
    end
  end

  assign issue_valid = ~hold & lower_any;
  assign issue_slot = upper_any ? upper_slot : lower_slot;

  // Read the slot through rows padded with zeros to a power of two, so that no slot
  // index passes the end
  logic [SLOT_ROWS-1:0][1:0] mode_padded;
  logic [SLOT_ROWS-1:0]      need_stack_padded;
  logic [SLOT_ROWS-1:0][2:0] level_padded;

  assign mode_padded = $bits(mode_padded)'(slot_mode);
  assign need_stack_padded = $bits(need_stack_padded)'(slot_need_stack);
  assign level_padded = $bits(level_padded)'(slot_level);

  assign issue_kind = mode_padded[issue_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (issue_valid) begin
      last_q <= issue_slot;
    end
  end

  // Read the path node back after a step left a deeper cell
  assign stack_rd_en = issue_valid & (issue_kind == MODE_DESCEND) & need_stack_padded[issue_slot];
  assign stack_rd_addr = STACK_AW'({issue_slot, level_padded[issue_slot]});

endmodule
