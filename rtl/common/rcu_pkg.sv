// Trombone-RCU common definitions
package rcu_pkg;

  // Lane size
  localparam int RAYS = 7;
  localparam int SLOT_W = (RAYS > 8) ? 4 : 3;
  localparam int SLOT_ROWS = 1 << SLOT_W;
  localparam int STACK_DEPTH = (RAYS > 8) ? 128 : 64;
  localparam int STACK_AW = (RAYS > 8) ? 7 : 6;
  localparam int LANES = 4;

  // Number formats
  localparam int POS_W = 20;
  localparam int POS_FRAC = 10;
  localparam int T_W = 20;
  localparam int T_FRAC = 8;
  localparam int DIR_W = 16;
  localparam int RCP_W = 20;
  localparam int PTR_W = 24;
  localparam int ADDR_W = 40;
  localparam int DIST_W = 16;
  localparam int WGT_W = 8;
  localparam int BRICK_COORD_W = 8;

  // Brick directory and misses
  localparam int DIR_SLOTS = 32;
  localparam int MISS_TAGS = 4;

  // Ray descriptor fields (s_ray_tdata with s_ray_tuser = 0)
  localparam int RAY_ID_LSB = 0;
  localparam int RAY_OX_LSB = 16;
  localparam int RAY_OY_LSB = 36;
  localparam int RAY_OZ_LSB = 56;
  localparam int RAY_DX_LSB = 76;
  localparam int RAY_DY_LSB = 92;
  localparam int RAY_DZ_LSB = 108;
  localparam int RAY_RX_LSB = 124;
  localparam int RAY_RY_LSB = 144;
  localparam int RAY_RZ_LSB = 164;
  localparam int RAY_TSTART_LSB = 184;
  localparam int RAY_TEND_LSB = 204;

  // Configuration packet fields (s_ray_tuser = 1)
  localparam int CFG_OPCODE_LSB = 0;
  localparam logic [7:0] OPCODE_VOLUME = 8'h01;
  localparam logic [7:0] OPCODE_BIST = 8'h02;
  localparam logic [7:0] OPCODE_COUNTERS = 8'h03;
  localparam int CFG_NODE_BASE_LSB = 8;
  localparam int CFG_BRICK_BASE_LSB = 48;
  localparam int CFG_ROOT_LSB = 88;
  localparam int CFG_STEP_SHIFT_LSB = 112;
  localparam int CFG_MIN_WEIGHT_LSB = 116;
  localparam int CFG_CULL_BOUND_LSB = 124;

  // Hit record fields (m_hit_tdata)
  localparam int HIT_ID_LSB = 0;
  localparam int HIT_DEPTH_LSB = 16;
  localparam int HIT_DIST_LSB = 36;
  localparam int HIT_WGT_LSB = 52;
  localparam int HIT_STATUS_LSB = 60;
  localparam int HIT_INFO_LSB = 64;
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_REPORT = 2'd3;

  // Node fields (128 bits)
  localparam int NODE_TAG_LSB = 0;
  localparam int NODE_CHILD_LSB = 16;
  localparam int NODE_VALID_LSB = 40;
  localparam int NODE_LEAF_LSB = 48;
  localparam int NODE_BOUND_LSB = 56;

  // L2 request kinds
  localparam logic L2_NODE = 1'b0;
  localparam logic L2_BRICK = 1'b1;

  // Lane ray modes
  localparam logic [1:0] MODE_INIT = 2'd0;
  localparam logic [1:0] MODE_DESCEND = 2'd1;
  localparam logic [1:0] MODE_SAMPLE = 2'd2;
  localparam logic [1:0] MODE_POINT = 2'd3;

  // Brick directory entry states
  localparam logic [1:0] DIR_FREE = 2'd0;
  localparam logic [1:0] DIR_EMPTY = 2'd1;
  localparam logic [1:0] DIR_FILLING = 2'd2;
  localparam logic [1:0] DIR_RESIDENT = 2'd3;

endpackage
