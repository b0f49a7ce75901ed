// Idle state monitor
module rcu_idle_monitor (
  input logic       clk_core,
  input logic       clk_noc,
  input logic       rst_core_n,
  input logic       rst_noc_n,
  input logic       s_ray_tvalid,
  input logic       s_ray_tready,
  input logic       s_ray_tuser,
  input logic [7:0] s_ray_opcode,
  input logic       m_hit_tvalid,
  input logic       m_hit_tready,
  input logic [1:0] m_hit_status,
  input logic       m_refill_arvalid,
  input logic       m_refill_arready,
  input logic       m_refill_rvalid,
  input logic       m_refill_rready,
  input logic       m_refill_rlast,
  input logic       test_mode,
  input logic       bist_start,
  input logic       bist_done
);
  import rcu_tb_pkg::*;
  import rcu_idle_pkg::*;

  bit     core_reset_seen;
  bit     noc_reset_seen;
  bit     bist_running;
  logic   bist_start_q;
  logic   bist_done_q;
  int     bursts;
  bit     refill_busy;
  longint cycle;
  longint quiet_since;
  int     last_kind;
  bit     was_idle;

  initial begin
    core_reset_seen = 1'b0;
    noc_reset_seen = 1'b0;
    bist_running = 1'b0;
    bist_start_q = 1'b0;
    bist_done_q = 1'b0;
    bursts = 0;
    refill_busy = 1'b0;
    cycle = 0;
    quiet_since = 0;
    last_kind = AFTER_RECORD;
    was_idle = 1'b0;
  end

  // Restart the quiet time at an event. A record does not hide an earlier packet, BIST run or
  // reset from the settling figures, since a packet acts only after the records ahead of it.
  function automatic void restart(int kind);
    quiet_since = cycle;
    if (kind != AFTER_RECORD || last_kind == AFTER_RECORD)
      last_kind = kind;
  endfunction

  // Clock the checks bound into the cells only in quiet cycles, to keep busy cycles fast
  always @(negedge clk_core)
    core_clock = 1'b0;

  always @(negedge clk_noc)
    noc_clock = 1'b0;

  // Refill bursts outstanding, counted at the port
  always @(posedge clk_noc) begin
    if (rst_noc_n !== 1'b1) begin
      bursts = 0;
      noc_reset_seen = 1'b1;
    end else begin
      if (m_refill_arvalid === 1'b1 && m_refill_arready === 1'b1)
        bursts++;
      if (m_refill_rvalid === 1'b1 && m_refill_rready === 1'b1 && m_refill_rlast === 1'b1 && bursts > 0)
        bursts--;
    end
    refill_busy = bursts != 0 || m_refill_arvalid !== 1'b0;
    noc_tick++;
    if (idle) begin
      noc_cycles++;
      noc_clock = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    bit active;
    cycle++;
    core_tick = cycle;

    // Track BIST from its start to bist_done rising
    if (rst_core_n !== 1'b1) begin
      bist_running = 1'b0;
      core_reset_seen = 1'b1;
    end else begin
      if (bist_start === 1'b1 && bist_start_q === 1'b0 && test_mode === 1'b0)
        bist_running = 1'b1;
      if (s_ray_tvalid === 1'b1 && s_ray_tready === 1'b1 && s_ray_tuser === 1'b1 && s_ray_opcode == 8'h02)
        bist_running = 1'b1;
    end
    if (bist_done === 1'b1 && bist_done_q === 1'b0) begin
      bist_running = 1'b0;
      restart(AFTER_BIST);
    end
    bist_start_q = bist_start;
    bist_done_q = bist_done;

    // Restart the quiet time at every event and in every busy cycle
    active = rst_core_n !== 1'b1 || rst_noc_n !== 1'b1 || s_ray_tvalid !== 1'b0 || m_hit_tvalid !== 1'b0 ||
             test_mode !== 1'b0 || bist_running || refill_busy || bench.outstanding() != 0;
    if (active)
      restart(AFTER_RECORD);
    if (rst_core_n !== 1'b1 || rst_noc_n !== 1'b1)
      restart(AFTER_RESET);
    if (s_ray_tvalid === 1'b1 && s_ray_tready === 1'b1 && s_ray_tuser === 1'b1)
      case (s_ray_opcode)
        8'h01: restart(AFTER_VOLUME);
        8'h02: restart(AFTER_BIST);
        8'h03: restart(AFTER_REPORT);
        default: ;
      endcase
    if (m_hit_tvalid === 1'b1 && m_hit_tready === 1'b1)
      restart(m_hit_status == 2'd3 ? AFTER_REPORT : AFTER_RECORD);

    // Idle once the quiet time has passed with nothing active
    quiet = core_reset_seen && noc_reset_seen && !active;
    age = cycle - quiet_since;
    kind = last_kind;
    idle = quiet && age >= BOUND_CYCLES;
    if (idle) begin
      if (!was_idle)
        stretches++;
      core_cycles++;
      last_kind = AFTER_RECORD;
    end
    was_idle = idle;
    if (quiet)
      core_clock = 1'b1;

    // Fail on what the SRAM models and gate checks found
    while (failures.size() > 0)
      bench.fail(failures.pop_front());
  end

endmodule
