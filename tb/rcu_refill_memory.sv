// AXI4 read slave holding the scene
module rcu_refill_memory (
  input  logic         clk,
  input  logic         rst_noc_n,
  input  logic         rst_core_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [1:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import rcu_model_pkg::*;
  import rcu_tb_pkg::*;

  // Cycles after rst_core_n falls before the refill side must have seen it
  localparam int CORE_RESET_GRACE = 6;

  logic        reset_seen;
  logic        noc_rst_q;
  logic        noc_falling;
  logic        ar_waiting;
  logic [39:0] ar_address;
  logic [1:0]  ar_id;
  logic [12:0] ar_shape;
  logic        core_low;
  int          core_low_cycles;
  rcu_burst    serving;
  rcu_burst    drain_ar;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    reset_seen = 1'b0;
    noc_rst_q = 1'b1;
    noc_falling = 1'b0;
    ar_waiting = 1'b0;
    ar_address = '0;
    ar_id = '0;
    ar_shape = '0;
    core_low = 1'b0;
    core_low_cycles = 0;
    serving = null;
    drain_ar = null;
  end

  function automatic rcu_burst snapshot(longint address, int id);
    rcu_burst burst;
    burst = new();
    burst.id = id;
    burst.address = address;
    burst.next_beat = 0;
    burst.drain = 1'b0;
    burst.error = bench.memory.block_error(address);
    for (int beat = 0; beat < 16; beat++) begin
      burst.beats[beat] = bench.memory.read_word(address + 16 * beat);
      burst.resp[beat] = 2'b00;
    end
    if (burst.error) begin
      int mode;
      int chosen;
      // Pick one of the allowed error shapes
      do
        mode = bench.random.below(3);
      while (!bench.error_modes[mode]);
      chosen = bench.random.below(16);
      for (int beat = 0; beat < 16; beat++) begin
        burst.beats[beat] = {bench.random.next(), bench.random.next()};
        case (mode)
          0: burst.resp[beat] = 2'b10;
          1: burst.resp[beat] = beat == chosen ? 2'b10 : 2'b00;
          default: burst.resp[beat] = 2'b11;
        endcase
      end
    end
    return burst;
  endfunction

  function automatic bit draining();
    if (drain_ar != null)
      return 1'b1;
    foreach (bench.bursts[i])
      if (bench.bursts[i].drain)
        return 1'b1;
    return 1'b0;
  endfunction

  // Pick the next burst to send: the oldest, or any whose ID has no older burst waiting
  function automatic rcu_burst next_burst();
    int choices[$];
    for (int i = 0; i < bench.bursts.size(); i++) begin
      bit older;
      older = 1'b0;
      for (int j = 0; j < i; j++)
        if (bench.bursts[j].id == bench.bursts[i].id)
          older = 1'b1;
      if (!older && bench.bursts[i].ready_cycle <= bench.noc_cycle
          && !(bench.slow_held && bench.slow_blocks.exists(bench.bursts[i].address >> 8)))
        choices.push_back(i);
      if (!bench.reorder)
        break;
    end
    if (choices.size() == 0)
      return null;
    return bench.bursts[choices[bench.random.below(choices.size())]];
  endfunction

  always @(posedge clk) begin
    bench.noc_cycle++;
    bench.noc_edge_time = $realtime;

    noc_falling = !rst_noc_n && noc_rst_q;
    noc_rst_q = rst_noc_n;
    if (!rst_noc_n) begin
      // Router drops every burst, and the handshakes are low from the first edge after the pin falls
      reset_seen <= 1'b1;
      if (!noc_falling && arvalid !== 1'b0)
        bench.fail($sformatf("m_refill_arvalid is %b while rst_noc_n is low", arvalid));
      if (!noc_falling && rready !== 1'b0)
        bench.fail($sformatf("m_refill_rready is %b while rst_noc_n is low", rready));
      bench.dropped_bursts += bench.bursts.size();
      bench.bursts.delete();
      serving = null;
      drain_ar = null;
      ar_waiting <= 1'b0;
      core_low <= !rst_core_n;
      core_low_cycles = rst_core_n ? 0 : core_low_cycles + 1;
      arready <= !bench.arready_hold && bench.random.chance(bench.arready_pct);
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else if (reset_seen) begin
      bit ar_taken;
      bit r_taken;

      if ($isunknown(arvalid) || $isunknown(rready))
        bench.fail($sformatf("refill handshake unknown after reset: arvalid %b rready %b", arvalid, rready));

      // Core reset seen from this side
      if (!rst_core_n) begin
        if (!core_low) begin
          core_low_cycles = 0;
          foreach (bench.bursts[i])
            bench.bursts[i].drain = 1'b1;
          if (ar_waiting) begin
            drain_ar = snapshot(ar_address, ar_id);
            drain_ar.drain = 1'b1;
          end
        end
        core_low_cycles++;
        if (arvalid === 1'b1 && !ar_waiting && drain_ar == null) begin
          if (core_low_cycles <= CORE_RESET_GRACE) begin
            drain_ar = snapshot(araddr, arid);
            drain_ar.drain = 1'b1;
          end else begin
            bench.fail($sformatf("new AR to 0x%010h while rst_core_n is low", araddr));
          end
        end
        if (core_low_cycles > CORE_RESET_GRACE && rready === 1'b1)
          bench.fail($sformatf("m_refill_rready high %0d clk_noc cycles into rst_core_n, %0d bursts outstanding",
                               core_low_cycles, bench.bursts.size()));
      end
      core_low <= !rst_core_n;

      // An AR presented stays, unchanged, until taken
      if (ar_waiting && (arvalid !== 1'b1 || araddr !== ar_address || arid !== ar_id ||
                         {arlen, arsize, arburst} !== ar_shape))
        bench.fail($sformatf("AR to 0x%010h ID %0d withdrawn or changed before arready (now valid %b 0x%010h ID %0d)",
                             ar_address, ar_id, arvalid, araddr, arid));

      if (arvalid === 1'b1 && $isunknown({araddr, arid, arlen, arsize, arburst}))
        bench.fail($sformatf("AR payload unknown: 0x%010h ID %b", araddr, arid));

      // Take an AR
      ar_taken = arvalid === 1'b1 && arready;
      if (ar_taken) begin
        rcu_burst burst;
        bench.ar_count++;
        if (arlen !== 8'd15 || arsize !== 3'd4 || arburst !== 2'd1)
          bench.fail($sformatf("AR to 0x%010h has arlen %0d arsize %0d arburst %0d", araddr, arlen, arsize, arburst));
        if (araddr[7:0] !== 8'h00)
          bench.fail($sformatf("AR to 0x%010h is not a 256-byte block", araddr));
        if (drain_ar != null && drain_ar.address == longint'(araddr) && drain_ar.id == int'(arid)) begin
          burst = drain_ar;
          drain_ar = null;
        end else begin
          if (draining())
            bench.fail($sformatf("new AR to 0x%010h ID %0d before the bursts outstanding at rst_core_n drained",
                                 araddr, arid));
          burst = snapshot(longint'(araddr), int'(arid));
        end
        if (bench.slow_blocks.exists(burst.address >> 8)) begin
          burst.ready_cycle = bench.noc_cycle + bench.random.range(bench.slow_low, bench.slow_high);
          bench.slow_bursts++;
        end else begin
          burst.ready_cycle = bench.noc_cycle + bench.random.range(bench.latency_low, bench.latency_high);
        end
        if (burst.error)
          bench.error_bursts++;
        bench.bursts.push_back(burst);
        if (bench.bursts.size() > bench.most_outstanding)
          bench.most_outstanding = bench.bursts.size();
      end else if (arvalid === 1'b1) begin
        bench.ar_stall_cycles++;
      end
      ar_waiting <= arvalid === 1'b1 && !arready;
      ar_address <= araddr;
      ar_id <= arid;
      ar_shape <= {arlen, arsize, arburst};

      // Take an R beat
      r_taken = rvalid && rready === 1'b1;
      if (r_taken) begin
        bench.beat_count++;
        serving.next_beat++;
        if (serving.next_beat == 16) begin
          if (serving.drain)
            bench.drained_bursts++;
          foreach (bench.bursts[i])
            if (bench.bursts[i] == serving) begin
              bench.bursts.delete(i);
              break;
            end
          serving = null;
        end
      end

      // Offer the next beat, holding one that is not taken
      if (!(rvalid && !r_taken)) begin
        if (serving == null)
          serving = next_burst();
        if (serving != null && bench.random.chance(bench.rvalid_pct)) begin
          rvalid <= 1'b1;
          rdata <= serving.beats[serving.next_beat];
          rid <= serving.id[1:0];
          rresp <= serving.resp[serving.next_beat];
          rlast <= serving.next_beat == 15;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      arready <= !bench.arready_hold && bench.random.chance(bench.arready_pct);
    end else begin
      arready <= 1'b0;
      rvalid <= 1'b0;
    end
  end

endmodule
