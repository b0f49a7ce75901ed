// Trilinear sampler and zero-crossing test
module lane_sampler
  import rcu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  smp_valid,
  input  logic [SLOT_W-1:0]     smp_slot,
  input  logic [T_W-1:0]        smp_t,
  input  logic [23:0]           smp_frac,
  input  logic [2:0]            smp_parity,
  input  logic [7:0][23:0]      smp_voxel,
  input  logic [7:0]            smp_unobserved,
  input  logic                  clear_valid,
  input  logic [SLOT_W-1:0]     clear_slot,
  input  logic [3:0]            cfg_step_shift,
  input  logic [WGT_W-1:0]      cfg_min_weight,
  output logic                  res_valid,
  output logic [SLOT_W-1:0]     res_slot,
  output logic                  res_cross,
  output logic [T_W-1:0]        res_depth,
  output logic [DIST_W-1:0]     res_dist,
  output logic [WGT_W-1:0]      res_weight
);

  // Cycles from smp_valid to res_valid: six lerp stages, the crossing test,
  // four divider stages and the depth.
  localparam int DIVIDE_STAGES = 4;
  localparam int LATENCY = 12;

  // Mask unobserved banks
  logic [7:0][15:0] bank_dist;
  logic [7:0][7:0]  bank_weight;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      bank_dist[c] = smp_unobserved[c] ? 16'd0 : smp_voxel[c][15:0];
      bank_weight[c] = smp_unobserved[c] ? 8'd0 : smp_voxel[c][23:16];
    end
  end

  // Map banks to voxels: voxel e sits in bank e xor parity, one swap per axis
  logic [7:0][15:0] swap_x;
  logic [7:0][15:0] swap_y;
  logic [7:0][15:0] voxel_dist;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      swap_x[e] = smp_parity[0] ? bank_dist[e ^ 1] : bank_dist[e];
    end
    for (int e = 0; e < 8; e++) begin
      swap_y[e] = smp_parity[1] ? swap_x[e ^ 2] : swap_x[e];
    end
    for (int e = 0; e < 8; e++) begin
      voxel_dist[e] = smp_parity[2] ? swap_y[e ^ 4] : swap_y[e];
    end
  end

  // Reduce eight weights to two
  logic [3:0][7:0] weight_min4;
  logic [1:0][7:0] weight_min2;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      weight_min4[k] = (bank_weight[2*k] < bank_weight[2*k+1]) ? bank_weight[2*k] : bank_weight[2*k+1];
    end
    for (int k = 0; k < 2; k++) begin
      weight_min2[k] = (weight_min4[2*k] < weight_min4[2*k+1]) ? weight_min4[2*k] : weight_min4[2*k+1];
    end
  end

  // Carry valid, slot and t through the lerp stages
  logic [6:1]        stage_valid;
  logic [SLOT_W-1:0] stage_slot [1:6];
  logic [T_W-1:0]    stage_t    [1:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], smp_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      stage_slot[1] <= smp_slot;
      stage_t[1] <= smp_t;
    end
    for (int s = 2; s <= 6; s++) begin
      if (stage_valid[s-1]) begin
        stage_slot[s] <= stage_slot[s-1];
        stage_t[s] <= stage_t[s-1];
      end
    end
  end

  // Take the x differences
  logic [3:0][15:0] s1_base;
  logic [3:0][16:0] s1_diff;
  logic [1:0][7:0]  s1_weight;
  logic [7:0]       s1_frac_x;
  logic [7:0]       s1_frac_y;
  logic [7:0]       s1_frac_z;

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      for (int j = 0; j < 4; j++) begin
        s1_base[j] <= voxel_dist[2*j];
        s1_diff[j] <= 17'(signed'(voxel_dist[2*j+1])) - 17'(signed'(voxel_dist[2*j]));
      end
      s1_weight <= weight_min2;
      s1_frac_x <= smp_frac[7:0];
      s1_frac_y <= smp_frac[15:8];
      s1_frac_z <= smp_frac[23:16];
    end
  end

  // Interpolate along x
  logic [3:0][15:0] lerp_x;
  logic [3:0][15:0] s2_lerp;
  logic [7:0]       s2_weight;
  logic [7:0]       s2_frac_y;
  logic [7:0]       s2_frac_z;

  for (genvar j = 0; j < 4; j++) begin : g_lerp_x
    lane_lerp u_lerp (
      .base   (s1_base[j]),
      .diff   (s1_diff[j]),
      .frac   (s1_frac_x),
      .result (lerp_x[j])
    );
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      s2_lerp <= lerp_x;
      s2_weight <= (s1_weight[0] < s1_weight[1]) ? s1_weight[0] : s1_weight[1];
      s2_frac_y <= s1_frac_y;
      s2_frac_z <= s1_frac_z;
    end
  end

  // Take the y differences
  logic [1:0][15:0] s3_base;
  logic [1:0][16:0] s3_diff;
  logic [7:0]       s3_weight;
  logic [7:0]       s3_frac_y;
  logic [7:0]       s3_frac_z;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      for (int z = 0; z < 2; z++) begin
        s3_base[z] <= s2_lerp[2*z];
        s3_diff[z] <= 17'(signed'(s2_lerp[2*z+1])) - 17'(signed'(s2_lerp[2*z]));
      end
      s3_weight <= s2_weight;
      s3_frac_y <= s2_frac_y;
      s3_frac_z <= s2_frac_z;
    end
  end

  // Interpolate along y
  logic [1:0][15:0] lerp_y;
  logic [1:0][15:0] s4_lerp;
  logic [7:0]       s4_weight;
  logic [7:0]       s4_frac_z;

  for (genvar z = 0; z < 2; z++) begin : g_lerp_y
    lane_lerp u_lerp (
      .base   (s3_base[z]),
      .diff   (s3_diff[z]),
      .frac   (s3_frac_y),
      .result (lerp_y[z])
    );
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      s4_lerp <= lerp_y;
      s4_weight <= s3_weight;
      s4_frac_z <= s3_frac_z;
    end
  end

  // Take the z difference
  logic signed [15:0] s5_base;
  logic signed [16:0] s5_diff;
  logic [7:0]         s5_weight;
  logic [7:0]         s5_frac_z;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      s5_base <= s4_lerp[0];
      s5_diff <= 17'(signed'(s4_lerp[1])) - 17'(signed'(s4_lerp[0]));
      s5_weight <= s4_weight;
      s5_frac_z <= s4_frac_z;
    end
  end

  // Interpolate along z and find the time one step back
  logic signed [15:0] lerp_z;
  logic [T_W-1:0]     step;
  logic [T_W-1:0]     t_back;
  logic               t_back_borrow;
  logic signed [15:0] s6_dist;
  logic [7:0]         s6_weight;
  logic [T_W-1:0]     s6_t_back;
  logic               s6_no_back;

  lane_lerp u_lerp_z (
    .base   (s5_base),
    .diff   (s5_diff),
    .frac   (s5_frac_z),
    .result (lerp_z)
  );

  assign step = T_W'(1) << cfg_step_shift;
  assign {t_back_borrow, t_back} = {1'b0, stage_t[5]} - {1'b0, step};

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      s6_dist <= lerp_z;
      s6_weight <= s5_weight;
      s6_t_back <= t_back;
      s6_no_back <= t_back_borrow;
    end
  end

  // Compare with the slot's previous sample. Only a sample with a positive
  // distance and enough weight is kept armed, so its sign bit is not stored.
  logic [RAYS-1:0]   prev_armed;
  logic [T_W-1:0]    prev_t    [RAYS];
  logic [14:0]       prev_dist [RAYS];
  logic [WGT_W-1:0]  min_weight;
  logic              weight_ok;
  logic              arm;
  logic              crossing;
  logic [T_W-1:0]    read_t;
  logic [14:0]       read_dist;
  logic              read_armed;
  logic [15:0]       span;
  logic [SLOT_W-1:0] s6_slot_index;

  assign min_weight = (cfg_min_weight == '0) ? WGT_W'(1) : cfg_min_weight;
  assign weight_ok = s6_weight >= min_weight;
  assign arm = weight_ok & (s6_dist > 0);

  assign s6_slot_index = stage_slot[6];

  // Read the previous sample through rows padded with zeros to a power of two. A slot
  // index spans SLOT_ROWS rows, and a read past the RAYS rows would be undefined.
  logic [SLOT_ROWS-1:0]          armed_padded;
  logic [SLOT_ROWS-1:0][T_W-1:0] t_padded;
  logic [SLOT_ROWS-1:0][14:0]    dist_padded;

  assign armed_padded = $bits(armed_padded)'(prev_armed);

  always_comb begin
    t_padded = '0;
    dist_padded = '0;
    for (int r = 0; r < RAYS; r++) begin
      t_padded[r] = prev_t[r];
      dist_padded[r] = prev_dist[r];
    end
  end

  assign read_armed = armed_padded[s6_slot_index];
  assign read_t = t_padded[s6_slot_index];
  assign read_dist = dist_padded[s6_slot_index];

  assign crossing = stage_valid[6] & read_armed & ~s6_no_back & (read_t == s6_t_back) & weight_ok & (s6_dist <= 0);
  assign span = {1'b0, read_dist} - s6_dist;

  // Replace the previous sample, a clear of the slot wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_armed <= '0;
    end else begin
      for (int r = 0; r < RAYS; r++) begin
        if (clear_valid && clear_slot == SLOT_W'(r)) begin
          prev_armed[r] <= 1'b0;
        end else if (stage_valid[6] && s6_slot_index == SLOT_W'(r)) begin
          prev_armed[r] <= arm;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RAYS; r++) begin
      if (stage_valid[6] && arm && s6_slot_index == SLOT_W'(r)) begin
        prev_t[r] <= stage_t[6];
        prev_dist[r] <= s6_dist[14:0];
      end
    end
  end

  // Register the test, and the divider operands only on a crossing
  logic              s7_valid;
  logic              s7_cross;
  logic [SLOT_W-1:0] s7_slot;
  logic [14:0]       s7_dividend;
  logic [15:0]       s7_divisor;
  logic              s7_full;
  logic [T_W-1:0]    s7_t_prev;
  logic [15:0]       s7_dist;
  logic [7:0]        s7_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_cross <= 1'b0;
    end else begin
      s7_valid <= stage_valid[6];
      s7_cross <= crossing;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      s7_slot <= s6_slot_index;
    end
  end

  // A zero distance gives the full quotient 256 and leaves nothing to divide
  always_ff @(posedge clk) begin
    if (crossing) begin
      s7_full <= (s6_dist == '0);
      s7_dividend <= (s6_dist == '0) ? 15'd0 : read_dist;
      s7_divisor <= span;
      s7_t_prev <= read_t;
      s7_dist <= s6_dist;
      s7_weight <= s6_weight;
    end
  end

  // Divide for quotient bits 7 to 0
  localparam int PAYLOAD_W = 1 + T_W + DIST_W + WGT_W;

  logic                 quotient_valid;
  logic [7:0]           quotient;
  logic [PAYLOAD_W-1:0] quotient_payload;
  logic                 div_full;
  logic [T_W-1:0]       div_t_prev;
  logic [DIST_W-1:0]    div_dist;
  logic [WGT_W-1:0]     div_weight;

  lane_divider #(
    .PAYLOAD_W (PAYLOAD_W)
  ) u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (s7_cross),
    .in_dividend  ({1'b0, s7_dividend}),
    .in_divisor   (s7_divisor),
    .in_payload   ({s7_full, s7_t_prev, s7_dist, s7_weight}),
    .out_valid    (quotient_valid),
    .out_quotient (quotient),
    .out_payload  (quotient_payload)
  );

  assign {div_full, div_t_prev, div_dist, div_weight} = quotient_payload;

  // Carry valid and slot alongside the divider
  logic [DIVIDE_STAGES-1:0] side_valid;
  logic [SLOT_W-1:0]        side_slot [DIVIDE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else begin
      side_valid <= {side_valid[DIVIDE_STAGES-2:0], s7_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (s7_valid) begin
      side_slot[0] <= s7_slot;
    end
    for (int k = 1; k < DIVIDE_STAGES; k++) begin
      if (side_valid[k-1]) begin
        side_slot[k] <= side_slot[k-1];
      end
    end
  end

  // Add q step / 256 to the previous t
  logic [15:0]    increment;
  logic [T_W-1:0] depth;

  assign increment = 16'(({15'd0, div_full, quotient} << cfg_step_shift) >> 8);
  assign depth = div_t_prev + {4'd0, increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_cross <= 1'b0;
    end else begin
      res_valid <= side_valid[DIVIDE_STAGES-1];
      res_cross <= quotient_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (side_valid[DIVIDE_STAGES-1]) begin
      res_slot <= side_slot[DIVIDE_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (quotient_valid) begin
      res_depth <= depth;
      res_dist <= div_dist;
      res_weight <= div_weight;
    end
  end

endmodule
