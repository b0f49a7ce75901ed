// Idle state monitor and enable checks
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
    last_kind = IDLE_AFTER_RECORD;
    was_idle = 1'b0;
  end

  // Restart the quiet time at an event. A record does not hide an earlier packet, BIST run or
  // reset from the settling figures, since a packet acts only after the records ahead of it.
  function automatic void restart(int kind);
    quiet_since = cycle;
    if (kind != IDLE_AFTER_RECORD || last_kind == IDLE_AFTER_RECORD)
      last_kind = kind;
  endfunction

  // Clock the checks bound into the cells only in quiet cycles, to keep busy cycles fast
  always @(negedge clk_core)
    idle_core_clock = 1'b0;

  always @(negedge clk_noc)
    idle_noc_clock = 1'b0;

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
    idle_noc_tick++;
    if (idle) begin
      idle_noc_cycles++;
      idle_noc_clock = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    bit active;
    cycle++;
    idle_core_tick = cycle;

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
      restart(IDLE_AFTER_BIST);
    end
    bist_start_q = bist_start;
    bist_done_q = bist_done;

    // Restart the quiet time at every event and in every busy cycle
    active = rst_core_n !== 1'b1 || rst_noc_n !== 1'b1 || s_ray_tvalid !== 1'b0 || m_hit_tvalid !== 1'b0 ||
             test_mode !== 1'b0 || bist_running || refill_busy || bench.outstanding() != 0;
    if (active)
      restart(IDLE_AFTER_RECORD);
    if (rst_core_n !== 1'b1 || rst_noc_n !== 1'b1)
      restart(IDLE_AFTER_RESET);
    if (s_ray_tvalid === 1'b1 && s_ray_tready === 1'b1 && s_ray_tuser === 1'b1)
      case (s_ray_opcode)
        8'h01: restart(IDLE_AFTER_VOLUME);
        8'h02: restart(IDLE_AFTER_BIST);
        8'h03: restart(IDLE_AFTER_REPORT);
        default: ;
      endcase
    if (m_hit_tvalid === 1'b1 && m_hit_tready === 1'b1)
      restart(m_hit_status == 2'd3 ? IDLE_AFTER_REPORT : IDLE_AFTER_RECORD);

    // Idle once the quiet time has passed with nothing active
    idle_quiet = core_reset_seen && noc_reset_seen && !active;
    idle_age = cycle - quiet_since;
    idle_kind = last_kind;
    idle = idle_quiet && idle_age >= IDLE_CYCLES;
    if (idle) begin
      if (!was_idle)
        idle_stretches++;
      idle_core_cycles++;
      last_kind = IDLE_AFTER_RECORD;
    end
    was_idle = idle;
    if (idle_quiet)
      idle_core_clock = 1'b1;
  end

endmodule

// Enables of one SRAM or clock gate, which must be low at every edge of its clock in an idle cycle
module rcu_idle_check #(
  parameter bit    GATE = 1'b0,
  parameter string FIRST = "ce_in",
  parameter string SECOND = ""
) (
  input logic first,
  input logic second
);
  import rcu_tb_pkg::*;

  string  name;
  string  kind;
  string  clock;
  bit     noc;
  longint reported;

  // Name the cell, and take the refill engine's clk_noc gate by its instance name
  initial begin
    string path;
    path = $sformatf("%m");
    name = path;
    for (int i = path.len() - 13; i > 0; i--)
      if (name == path && path.substr(i, i + 12) == ".u_idle_check")
        name = path.substr(0, i - 1);
    kind = "SRAM";
    if (GATE)
      kind = "clock gate";
    noc = GATE && contains(name, "refill_noc");
    clock = "clk_core";
    if (noc)
      clock = "clk_noc";
    reported = -1;
    if (GATE)
      idle_gates++;
    else
      idle_srams++;
  end

  // Report the first edge of each idle stretch with an enable on
  function automatic void sample();
    bit on;
    on = first !== 1'b0 || second !== 1'b0;
    if (!idle) begin
      if (on)
        idle_settled(idle_kind, idle_age);
    end else if (on && reported != idle_stretches) begin
      reported = idle_stretches;
      idle_found_on++;
      bench.fail($sformatf("idle: %s %s is on at %s cycle %0d in idle stretch %0d, %0d cycles after the last activity: %s",
                           kind, name, clock, noc ? idle_noc_tick : idle_core_tick, idle_stretches, idle_age,
                           SECOND == "" ? $sformatf("%s %b", FIRST, first) :
                                          $sformatf("%s %b %s %b", FIRST, first, SECOND, second)));
    end
  endfunction

  always @(posedge idle_core_clock)
    if (!noc)
      sample();

  always @(posedge idle_noc_clock)
    if (noc)
      sample();

endmodule

bind fakeram7_256x32 rcu_idle_check u_idle_check (.first(ce_in), .second(1'b0));
bind fakeram7_256x256 rcu_idle_check u_idle_check (.first(ce_in), .second(1'b0));
bind fakeram7_64x256 rcu_idle_check u_idle_check (.first(ce_in), .second(1'b0));
bind fakeram_256x128 rcu_idle_check u_idle_check (.first(ce_in), .second(1'b0));
bind fakeregfile_64x64 rcu_idle_check #(.FIRST("ren_in"), .SECOND("wen_in")) u_idle_check (
  .first  (ren_in),
  .second (wen_in)
);
bind fakeregfile_128x64 rcu_idle_check #(.FIRST("ren_in"), .SECOND("wen_in")) u_idle_check (
  .first  (ren_in),
  .second (wen_in)
);
bind ICGx1_ASAP7_75t_R rcu_idle_check #(.GATE(1'b1), .FIRST("ENA"), .SECOND("SE")) u_idle_check (
  .first  (ENA),
  .second (SE)
);
bind ICGx4_ASAP7_75t_SL rcu_idle_check #(.GATE(1'b1), .FIRST("ENA"), .SECOND("SE")) u_idle_check (
  .first  (ENA),
  .second (SE)
);
