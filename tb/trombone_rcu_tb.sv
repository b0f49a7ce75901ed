// Trombone-RCU top-level testbench
module trombone_rcu_tb;
  import rcu_model_pkg::*;
  import rcu_scene_pkg::*;
  import rcu_tb_pkg::*;

  localparam real NOC_PERIOD_NS = 1.0;
  localparam real RESET_NS = 32.0;
  localparam int READY_AFTER_RESET = 64;
  localparam int BIST_CYCLES = 60000;
  localparam int LANE_SLEEP_CYCLES = 100;

  real         period_ns;
  string       test;
  longint      seed;
  int          load;
  longint      counters_cleared_cycle;

  logic         clk_core;
  logic         clk_noc;
  logic         rst_core_n;
  logic         rst_noc_n;
  logic         s_ray_tvalid;
  logic         s_ray_tready;
  logic [255:0] s_ray_tdata;
  logic         s_ray_tuser;
  logic         s_ray_tlast;
  logic         m_hit_tvalid;
  logic         m_hit_tready;
  logic [127:0] m_hit_tdata;
  logic         m_hit_tlast;
  logic         m_refill_arvalid;
  logic         m_refill_arready;
  logic [39:0]  m_refill_araddr;
  logic [1:0]   m_refill_arid;
  logic [7:0]   m_refill_arlen;
  logic [2:0]   m_refill_arsize;
  logic [1:0]   m_refill_arburst;
  logic         m_refill_rvalid;
  logic         m_refill_rready;
  logic [127:0] m_refill_rdata;
  logic [1:0]   m_refill_rid;
  logic [1:0]   m_refill_rresp;
  logic         m_refill_rlast;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;

  trombone_rcu dut (
    .clk_core         (clk_core),
    .clk_noc          (clk_noc),
    .rst_core_n       (rst_core_n),
    .rst_noc_n        (rst_noc_n),
    .s_ray_tvalid     (s_ray_tvalid),
    .s_ray_tready     (s_ray_tready),
    .s_ray_tdata      (s_ray_tdata),
    .s_ray_tuser      (s_ray_tuser),
    .s_ray_tlast      (s_ray_tlast),
    .m_hit_tvalid     (m_hit_tvalid),
    .m_hit_tready     (m_hit_tready),
    .m_hit_tdata      (m_hit_tdata),
    .m_hit_tlast      (m_hit_tlast),
    .m_refill_arvalid (m_refill_arvalid),
    .m_refill_arready (m_refill_arready),
    .m_refill_araddr  (m_refill_araddr),
    .m_refill_arid    (m_refill_arid),
    .m_refill_arlen   (m_refill_arlen),
    .m_refill_arsize  (m_refill_arsize),
    .m_refill_arburst (m_refill_arburst),
    .m_refill_rvalid  (m_refill_rvalid),
    .m_refill_rready  (m_refill_rready),
    .m_refill_rdata   (m_refill_rdata),
    .m_refill_rid     (m_refill_rid),
    .m_refill_rresp   (m_refill_rresp),
    .m_refill_rlast   (m_refill_rlast),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  rcu_ray_source u_source (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .tvalid (s_ray_tvalid),
    .tready (s_ray_tready),
    .tdata  (s_ray_tdata),
    .tuser  (s_ray_tuser),
    .tlast  (s_ray_tlast)
  );

  rcu_hit_sink u_sink (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .tvalid (m_hit_tvalid),
    .tready (m_hit_tready),
    .tdata  (m_hit_tdata),
    .tlast  (m_hit_tlast)
  );

  rcu_refill_memory u_memory (
    .clk        (clk_noc),
    .rst_noc_n  (rst_noc_n),
    .rst_core_n (rst_core_n),
    .arvalid    (m_refill_arvalid),
    .arready    (m_refill_arready),
    .araddr     (m_refill_araddr),
    .arid       (m_refill_arid),
    .arlen      (m_refill_arlen),
    .arsize     (m_refill_arsize),
    .arburst    (m_refill_arburst),
    .rvalid     (m_refill_rvalid),
    .rready     (m_refill_rready),
    .rdata      (m_refill_rdata),
    .rid        (m_refill_rid),
    .rresp      (m_refill_rresp),
    .rlast      (m_refill_rlast)
  );

  rcu_idle_monitor u_idle (
    .clk_core         (clk_core),
    .clk_noc          (clk_noc),
    .rst_core_n       (rst_core_n),
    .rst_noc_n        (rst_noc_n),
    .s_ray_tvalid     (s_ray_tvalid),
    .s_ray_tready     (s_ray_tready),
    .s_ray_tuser      (s_ray_tuser),
    .s_ray_opcode     (s_ray_tdata[7:0]),
    .m_hit_tvalid     (m_hit_tvalid),
    .m_hit_tready     (m_hit_tready),
    .m_hit_status     (m_hit_tdata[61:60]),
    .m_refill_arvalid (m_refill_arvalid),
    .m_refill_arready (m_refill_arready),
    .m_refill_rvalid  (m_refill_rvalid),
    .m_refill_rready  (m_refill_rready),
    .m_refill_rlast   (m_refill_rlast),
    .test_mode        (test_mode),
    .bist_start       (bist_start),
    .bist_done        (bist_done)
  );

  // Settings and the shared state, before the first clock edge
  initial begin
    string text;
    longint unsigned start;
    period_ns = 0.941176;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    load = 100;
    void'($value$plusargs("load=%d", load));
    start = longint'(seed) * 977 + longint'(test.len());
    bench = new(start);
    bench.core_period = period_ns;
    bench.noc_period = NOC_PERIOD_NS;
  end

  // Clocks
  initial begin
    clk_core = 1'b0;
    #0.2;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_noc = 1'b0;
    #0.537;
    forever #(NOC_PERIOD_NS / 2.0) clk_noc = ~clk_noc;
  end

  // Watchdog
  initial begin
    real limit_us;
    string text;
    limit_us = 400.0;
    if ($value$plusargs("watchdog_us=%s", text))
      limit_us = text.atoreal();
    #(limit_us * 1000.0);
    $display("[%0t] ERROR: watchdog: test %s still running after %0.1f us", $realtime, test, limit_us);
    bench.summary("watchdog");
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // Test outputs known once out of reset
  always @(posedge clk_core)
    if (rst_core_n === 1'b1 && bench.core_cycle > 60 && $isunknown({bist_done, bist_fail}))
      bench.fail($sformatf("test outputs unknown: bist_done %b bist_fail %b", bist_done, bist_fail));

  // ARs for one watched block
  longint watch_block = -1;
  int     watch_ars;

  always @(posedge clk_noc)
    if (m_refill_arvalid === 1'b1 && m_refill_arready === 1'b1 && longint'(m_refill_araddr >> 8) == watch_block)
      watch_ars++;

  // Pin edge of the sweep, and what the ports did around it, each by the clk_core edge that
  // made it. The pin is driven and the ports sampled on the falling edge, so that edge numbers
  // count as in the interface's Memory BIST section.
  longint     sweep_edge = -1;
  bit         sweep_logging;
  longint     result_edges[$];
  logic [1:0] result_values[$];
  logic [1:0] result_last;
  longint     accept_edges[$];
  bit         accept_rays[$];
  int         accept_ids[$];
  longint     record_edges[$];
  int         record_ids[$];
  bit         record_reports[$];

  always @(negedge clk_core) begin
    if (sweep_edge >= 0) begin
      if (bench.core_cycle == sweep_edge - 1) begin
        bist_start = 1'b1;
      end else if (bench.core_cycle == sweep_edge + 2) begin
        bist_start = 1'b0;
        sweep_edge = -1;
      end
    end
    if (sweep_logging) begin
      if ({bist_done, bist_fail} !== result_last) begin
        result_edges.push_back(bench.core_cycle);
        result_values.push_back({bist_done, bist_fail});
      end
      if (s_ray_tvalid === 1'b1 && s_ray_tready === 1'b1) begin
        accept_edges.push_back(bench.core_cycle + 1);
        accept_rays.push_back(!s_ray_tuser);
        accept_ids.push_back(s_ray_tuser ? -1 : int'(s_ray_tdata[15:0]));
      end
      if (m_hit_tvalid === 1'b1 && m_hit_tready === 1'b1) begin
        record_edges.push_back(bench.core_cycle + 1);
        record_ids.push_back(int'(m_hit_tdata[15:0]));
        record_reports.push_back(m_hit_tdata[61:60] == STATUS_REPORT);
      end
    end
    result_last = {bist_done, bist_fail};
  end

  // Helpers

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic noc_cycles(int count);
    repeat (count) @(posedge clk_noc);
  endtask

  function automatic void progress(string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // Move off both clocks' rising edges so that a reset never lands on one
  task automatic clear_of_edges();
    for (int guard = 0; guard < 200; guard++) begin
      realtime now;
      realtime since_core;
      realtime since_noc;
      now = $realtime;
      since_core = now - bench.core_edge_time;
      since_noc = now - bench.noc_edge_time;
      if (since_core > 0.02 && since_core < bench.core_period - 0.02 && since_noc > 0.02 &&
          since_noc < bench.noc_period - 0.02)
        return;
      #0.011;
    end
  endtask

  // Apply one or both resets for exactly the minimum length
  task automatic reset_pulse(bit core, bit noc, real length_ns, real noc_offset_ns, rcu_ray offer);
    clear_of_edges();
    if (core) begin
      rst_core_n = 1'b0;
      bench.on_core_reset();
    end

    // Offer a beat from inside the reset, so that it waits at the port when the reset ends
    if (offer != null) begin
      bench.beats.delete();
      bench.queue_ray(offer);
    end
    if (noc) begin
      if (noc_offset_ns > 0.0)
        #(noc_offset_ns);
      rst_noc_n = 1'b0;
    end
    #(length_ns);
    if (core) begin
      rst_core_n = 1'b1;
      bench.core_reset_release_cycle = bench.core_cycle;
      counters_cleared_cycle = bench.core_cycle;
      bench.first_ready_after_reset = -1;
      bench.first_accept_after_reset = -1;
    end
    if (noc) begin
      if (noc_offset_ns > 0.0)
        #(noc_offset_ns);
      rst_noc_n = 1'b1;
    end
  endtask

  // Check that a beat offered across a core reset is taken as soon as ready rises
  task automatic check_first_access(string what);
    longint taken;
    for (int i = 0; i < 4000 && bench.first_accept_after_reset < 0; i++)
      @(posedge clk_core);
    taken = bench.first_accept_after_reset - bench.core_reset_release_cycle;
    if (bench.first_accept_after_reset < 0)
      bench.fail($sformatf("%s: the beat offered across the reset was not taken within 4000 cycles", what));
    else if (bench.first_ready_after_reset != bench.first_accept_after_reset)
      bench.fail($sformatf("%s: s_ray_tready rose in cycle %0d but the offered beat was taken in cycle %0d", what,
                           bench.first_ready_after_reset - bench.core_reset_release_cycle, taken));
    else if (taken < 3)
      bench.fail($sformatf("%s: s_ray_tready rose %0d cycles after the reset ended, before its synchronizer", what,
                           taken));
    else if (taken > READY_AFTER_RESET)
      bench.fail($sformatf("%s: s_ray_tready rose only %0d cycles after the reset ended", what, taken));
    else
      progress($sformatf("%s: first beat taken %0d cycles after the reset ended", what, taken));
    bench.core_reset_release_cycle = -1;
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_noc_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_start = 1'b0;
    #(RESET_NS + 8.0);
    rst_noc_n = 1'b1;
    #3.3;
    rst_core_n = 1'b1;
    counters_cleared_cycle = bench.core_cycle;
    core_cycles(4);
    if ($isunknown({bist_done, bist_fail}))
      bench.fail($sformatf("bist_done %b bist_fail %b unknown after reset", bist_done, bist_fail));
    if (bist_done !== 1'b0)
      bench.fail("bist_done is high after reset");
    progress($sformatf("out of reset, clk_core %0.6f ns, seed %0d", period_ns, seed));
  endtask

  // Wait until every beat is taken and every ray has its record
  task automatic drain(string what, int limit);
    longint start;
    int hits;
    int misses;
    int errors;
    start = bench.core_cycle;
    hits = bench.hits;
    misses = bench.misses;
    errors = bench.error_records;
    while ((bench.beats.size() > 0 || bench.source_offering || bench.outstanding() > 0) &&
           bench.core_cycle - start < limit)
      @(posedge clk_core);
    if (bench.beats.size() > 0 || bench.source_offering || bench.outstanding() > 0) begin
      string ids;
      int shown;
      ids = "";
      shown = 0;
      foreach (bench.expected[id]) begin
        if (shown < 12)
          ids = {ids, $sformatf(" %0d", id)};
        shown++;
      end
      bench.fail($sformatf("%s: not drained after %0d cycles: %0d beats queued, %0d rays without record:%s", what,
                           limit, bench.beats.size() + int'(bench.source_offering), bench.outstanding(), ids));
    end else begin
      progress($sformatf("%s: drained in %0d cycles, %0d hits, %0d misses, %0d faulted", what, bench.core_cycle - start,
                         bench.hits - hits, bench.misses - misses, bench.error_records - errors));
    end
  endtask

  // Wait for the records of the next report or BIST packet
  task automatic take_reports(int count, int limit, output bit [127:0] taken[4]);
    longint start;
    start = bench.core_cycle;
    while (bench.reports.size() < count && bench.core_cycle - start < limit)
      @(posedge clk_core);
    for (int i = 0; i < 4; i++)
      taken[i] = '0;
    if (bench.reports.size() < count) begin
      bench.fail($sformatf("only %0d of %0d report records within %0d cycles", bench.reports.size(), count, limit));
    end
    for (int i = 0; i < count && bench.reports.size() > 0; i++)
      taken[i] = bench.reports.pop_front();
    bench.report_done();
  endtask

  // Counters of one report: every issue cycle, issue cycles with seven ready, cycles with seven ready
  task automatic counter_report(string what, output longint active[4], output longint issue[4],
                                output longint ready[4]);
    bit [127:0] taken[4];
    bit seen[4];
    longint elapsed;
    for (int lane = 0; lane < 4; lane++) begin
      active[lane] = 0;
      issue[lane] = 0;
      ready[lane] = 0;
      seen[lane] = 1'b0;
    end
    bench.queue_config(256'h03);
    take_reports(4, 20000, taken);
    elapsed = bench.core_cycle - counters_cleared_cycle;
    counters_cleared_cycle = bench.core_cycle;
    for (int i = 0; i < 4; i++) begin
      int lane;
      lane = int'(taken[i][69:68]);
      if (taken[i][61:60] != STATUS_REPORT || taken[i][67:64] != 4'd2 || taken[i][71:70] != 2'b00)
        bench.fail($sformatf("%s: record %0d is not a counter report: 0x%032h", what, i, taken[i]));
      if (seen[lane])
        bench.fail($sformatf("%s: two counter records for lane %0d", what, lane));
      seen[lane] = 1'b1;
      active[lane] = longint'(taken[i][47:20]);
      issue[lane] = longint'(taken[i][99:72]);
      ready[lane] = longint'(taken[i][127:100]);
    end

    // Check that each count is a subset of the cycles that contain it
    for (int lane = 0; lane < 4; lane++) begin
      if (issue[lane] > active[lane] || issue[lane] > ready[lane])
        bench.fail($sformatf("%s: lane %0d counts %0d issue cycles with seven ready, above %0d issue or %0d ready",
                             what, lane, issue[lane], active[lane], ready[lane]));
      if (active[lane] > elapsed || ready[lane] > elapsed)
        bench.fail($sformatf("%s: lane %0d counts %0d issue and %0d ready cycles in %0d cycles since they cleared",
                             what, lane, active[lane], ready[lane], elapsed));
    end
    progress($sformatf("%s: issue %0d %0d %0d %0d, with seven ready %0d %0d %0d %0d, seven ready %0d %0d %0d %0d", what,
                       active[0], active[1], active[2], active[3], issue[0], issue[1], issue[2], issue[3], ready[0],
                       ready[1], ready[2], ready[3]));
  endtask

  function automatic longint unsigned scene_seed(int number);
    return longint'(seed) * 7919 + longint'(number) * 104729 + 17;
  endfunction

  // A scene of spheres and a plane, placed at random bases
  function automatic rcu_scene make_scene(int number, int size, int step_shift, int min_weight, int cull_bound,
                                          int bound_noise_pct);
    rcu_scene scene;
    rcu_random placement;
    int low;
    real middle;
    longint node_base;
    longint brick_base;
    longint unsigned start;

    // Pass a variable to new: Verilator 5.046 gives every call result in new's arguments the same value
    start = scene_seed(number);
    scene = new(start);
    start = longint'(seed) * 31 + 5;
    placement = new(start);
    scene.region_size = size;
    low = 256 + 4 * scene.random.below(100);
    for (int a = 0; a < 3; a++)
      scene.region_low[a] = low + 8 * scene.random.below(8);
    middle = real'(size) / 2.0;
    scene.add_sphere(real'(scene.region_low[0]) + middle + scene.random.between(-3.0, 3.0),
                     real'(scene.region_low[1]) + middle + scene.random.between(-3.0, 3.0),
                     real'(scene.region_low[2]) + middle + scene.random.between(-3.0, 3.0),
                     middle * scene.random.between(0.45, 0.6));
    if (scene.random.chance(70))
      scene.add_sphere(real'(scene.region_low[0]) + scene.random.between(0.2, 0.8) * size,
                       real'(scene.region_low[1]) + scene.random.between(0.2, 0.8) * size,
                       real'(scene.region_low[2]) + scene.random.between(0.2, 0.8) * size,
                       middle * scene.random.between(0.2, 0.35));
    if (scene.random.chance(60))
      scene.set_plane(scene.random.between(-0.3, 0.3), scene.random.between(-0.3, 0.3), 1.0,
                      real'(scene.region_low[0]) + middle, real'(scene.region_low[1]) + middle,
                      real'(scene.region_low[2]) + 3.0 + scene.random.between(0.0, 4.0));
    scene.band = scene.random.between(3.0, 5.0);
    scene.bound_noise_pct = bound_noise_pct;
    scene.distance_scale = scene.random.chance(50) ? 256.0 : 1024.0;
    scene.bound_divider = int'(scene.distance_scale) / 4;

    // Bases stay the same for every scene of one run, so that scenes can replace each other
    node_base = longint'(placement.range(1, 16'hFFFF)) << 20;
    brick_base = node_base + (longint'(placement.range(1, 255)) << 24) + (longint'(placement.range(0, 4095)) << 8);
    scene.place(node_base, brick_base, longint'(placement.range(0, 16'hFFFF)), step_shift, min_weight, cull_bound);
    scene.build();
    progress($sformatf("scene %0d: %0d bricks (%0d KB), %0d nodes, region %0d at (%0d %0d %0d), step shift %0d",
                       number, scene.brick_count(), scene.brick_count() / 4, scene.node_count, size,
                       scene.region_low[0], scene.region_low[1], scene.region_low[2], step_shift));
    return scene;
  endfunction

  function automatic rcu_ray mixed_ray(rcu_scene scene, int aimed_pct, int corner_pct);
    int draw;
    int id;
    id = bench.take_id();
    draw = scene.random.below(100);
    if (draw < aimed_pct)
      return scene.aimed_ray(id, 4.0, 30.0, 1.0, 10.0);
    if (draw < aimed_pct + corner_pct)
      return scene.random.chance(50) ? scene.corner_ray(id, scene.random.below(3), scene.random.chance(50))
                                     : scene.diagonal_ray(id);
    return scene.wander_ray(id, 2.0, 40.0);
  endfunction

  task automatic send_volume(rcu_scene scene);
    bench.use_memory(scene.memory);
    bench.queue_config(volume_packet(scene.volume));
  endtask

  task automatic send_rays(rcu_scene scene, int count, int aimed_pct, int corner_pct);
    for (int i = 0; i < count; i++)
      bench.queue_ray(mixed_ray(scene, aimed_pct, corner_pct));
  endtask

  // Wait for traffic on the refill port, then a number of R beats
  task automatic wait_r_beats(int count, int limit);
    int start;
    longint begin_cycle;
    start = bench.beat_count;
    begin_cycle = bench.noc_cycle;
    while (bench.beat_count < start + count && bench.noc_cycle - begin_cycle < limit)
      @(posedge clk_noc);
  endtask

  task automatic sweep_phase(int step);
    int k;
    k = step % 7;
    if (k < 6) begin
      wait_r_beats(1, 4000);
      noc_cycles(k);
    end else begin
      longint count;
      count = bench.ar_count;
      for (int i = 0; i < 4000 && bench.ar_count == count; i++)
        @(posedge clk_noc);
    end
    #(real'((step * 137) % 1000) / 1000.0);
  endtask

  // Tests

  // Point descents a sample and lane cycles waiting for directory room, from the lane monitor
  task automatic directory_figures(longint window, longint samples[4], longint descents[4], longint steps[4],
                                   longint waits[4]);
    longint all_samples;
    longint all_descents;
    longint all_steps;
    longint all_waits;
    if (monitor_lanes != 4) begin
      progress("point descents and room waits not measured: this build has no lane monitor");
      return;
    end
    all_samples = 0;
    all_descents = 0;
    all_steps = 0;
    all_waits = 0;
    for (int lane = 0; lane < 4; lane++) begin
      $display("FIGURE lane%0d_point_descents_per_sample %0.3f", lane,
               samples[lane] > 0 ? real'(descents[lane]) / real'(samples[lane]) : 0.0);
      $display("FIGURE lane%0d_room_wait_pct %0.2f", lane, window > 0 ? 100.0 * real'(waits[lane]) / real'(window) : 0.0);
      progress($sformatf("lane %0d monitor: %0d samples, %0d point descents in %0d steps, %0d cycles waiting for room",
                         lane, samples[lane], descents[lane], steps[lane], waits[lane]));
      all_samples += samples[lane];
      all_descents += descents[lane];
      all_steps += steps[lane];
      all_waits += waits[lane];
    end
    $display("FIGURE point_descents_per_sample %0.3f", all_samples > 0 ? real'(all_descents) / real'(all_samples) : 0.0);
    $display("FIGURE room_wait_pct %0.2f", window > 0 ? 100.0 * real'(all_waits) / real'(4 * window) : 0.0);
    progress($sformatf("monitor: %0d samples, %0d point descents in %0d steps, %0d lane cycles waiting for room in %0d",
                       all_samples, all_descents, all_steps, all_waits, 4 * window));
  endtask

  task automatic run_workload();
    rcu_scene scene;
    longint samples[4];
    longint descents[4];
    longint steps[4];
    longint waits[4];
    longint active[4];
    longint issue[4];
    longint ready[4];
    longint worked;
    longint issued;
    longint readied;
    longint window;
    longint start_cycle;
    realtime start_time;
    int rays;
    real spread;
    int latency;
    string text;
    spread = 0.35;
    if ($value$plusargs("spread=%s", text))
      spread = text.atoreal();
    latency = 12;
    void'($value$plusargs("latency=%d", latency));
    scene = make_scene(1, 64, 6, 0, 12, 0);
    bench.latency_low = latency;
    bench.latency_high = 2 * latency;
    send_volume(scene);
    counter_report("counters before", active, issue, ready);

    // Sustained window: camera frames from two sides, pixels in raster order
    rays = 0;
    start_time = $realtime;
    start_cycle = bench.core_cycle;
    monitor_clear();
    $display("FIGURE window_start_ns %0.1f", start_time);
    for (int frame = 0; frame < 2; frame++) begin
      real eye[3];
      real look[3];
      real heading;
      heading = scene.random.between(0.0, 6.283);
      look[0] = scene.sphere_x[0];
      look[1] = scene.sphere_y[0];
      look[2] = scene.sphere_z[0];
      eye[0] = look[0] + 70.0 * $cos(heading);
      eye[1] = look[1] + 70.0 * $sin(heading);
      eye[2] = look[2] + scene.random.between(-20.0, 20.0);
      for (int row = 0; row < 3 * load / 20; row++)
        for (int column = 0; column < 20; column++) begin
          bench.queue_ray(scene.camera_ray(bench.take_id(), eye, look, column, row, 20, 3 * load / 20, spread));
          rays++;
        end
    end
    drain("workload", 400 * rays + 20000);
    for (int lane = 0; lane < 4; lane++) begin
      samples[lane] = monitor_samples[lane];
      descents[lane] = monitor_point_descents[lane];
      steps[lane] = monitor_point_steps[lane];
      waits[lane] = monitor_room_waits[lane];
    end
    $display("FIGURE window_end_ns %0.1f", $realtime);
    counter_report("counters after", active, issue, ready);
    worked = 0;
    issued = 0;
    readied = 0;
    for (int lane = 0; lane < 4; lane++) begin
      worked += active[lane];
      issued += issue[lane];
      readied += ready[lane];
      if (active[lane] == 0 || ready[lane] == 0)
        bench.fail($sformatf("lane %0d issued %0d cycles and had seven ready rays %0d cycles under full load", lane,
                             active[lane], ready[lane]));
    end
    window = bench.last_record_cycle - start_cycle;
    $display("FIGURE issue_pct %0.2f", readied > 0 ? 100.0 * real'(issued) / real'(readied) : 0.0);
    $display("FIGURE cycles %0d", window);
    $display("FIGURE lane_issue_pct %0.2f", 100.0 * real'(worked) / real'(4 * window));
    $display("FIGURE rays %0d", rays);
    $display("FIGURE refill_bursts %0d", bench.ar_count);
    directory_figures(window, samples, descents, steps, waits);
    progress($sformatf("model: %0d samples, %0d descents, %0d gathers across bricks for %0d rays", bench.model_samples,
                       bench.model_descents, bench.model_across, bench.accepted_rays));
    if (bench.ar_count * 256 <= 16384)
      bench.fail($sformatf("refill traffic %0d bytes does not exceed the 16 KB L2", bench.ar_count * 256));
  endtask

  task automatic run_idle();
    rcu_scene first;
    rcu_scene second;
    int records;
    int bursts;
    first = make_scene(1, 40, 6, 0, 255, 0);
    second = make_scene(2, 40, 7, 30, 10, 8);
    send_volume(first);
    send_rays(first, 12, 80, 0);
    drain("before idle", 40000);

    // Idle window with clocks running
    records = bench.records;
    bursts = bench.ar_count;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    core_cycles(2000 + 20 * load);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (bench.records != records || bench.ar_count != bursts)
      bench.fail("records or refills while idle");
    progress("idle window done");

    // A new volume at the same addresses after idle
    send_volume(second);
    send_rays(second, 16, 80, 0);
    drain("after idle", 40000);
  endtask

  task automatic run_one_lane();
    rcu_scene scene;
    longint active[4];
    longint issue[4];
    longint ready[4];
    scene = make_scene(1, 48, 6, 0, 16, 0);
    send_volume(scene);
    counter_report("counters before", active, issue, ready);

    // A report wakes every lane, so let them fall asleep before the load starts
    core_cycles(200);
    bench.outstanding_limit = rcu_pkg::RAYS - 2;
    $display("FIGURE one_lane_start_ns %0.1f", $realtime);
    send_rays(scene, 2 * load, 80, 5);
    drain("one lane", 100000);
    $display("FIGURE one_lane_end_ns %0.1f", $realtime);
    bench.outstanding_limit = 1 << 30;

    // Check that only lane 0 worked, since rays are packed into the lowest awake lane
    counter_report("counters after", active, issue, ready);
    if (active[0] == 0)
      bench.fail("lane 0 issued nothing");
    for (int lane = 1; lane < 4; lane++)
      if (active[lane] != 0 || issue[lane] != 0 || ready[lane] != 0)
        bench.fail($sformatf("lane %0d counted %0d issue and %0d ready cycles at one lane's load", lane, active[lane],
                             ready[lane]));

    packing_across_lanes();
    issue_turns();
    later_rays_beside_last_slot();
    cull_bound_high();
  endtask

  // A cull bound of 128 or more, with noisy bounds at levels 5 to 7 on both sides of it. Every ray
  // sent gives another record if the bound loses bit 7, and lane 0 takes them all.
  task automatic cull_bound_high();
    localparam int CULL = 8'hC0;
    rcu_scene scene;
    rcu_volume_t saved;
    rcu_volume_t low;
    rcu_ray rays[$];
    longint active[4];
    longint issue[4];
    longint ready[4];
    scene = make_scene(3, 40, 5, 0, CULL, 40);

    // Keep the rays whose record changes with a bound of CULL - 128
    saved = bench.model.volume;
    bench.use_memory(scene.memory);
    low = scene.volume;
    low.cull_bound = CULL - 128;
    for (int i = 0; i < 200 && rays.size() < 24; i++) begin
      rcu_ray ray;
      bit [127:0] record;
      ray = scene.aimed_ray(0, 4.0, 30.0, 1.0, 10.0);
      bench.model.volume = scene.volume;
      record = bench.model.walk(ray.pack());
      bench.model.volume = low;
      if (bench.model.walk(ray.pack()) != record)
        rays.push_back(ray);
    end
    bench.model.volume = saved;
    progress($sformatf("cull bound 0x%02h: %0d rays change their record at 0x%02h", CULL, rays.size(), CULL - 128));
    if (rays.size() < 8) begin
      bench.fail($sformatf("cull bound 0x%02h: only %0d rays that a bound of 0x%02h would change", CULL, rays.size(),
                           CULL - 128));
      return;
    end

    // Let every lane fall asleep, then offer the rays a few at a time, so that lane 0 can take them all
    send_volume(scene);
    counter_report("cull bound, counters before", active, issue, ready);
    core_cycles(LANE_SLEEP_CYCLES);
    offer_few(rays, rcu_pkg::RAYS - 2, 40000, "cull bound");
    drain("cull bound", 40000);
    check_lane0_only("cull bound");
  endtask

  // Samples of a ray's walk in the scene
  function automatic int ray_samples(rcu_scene scene, rcu_ray ray);
    rcu_volume_t saved;
    saved = bench.model.volume;
    bench.model.volume = scene.volume;
    void'(bench.model.walk(ray.pack()));
    bench.model.volume = saved;
    return bench.model.samples;
  endfunction

  // Lanes 0 and 1 full of rays that wait for a slow brick, lane 2 given short rays, lane 3 one slow ray. Once
  // lane 2 has finished and fallen asleep, long rays must all go to lane 3, the lowest awake lane with a free slot.
  task automatic packing_across_lanes();
    rcu_scene scene;
    rcu_ray slow;
    rcu_ray short_ray;
    rcu_ray long_ray;
    longint slow_block;
    bit warm[longint];
    bit warm_sets[int];
    int slow_samples;
    int short_samples;
    int long_samples;
    int short_ids[$];
    int slow_ids[$];
    longint wanted[4];
    longint active[4];
    longint issue[4];
    longint ready[4];
    int open_short;
    scene = make_scene(2, 40, 3, 0, 255, 0);
    bench.use_memory(scene.memory);

    // Pick the shortest and the longest of some rays, and a ray with a block that neither of them reads
    short_ray = null;
    long_ray = null;
    short_samples = 0;
    long_samples = 0;
    for (int i = 0; i < 100; i++) begin
      rcu_ray ray;
      int samples;
      ray = i % 2 == 0 ? scene.aimed_ray(0, 2.0, 30.0, 1.0, 20.0) : scene.wander_ray(0, 10.0, 40.0);
      samples = ray_samples(scene, ray);
      if (samples > 0 && (short_ray == null || samples < short_samples)) begin
        short_ray = ray;
        short_samples = samples;
      end
      if (samples > long_samples) begin
        long_ray = ray;
        long_samples = samples;
      end
    end
    warm.delete();
    void'(ray_samples(scene, short_ray));
    foreach (bench.model.blocks[b])
      warm[bench.model.blocks[b]] = 1'b1;
    void'(ray_samples(scene, long_ray));
    foreach (bench.model.blocks[b])
      warm[bench.model.blocks[b]] = 1'b1;
    // The slow block must also lie in an L2 set of its own, since a miss locks its set against other misses
    foreach (warm[block])
      warm_sets[int'(block % 64)] = 1'b1;
    slow = null;
    for (int i = 0; i < 400 && slow == null && long_samples >= 8 * short_samples; i++) begin
      rcu_ray ray;
      ray = scene.aimed_ray(0, 2.0, 20.0, 1.0, 10.0);
      if (ray_samples(scene, ray) > 0) begin
        foreach (bench.model.blocks[b])
          if (slow == null && !warm.exists(bench.model.blocks[b]) && !warm_sets.exists(int'(bench.model.blocks[b] % 64))) begin
            slow = ray;
            slow_block = bench.model.blocks[b];
          end
      end
    end
    if (slow == null) begin
      bench.fail($sformatf("packing: no slow ray beside a short ray of %0d samples and a long one of %0d",
                           short_samples, long_samples));
      return;
    end
    slow_samples = ray_samples(scene, slow);
    progress($sformatf("packing: slow ray %0d samples on block 0x%08h, short ray %0d, long ray %0d", slow_samples,
                       slow_block, short_samples, long_samples));

    // Warm the L2 with the short and the long ray, clear the counters and let every lane fall asleep
    send_volume(scene);
    short_ray.id = bench.take_id();
    bench.queue_ray(short_ray);
    long_ray.id = bench.take_id();
    bench.queue_ray(long_ray);
    drain("packing warm-up", 40000);
    counter_report("packing counters before", active, issue, ready);
    core_cycles(LANE_SLEEP_CYCLES);

    // Fill lanes 0 and 1 with slow rays, lane 2 with short ones, and wake lane 3 with one more slow ray
    // The slow brick is held until the long rays are in, since how long the short rays take depends on the scene
    // that the seed draws.
    bench.slow_blocks[slow_block] = 1'b1;
    bench.slow_low = 5000;
    bench.slow_high = 5500;
    bench.slow_held = 1'b1;
    bench.reorder = 1'b1;
    for (int lane = 0; lane < 3; lane++)
      for (int i = 0; i < rcu_pkg::RAYS; i++) begin
        rcu_ray ray;
        ray = lane == 2 ? short_ray : slow;
        ray.id = bench.take_id();
        if (lane == 2)
          short_ids.push_back(ray.id);
        else
          slow_ids.push_back(ray.id);
        bench.queue_ray(ray);
      end
    slow.id = bench.take_id();
    slow_ids.push_back(slow.id);
    bench.queue_ray(slow);

    // Wait for the short rays' records, then for lane 2 to fall asleep
    open_short = rcu_pkg::RAYS;
    for (int i = 0; i < 20000 && open_short > 0; i++) begin
      @(posedge clk_core);
      open_short = 0;
      foreach (short_ids[k])
        if (!bench.finished.exists(short_ids[k]))
          open_short++;
    end
    if (open_short > 0)
      bench.fail($sformatf("packing: %0d short rays without record after 20000 cycles", open_short));
    else
      foreach (slow_ids[k])
        if (bench.finished.exists(slow_ids[k]))
          bench.fail($sformatf("packing: slow ray %0d finished before the short rays", slow_ids[k]));
    core_cycles(LANE_SLEEP_CYCLES);

    // Offer the long rays a few cycles apart, while lanes 0 and 1 are still full
    for (int i = 0; i < rcu_pkg::RAYS - 1; i++) begin
      longint accepted;
      accepted = bench.accept_sequence;
      long_ray.id = bench.take_id();
      bench.queue_ray(long_ray);
      while (bench.accept_sequence == accepted)
        @(posedge clk_core);
      core_cycles(3);
    end
    bench.slow_held = 1'b0;
    drain("packing", 40000);
    bench.slow_blocks.delete();
    bench.reorder = 1'b0;

    // Check that each lane issued at least the samples of the rays that the packing gives it
    wanted[0] = rcu_pkg::RAYS * slow_samples;
    wanted[1] = rcu_pkg::RAYS * slow_samples;
    wanted[2] = rcu_pkg::RAYS * short_samples;
    wanted[3] = slow_samples + (rcu_pkg::RAYS - 1) * long_samples;
    counter_report("packing counters after", active, issue, ready);
    for (int lane = 0; lane < 4; lane++)
      if (active[lane] < wanted[lane])
        bench.fail($sformatf("packing: lane %0d issued %0d cycles, fewer than the %0d samples of the rays it should hold",
                             lane, active[lane], wanted[lane]));
  endtask

  // Send a ray before any volume setup, with a counter report and more beats queued behind it. The report
  // waits for the ray's record, and the stream must take nothing behind the report until then.
  task automatic ray_before_volume(rcu_scene scene);
    bit [127:0] taken[4];
    bit [127:0] want;
    rcu_ray first;
    longint start;
    bench.use_memory(scene.memory);
    first = mixed_ray(scene, 80, 0);
    start = bench.accept_sequence;
    bench.queue_ray(first);
    bench.queue_config(256'h03);
    send_volume(scene);
    send_rays(scene, 4, 80, 0);

    // Check that the report was taken behind the ray while the ray was still in flight
    for (int i = 0; i < 2000 && bench.accept_sequence < start + 2; i++)
      @(posedge clk_core);
    want = bench.expected.exists(first.id) ? bench.expected[first.id] : '0;
    if (bench.accept_sequence < start + 2 || bench.packet_wait_ahead != 1)
      bench.fail($sformatf("ray before volume: %0d beats taken, the report with %0d rays ahead of it, expected the first ray",
                           bench.accept_sequence - start, bench.packet_wait_ahead));
    take_reports(4, 20000, taken);
    drain("ray before volume", 40000);
    progress($sformatf("ray before volume: ray %0d gave a %s record under the reset volume registers", first.id,
                       status_name(want[61:60])));
  endtask

  // Lane 0 full of rays, its last slot given a ray that walks far through empty cells in the x-y plane. Once
  // the other six have left, rays along z are sent to the lane while that ray waits on a held node block. Its
  // record must still follow its own reciprocal, which a reciprocal taken from a later descriptor saturates.
  task automatic later_rays_beside_last_slot();
    rcu_scene scene;
    rcu_ray walker;
    rcu_ray blocker;
    rcu_ray along_z;
    bit [127:0] record;
    longint root_block;
    longint held_block;
    int blocker_ids[$];
    int bursts;
    int open;
    longint accepted;
    longint start;
    scene = make_scene(3, 40, 4, 0, 255, 0);
    bench.use_memory(scene.memory);
    root_block = scene.volume.node_base + 16 * scene.volume.root_ptr >> 8;

    // Pick a walker that hits after a long empty stretch, with a node block of its own outside the root's L2 set
    walker = null;
    for (int attempt = 0; attempt < 200 && walker == null; attempt++) begin
      rcu_ray ray;
      real target[3];
      real n[3];
      real d[3];
      real o[3];
      real across;
      real reach;
      scene.surface_point(target);
      scene.normal_at(target[0], target[1], target[2], n);
      across = $sqrt(n[0] * n[0] + n[1] * n[1]);
      if (across < 0.3)
        continue;
      d[0] = -n[0] / across + scene.random.between(-0.2, 0.2);
      d[1] = -n[1] / across + scene.random.between(-0.2, 0.2);
      d[2] = 0.0;
      ray = new();
      scene.set_direction(ray, d);
      if (ray.direction[0] == 0 || ray.direction[1] == 0)
        continue;
      reach = scene.random.between(120.0, 200.0);
      for (int a = 0; a < 3; a++)
        o[a] = target[a] - real'(ray.direction[a]) / 32768.0 * reach;
      scene.set_origin(ray, o);
      ray.t_start = 0;
      ray.t_end = longint'((reach + 8.0) * 256.0);
      scene.clip(ray);
      record = scene_record(scene, ray);
      if (record[61:60] != rcu_model_pkg::STATUS_HIT || bench.model.exits < 6 || bench.model.blocks.size() < 2)
        continue;
      if (bench.model.blocks[0] != root_block || bench.model.blocks[1] % 64 == root_block % 64)
        continue;
      walker = ray;
      held_block = bench.model.blocks[1];
    end
    if (walker == null) begin
      bench.fail("last slot: no ray in the x-y plane that hits after six empty cells");
      return;
    end
    progress($sformatf("last slot: walker with direction (%0d %0d 0) leaves %0d empty cells, node block 0x%08h held",
                       walker.direction[0], walker.direction[1], bench.model.exits, held_block));

    // Blockers start in an empty root octant and miss after the root
    blocker = null;
    for (int corner = 0; corner < 8 && blocker == null; corner++) begin
      rcu_ray ray;
      real o[3];
      real d[3];
      for (int a = 0; a < 3; a++) begin
        o[a] = corner[a] ? 960.0 : 60.0;
        d[a] = a == 2 ? 1.0 : 0.0;
      end
      ray = new();
      scene.set_direction(ray, d);
      scene.set_origin(ray, o);
      ray.t_start = 0;
      ray.t_end = 256;
      record = scene_record(scene, ray);
      if (record[61:60] == rcu_model_pkg::STATUS_MISS && bench.model.blocks.size() == 1)
        blocker = ray;
    end
    if (blocker == null) begin
      bench.fail("last slot: no empty root octant for the blockers");
      return;
    end

    // Hold the root and the walker's node block, with other bursts free to pass
    bench.reorder = 1'b1;
    bench.slow_blocks.delete();
    bench.slow_low = 1;
    bench.slow_high = 4;
    bench.slow_held = 1'b1;
    bench.slow_blocks[root_block] = 1'b1;
    bench.slow_blocks[held_block] = 1'b1;
    send_volume(scene);
    bursts = bench.slow_bursts;
    for (int i = 0; i < rcu_pkg::RAYS - 1; i++) begin
      blocker.id = bench.take_id();
      blocker_ids.push_back(blocker.id);
      bench.queue_ray(blocker);
    end
    walker.id = bench.take_id();
    bench.queue_ray(walker);

    // Free the root once all seven are in, then wait for the six blockers and the walker's held AR
    start = bench.core_cycle;
    while ((bench.beats.size() > 0 || bench.source_offering || bench.slow_bursts == bursts)
           && bench.core_cycle - start < 4000)
      @(posedge clk_core);
    core_cycles(40);
    bench.slow_blocks.delete(root_block);
    open = rcu_pkg::RAYS - 1;
    start = bench.core_cycle;
    while ((open > 0 || bench.slow_bursts < bursts + 2) && bench.core_cycle - start < 8000) begin
      @(posedge clk_core);
      open = 0;
      foreach (blocker_ids[k])
        if (!bench.finished.exists(blocker_ids[k]))
          open++;
    end
    if (open > 0 || bench.slow_bursts < bursts + 2) begin
      bench.fail($sformatf("last slot: %0d blockers open and %0d held ARs after 8000 cycles", open,
                           bench.slow_bursts - bursts));
      bench.slow_held = 1'b0;
      drain("last slot", 40000);
      return;
    end
    progress("last slot: blockers out, walker waits on its node block");

    // Send rays along z to the lane, then release the walker's node
    core_cycles(20);
    for (int i = 0; i < 2; i++) begin
      real d[3];
      along_z = new();
      along_z.id = bench.take_id();
      d[0] = 0.0;
      d[1] = 0.0;
      d[2] = i == 0 ? 1.0 : -1.0;
      scene.set_direction(along_z, d);
      along_z.origin = blocker.origin;
      along_z.t_start = 512;
      along_z.t_end = 256;
      accepted = bench.accept_sequence;
      bench.queue_ray(along_z);
      while (bench.accept_sequence == accepted)
        @(posedge clk_core);
    end
    core_cycles(20);
    bench.slow_held = 1'b0;
    drain("last slot", 40000);
    bench.slow_blocks.delete();
    bench.slow_low = 0;
    bench.slow_high = 0;
    bench.reorder = 1'b0;
    check_lane0_only("last slot");
  endtask

  // Resets in mid-traffic, from idle, and with an AR held
  task automatic run_resets(bit core, bit noc);
    rcu_scene scenes[2];
    int iterations;
    int current;
    string name;
    name = core && noc ? "both resets" : core ? "rst_core_n" : "rst_noc_n";
    scenes[0] = make_scene(1, 40, 6, 0, 14, 8);
    scenes[1] = make_scene(2, 40, 5, 10, 255, 0);
    current = 0;
    bench.latency_low = 30;
    bench.latency_high = 90;
    iterations = 14;
    ray_before_volume(scenes[current]);
    send_volume(scenes[current]);
    send_rays(scenes[current], 8, 80, 0);
    drain("warm up", 40000);

    for (int step = 0; step < iterations; step++) begin
      bit from_idle;
      bit hold_ar;
      from_idle = step % 4 == 3;
      hold_ar = core && step % 6 == 5;
      if (from_idle) begin
        core_cycles(400);
        progress($sformatf("%s %0d from idle", name, step));
        if (!core) begin
          send_volume(scenes[current]);
          send_rays(scenes[current], 16, 70, 10);
          core_cycles(step % 3);
        end
      end else if (hold_ar) begin
        // The first miss after a volume setup is the root block, so a wrong install shows in every ray
        bench.arready_hold = 1'b1;
        send_volume(scenes[current]);
        send_rays(scenes[current], 8, 70, 10);
        for (int i = 0; i < 20000 && !m_refill_arvalid; i++)
          @(posedge clk_noc);
        noc_cycles(3 + step);
        progress($sformatf("%s %0d with an AR held at 0x%010h", name, step, m_refill_araddr));
      end else begin
        send_rays(scenes[current], core ? 40 : 24, 70, 10);
        sweep_phase(step * 5 + 1);
        progress($sformatf("%s %0d in mid-traffic, %0d rays without record", name, step, bench.outstanding()));
      end

      reset_pulse(core, noc, RESET_NS, core && noc && step % 3 == 2 ? 0.3 + 0.2 * step : 0.0,
                  core ? mixed_ray(scenes[current], 80, 0) : null);
      if (core) begin
        current = 1 - current;
        bench.use_memory(scenes[current].memory);
        check_first_access(name);
      end
      if (hold_ar) begin
        noc_cycles(80);
        bench.arready_hold = 1'b0;
      end
      if (core)
        send_volume(scenes[current]);
      send_rays(scenes[current], 16, 70, 10);
      drain($sformatf("after %s %0d", name, step), 60000);
    end
    if (bench.bursts.size() != 0)
      bench.fail($sformatf("%0d refill bursts not taken at the end", bench.bursts.size()));
  endtask

  task automatic run_bist();
    rcu_scene scene;
    longint active[4];
    longint issue[4];
    longint ready[4];
    bit [127:0] taken[4];
    longint done_cycle;
    longint start_cycle;
    scene = make_scene(1, 40, 6, 0, 255, 0);
    send_volume(scene);
    send_rays(scene, 12, 80, 0);
    bist_result_clear("after power-up", 400);

    // BIST by packet, queued behind rays
    bench.queue_config(256'h02);
    progress("BIST packet queued");
    take_reports(1, BIST_CYCLES, taken);
    if (taken[0][61:60] != STATUS_REPORT || taken[0][67:64] != 4'd1 || taken[0][127:69] != 0)
      bench.fail($sformatf("BIST packet: not a BIST report: 0x%032h", taken[0]));
    else if (taken[0][68])
      bench.fail("BIST packet: report says an SRAM failed");
    else
      progress("BIST packet: report passed");
    if (bench.outstanding() != 0)
      bench.fail("BIST report before the rays ahead of it finished");
    core_cycles(4);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      bench.fail($sformatf("after the BIST packet: bist_done %b bist_fail %b", bist_done, bist_fail));
    send_volume(scene);
    send_rays(scene, 16, 80, 0);
    drain("after BIST packet", 40000);
    bist_keeps_volume(scene);

    // BIST by pin, with a volume setup offered while it runs
    @(posedge clk_core);
    bist_start <= 1'b1;
    start_cycle = bench.core_cycle;
    core_cycles(12);
    bist_start <= 1'b0;
    if (bist_done !== 1'b0)
      bench.fail("bist_done still high 12 cycles after bist_start rose");
    bench.first_accept_cycle = -1;
    send_volume(scene);
    done_cycle = -1;
    for (int i = 0; i < BIST_CYCLES && done_cycle < 0; i++) begin
      @(posedge clk_core);
      if (bist_done === 1'b1)
        done_cycle = bench.core_cycle;
    end
    if (done_cycle < 0) begin
      bench.fail($sformatf("bist_done did not rise within %0d cycles of bist_start", BIST_CYCLES));
    end else begin
      progress($sformatf("BIST pin: done after %0d cycles, result %b", done_cycle - start_cycle, bist_fail));
      if (bist_fail !== 1'b0)
        bench.fail("BIST pin: bist_fail is high");
    end
    drain("volume after BIST pin", 2000);
    if (bench.first_accept_cycle >= 0 && done_cycle >= 0 && bench.first_accept_cycle < done_cycle - 1)
      bench.fail($sformatf("a beat was taken %0d cycles before bist_done rose", done_cycle - bench.first_accept_cycle));
    if (bench.reports.size() != 0)
      bench.fail("a report record followed a BIST started by pin");
    send_rays(scene, 16, 80, 0);
    drain("after BIST pin", 40000);

    // A core reset in the middle of a run, then a whole run
    @(posedge clk_core);
    bist_start <= 1'b1;
    core_cycles(4);
    bist_start <= 1'b0;
    core_cycles(300 + 97 * int'(seed % 8));
    reset_pulse(1'b1, 1'b0, RESET_NS, 0.0, null);
    core_cycles(8);
    if (bist_done !== 1'b0)
      bench.fail("bist_done high after a reset in the middle of a BIST run");
    bist_result_clear("reset in the middle of a BIST started by pin", 3000);
    bist_by_pin("BIST pin after a reset in its middle");
    send_volume(scene);
    send_rays(scene, 16, 80, 0);
    drain("after BIST interrupted by reset", 40000);

    // A core reset clears the result and the counters
    reset_pulse(1'b1, 1'b0, RESET_NS, 0.0, null);
    core_cycles(4);
    if (bist_done !== 1'b0)
      bench.fail("bist_done still high after rst_core_n");
    bist_result_clear("reset after a passed BIST", 3000);
    counter_report("counters after reset", active, issue, ready);
    for (int lane = 0; lane < 4; lane++)
      if (active[lane] != 0 || issue[lane] != 0 || ready[lane] != 0)
        bench.fail($sformatf("lane %0d counters not cleared by rst_core_n", lane));
    send_volume(scene);
    send_rays(scene, 8, 80, 0);
    drain("after reset", 40000);
    bist_pin_timed("BIST pin on a quiet cluster");
    bist_edge_sweep(scene);
    bist_edge_ignored(scene);

    // Every SRAM's chip enable is off while test_mode is high, so a March run with test_mode
    // raised after its start reads back a constant word and must fail
    bist_with_dead_srams(scene);
    bist_result_after_resets(scene);

    // Fail each SRAM alone in turn. A compare stuck at pass shows only when its own SRAM fails,
    // because bist_fail and the report give one bit for all 43.
    bist_fault_sweep(scene);
  endtask

  // Counter report and BIST packets with their bits above the opcode filled, then rays on the volume set up
  // before them. The packets' other bits must change nothing, and BIST must leave the volume registers.
  task automatic bist_keeps_volume(rcu_scene scene);
    bit [127:0] taken[4];
    bit [255:0] filler;
    filler = {32{8'hA5}};
    bench.queue_config({filler[255:8], 8'h03});
    take_reports(4, 20000, taken);
    for (int i = 0; i < 4; i++)
      if (taken[i][61:60] != STATUS_REPORT || taken[i][67:64] != 4'd2)
        bench.fail($sformatf("counter report packet with filled fields: record %0d is 0x%032h, expected a counter report",
                             i, taken[i]));
    bench.queue_config({filler[255:8], 8'h02});
    take_reports(1, BIST_CYCLES, taken);
    if (taken[0][61:60] != STATUS_REPORT || taken[0][67:64] != 4'd1 || taken[0][68])
      bench.fail($sformatf("BIST packet with filled fields: report 0x%032h, expected a passed BIST report", taken[0]));
    else
      progress("counter report and BIST packets with filled fields: reports as expected");

    // Walk the old volume with no new setup
    send_rays(scene, 16, 80, 0);
    drain("rays on the volume kept through BIST", 40000);
  endtask

  // BIST by pin on a quiet cluster, whose result must change at the edge given for it
  task automatic bist_pin_timed(string what);
    localparam int DONE_EDGE = 2577;
    int rise;
    core_cycles(100);
    if (bench.beats.size() != 0 || bench.source_offering || bench.outstanding() != 0 || bench.bursts.size() != 0 ||
        bench.core_cycle - bench.last_record_cycle < 100 || bist_done !== 1'b0 || test_mode !== 1'b0) begin
      bench.fail($sformatf("%s: expected a quiet cluster, saw %0d beats, %0d rays, %0d bursts, last record %0d cycles ago, bist_done %b, test_mode %b",
                           what, bench.beats.size() + int'(bench.source_offering), bench.outstanding(), bench.bursts.size(),
                           bench.core_cycle - bench.last_record_cycle, bist_done, test_mode));
      return;
    end

    // Count edges from the first one that samples the pin high. Drive and sample on the falling
    // edge, because a change made at a rising edge is seen at that edge by some simulators.
    @(negedge clk_core);
    bist_start = 1'b1;
    rise = -1;
    for (int edge_number = 0; edge_number < BIST_CYCLES && rise < 0; edge_number++) begin
      @(negedge clk_core);
      if (edge_number == 3)
        bist_start = 1'b0;
      if (bist_done === 1'b1)
        rise = edge_number;
    end
    if (rise < 0)
      bench.fail($sformatf("%s: bist_done did not rise within %0d cycles", what, BIST_CYCLES));
    else if (rise != DONE_EDGE || bist_fail !== 1'b0)
      bench.fail($sformatf("%s: bist_done rose at edge %0d with bist_fail %b, expected edge %0d with bist_fail 0",
                           what, rise, bist_fail, DONE_EDGE));
    else
      progress($sformatf("%s: bist_done at edge %0d, bist_fail 0", what, rise));
  endtask

  // Offset of a pin edge from the rise of bist_done, with its sign
  function automatic string offset_name(int offset);
    return offset < 0 ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  // Changes of bist_done and bist_fail from the log, as edge and value
  function automatic string result_text(int first);
    string text;
    text = "";
    for (int i = first; i < result_edges.size(); i++)
      text = {text, $sformatf(" %0d:%b%b", result_edges[i], result_values[i][1], result_values[i][0])};
    return text == "" ? " none" : text;
  endfunction

  // Check one run in the log: bist_done falls at a given edge, or after every ray taken before
  // it has its record, and rises with bist_fail RUN_EDGES later. Returns the rise, or -1.
  function automatic longint check_run(string what, int index, longint exact_fall, bit fail_value,
                                       ref string problem);
    localparam int RUN_EDGES = 2574;
    longint fall;
    longint rise;
    logic [1:0] fall_value;
    logic [1:0] rise_value;
    if (problem != "")
      return -1;
    if (index + 1 >= result_edges.size()) begin
      problem = $sformatf("%s: expected a run, bist_done falling%s, saw changes%s", what,
                          exact_fall >= 0 ? $sformatf(" at edge %0d", exact_fall) : "", result_text(index));
      return -1;
    end
    fall = result_edges[index];
    fall_value = result_values[index];
    rise = result_edges[index + 1];
    rise_value = result_values[index + 1];
    if (fall_value != 2'b00 || (exact_fall >= 0 && fall != exact_fall)) begin
      problem = $sformatf("%s: expected bist_done to fall%s, saw changes%s", what,
                          exact_fall >= 0 ? $sformatf(" at edge %0d", exact_fall) : "", result_text(index));
      return -1;
    end

    // A run starts only once the rays taken before it have left their records
    foreach (accept_edges[i]) begin
      if (accept_rays[i] && accept_edges[i] < fall) begin
        longint left;
        left = -1;
        foreach (record_edges[j])
          if (!record_reports[j] && record_ids[j] == accept_ids[i] && record_edges[j] > accept_edges[i])
            left = record_edges[j];
        if (left < 0 || left >= fall) begin
          problem = $sformatf("%s: bist_done fell at edge %0d while ray %0d, taken at edge %0d, had no record (record at edge %0d); expected the run to wait for it",
                              what, fall, accept_ids[i], accept_edges[i], left);
          return -1;
        end
      end

      // No beat is taken while the run waits or runs, or in the two edges after it
      if (accept_edges[i] >= fall && accept_edges[i] <= rise + 2) begin
        problem = $sformatf("%s: a beat was taken at edge %0d, inside the run from edge %0d to %0d", what,
                            accept_edges[i], fall, rise);
        return -1;
      end
    end
    if (rise != fall + RUN_EDGES || rise_value != {1'b1, fail_value}) begin
      problem = $sformatf("%s: expected bist_done and bist_fail %b to rise at edge %0d, %0d after the fall, saw changes%s",
                          what, fail_value, fall + RUN_EDGES, RUN_EDGES, result_text(index + 1));
      return -1;
    end
    return rise;
  endfunction

  // First beat taken after an edge, or -1
  function automatic longint first_accept(longint after);
    foreach (accept_edges[i])
      if (accept_edges[i] > after)
        return accept_edges[i];
    return -1;
  endfunction

  // A bist_start edge in every cycle from 4 before to 4 after the edge at which bist_done rises,
  // once after a run started by packet and once after the run by pin that follows it. A ray, a
  // counter report and a ray wait in the stream behind the packet.
  task automatic bist_edge_sweep(rcu_scene scene);
    localparam int RUN_EDGES = 2574;
    for (int offset = -4; offset <= 4; offset++) begin
      bit faulty;
      bit [127:0] taken[4];
      longint packet_fall;
      longint packet_rise;
      longint pin_fall;
      longint pin_rise;
      longint settled;
      string packet_problem;
      string pin_problem;
      int errors;
      int runs;
      errors = bench.errors;
      packet_problem = "";
      pin_problem = "";

      // Fail every other packet run, so that bist_fail changes too
      faulty = offset % 2 != 0;
      if (faulty)
        plant_fault("u_queue*u_macro", scene.random.below(64), scene.random.below(256), scene.random.chance(50));
      bench.queue_config(256'h02);
      bench.queue_ray(mixed_ray(scene, 80, 0));
      bench.queue_config(256'h03);
      bench.queue_ray(mixed_ray(scene, 80, 0));

      // Wait for the packet's run to start, and place the edge from its fall
      result_edges.delete();
      result_values.delete();
      accept_edges.delete();
      accept_rays.delete();
      accept_ids.delete();
      record_edges.delete();
      record_ids.delete();
      record_reports.delete();
      sweep_logging = 1'b1;
      for (int i = 0; i < 40000 && result_edges.size() == 0; i++) begin
        @(negedge clk_core);

        // Drop the end of the last run, if the log caught it
        if (result_edges.size() > 0 && result_values[0][1] !== 1'b0) begin
          void'(result_edges.pop_front());
          void'(result_values.pop_front());
        end
      end
      if (result_edges.size() == 0 || result_values[0] != 2'b00) begin
        bench.fail($sformatf("BIST edge sweep, offset %s: expected the BIST packet to start a run within 40000 cycles, saw changes%s",
                             offset_name(offset), result_text(0)));
        sweep_logging = 1'b0;
        return;
      end
      packet_fall = result_edges[0];
      sweep_edge = packet_fall + RUN_EDGES + offset;

      // Clear the fault once the packet's run has ended, then place the second edge from the
      // fall of the run that follows
      pin_fall = -1;
      settled = -1;
      for (int i = 0; i < 60000 && settled < 0; i++) begin
        @(negedge clk_core);
        if (faulty && bist_done === 1'b1)
          rcu_sram_fault_pkg::clear();
        if (pin_fall < 0 && result_edges.size() >= 3 && result_values[2] == 2'b00) begin
          pin_fall = result_edges[2];
          sweep_edge = pin_fall + RUN_EDGES + offset;
        end

        // Settled once the traffic is through, every report is in, and neither bist_done, the
        // stream nor the records have changed for longer than a run takes to start
        if (bench.beats.size() == 0 && !bench.source_offering && bench.outstanding() == 0 &&
            bench.reports.size() >= 5 && bist_done === 1'b1 && sweep_edge < 0 &&
            result_values[result_values.size() - 1][1] === 1'b1 &&
            bench.core_cycle > result_edges[result_edges.size() - 1] + 30 &&
            bench.core_cycle > accept_edges[accept_edges.size() - 1] + 30 &&
            bench.core_cycle > record_edges[record_edges.size() - 1] + 30)
          settled = bench.core_cycle;
      end
      sweep_logging = 1'b0;
      bist_start = 1'b0;
      sweep_edge = -1;
      if (faulty)
        rcu_sram_fault_pkg::clear();
      if (settled < 0)
        bench.fail($sformatf("BIST edge sweep, offset %s: not settled within 60000 cycles: %0d beats, %0d rays, %0d reports, bist_done %b, changes%s",
                             offset_name(offset), bench.beats.size() + int'(bench.source_offering), bench.outstanding(),
                             bench.reports.size(), bist_done, result_text(0)));

      // Packet's run, its report and the run by pin that always follows
      packet_rise = check_run($sformatf("BIST edge sweep, offset %s after a packet-started run", offset_name(offset)), 0,
                              packet_fall, faulty, packet_problem);
      if (packet_rise >= 0) begin
        bit report_seen;
        report_seen = 1'b0;
        foreach (record_edges[i])
          if (record_reports[i] && !report_seen) begin
            report_seen = 1'b1;
            if (record_edges[i] != packet_rise + 2)
              packet_problem = $sformatf("BIST edge sweep, offset %s after a packet-started run: expected its BIST report taken at edge %0d, 2 after bist_done rose at %0d, saw it at edge %0d",
                                         offset_name(offset), packet_rise + 2, packet_rise, record_edges[i]);
          end
        if (!report_seen)
          packet_problem = $sformatf("BIST edge sweep, offset %s after a packet-started run: no BIST report", offset_name(offset));
        pin_rise = check_run($sformatf("BIST edge sweep, offset %s after a packet-started run, the run by pin that follows",
                                       offset_name(offset)), 2, first_accept(packet_rise) >= 0 && first_accept(packet_rise) < pin_fall ? -1 :
                             packet_rise + (offset <= 1 ? 4 : offset + 3), 1'b0, packet_problem);
      end
      if (packet_problem == "" && offset <= 0 && first_accept(packet_rise) >= 0 && first_accept(packet_rise) < pin_rise + 3)
        packet_problem = $sformatf("BIST edge sweep, offset %s after a packet-started run: a beat was taken at edge %0d, expected the stream held until edge %0d",
                                   offset_name(offset), first_accept(packet_rise), pin_rise + 3);

      // Edge around the end of the run by pin: inside it the edge is part of that run, from the
      // edge at which bist_done rises on it starts a second run
      if (packet_problem != "")
        pin_problem = $sformatf("BIST edge sweep, offset %s after a pin-started run: not checked, because the run by pin before it failed",
                                offset_name(offset));
      else begin
        runs = (result_edges.size() - 4) / 2;
        if (runs != (offset >= 0 ? 1 : 0))
          pin_problem = $sformatf("BIST edge sweep, offset %s after a pin-started run (bist_done rose at edge %0d, edge at %0d): expected %0d run to follow, saw %0d runs, changes%s",
                                  offset_name(offset), pin_rise, pin_rise + offset, offset >= 0 ? 1 : 0, runs, result_text(3));
        else if (runs == 0 && first_accept(pin_rise) >= 0 && first_accept(pin_rise) != pin_rise + 3)
          pin_problem = $sformatf("BIST edge sweep, offset %s after a pin-started run: expected the first beat taken at edge %0d, 3 after bist_done rose, saw edge %0d",
                                  offset_name(offset), pin_rise + 3, first_accept(pin_rise));
        else if (runs == 1) begin
          longint second_rise;
          second_rise = check_run($sformatf("BIST edge sweep, offset %s after a pin-started run, the second run", offset_name(offset)), 4,
                                  first_accept(packet_rise) >= 0 && first_accept(packet_rise) < result_edges[4] ? -1 :
                                  pin_rise + offset + 3,
                                  1'b0, pin_problem);
          if (pin_problem == "" && offset == 0 && first_accept(pin_rise) >= 0 && first_accept(pin_rise) < second_rise + 3)
            pin_problem = $sformatf("BIST edge sweep, offset %s after a pin-started run: a beat was taken at edge %0d, expected the stream held until edge %0d",
                                    offset_name(offset), first_accept(pin_rise), second_rise + 3);
        end
      end

      // Reports of the packets, and the rays' records, which the bench has checked as they left
      take_reports(1, 100, taken);
      if (packet_problem == "" && (taken[0][61:60] != STATUS_REPORT || taken[0][67:64] != 4'd1 || taken[0][68] != faulty))
        packet_problem = $sformatf("BIST edge sweep, offset %s after a packet-started run: expected a BIST report with result %0d, saw 0x%032h",
                                   offset_name(offset), faulty, taken[0]);
      take_reports(4, 100, taken);
      if (bench.errors != errors && packet_problem == "" && pin_problem == "")
        pin_problem = $sformatf("BIST edge sweep, offset %s: records or reports wrong or missing, as above", offset_name(offset));
      if (packet_problem != "")
        bench.fail(packet_problem);
      if (pin_problem != "")
        bench.fail(pin_problem);
      if (packet_problem == "" && pin_problem == "")
        progress($sformatf("BIST edge sweep, offset %s: packet run done at edge %0d with bist_fail %0d, pin run from %0d to %0d, runs after it %0d, traffic through",
                           offset_name(offset), packet_rise, faulty, pin_fall, pin_rise, runs));
    end
  endtask

  // Watch s_ray_tready and bist_done on the falling edges after edges first to last: the stream
  // is held while a pin request waits, so ready high throughout means no run is pending
  task automatic watch_no_run(string what, longint first, longint last, logic done_value);
    while (bench.core_cycle < last) begin
      @(negedge clk_core);
      if (bench.core_cycle >= first && (s_ray_tready !== 1'b1 || bist_done !== done_value)) begin
        bench.fail($sformatf("%s: expected no run, s_ray_tready 1 and bist_done %b to edge %0d, saw s_ray_tready %b bist_done %b at edge %0d",
                             what, done_value, last, s_ray_tready, bist_done, bench.core_cycle));
        return;
      end
    end
    progress($sformatf("%s: no run", what));
  endtask

  // Watch a run started by an edge: the stream held from edge held, bist_done rising at edge rise
  task automatic watch_run(string what, longint held, longint rise);
    while (bench.core_cycle < rise) begin
      @(negedge clk_core);
      if (bench.core_cycle >= held && s_ray_tready !== 1'b0) begin
        bench.fail($sformatf("%s: expected s_ray_tready low from edge %0d to %0d, saw it high at edge %0d", what, held,
                             rise, bench.core_cycle));
        return;
      end
      if (bist_done !== (bench.core_cycle >= rise)) begin
        bench.fail($sformatf("%s: expected bist_done to rise at edge %0d, saw bist_done %b at edge %0d", what, rise,
                             bist_done, bench.core_cycle));
        return;
      end
    end
    progress($sformatf("%s: bist_done rose at edge %0d", what, rise));
  endtask

  // Apply rst_core_n between two rising edges of clk_core, off the edges of clk_noc
  task automatic core_reset_between_edges();
    @(negedge clk_core);
    clear_of_edges();
    rst_core_n = 1'b0;
    bench.on_core_reset();
  endtask

  task automatic core_release_between_edges();
    @(negedge clk_core);
    clear_of_edges();
    rst_core_n = 1'b1;
    counters_cleared_cycle = bench.core_cycle;
  endtask

  // Edges that start no run, each beside the first edge that does: test_mode high at the edge
  // after the edge, and an edge whose next edge falls in the core reset
  task automatic bist_edge_ignored(rcu_scene scene);
    localparam int DONE_EDGE = 2577;
    longint edge_number;
    longint release_edge;

    // Raise test_mode for the edge after the edge only, then for the edge itself only
    @(negedge clk_core);
    bist_start = 1'b1;
    edge_number = bench.core_cycle + 1;
    @(negedge clk_core);
    test_mode = 1'b1;
    @(negedge clk_core);
    test_mode = 1'b0;
    @(negedge clk_core);
    bist_start = 1'b0;
    watch_no_run("BIST pin edge with test_mode 1 at the edge after it", edge_number, edge_number + 30, 1'b1);
    @(negedge clk_core);
    bist_start = 1'b1;
    test_mode = 1'b1;
    edge_number = bench.core_cycle + 1;
    @(negedge clk_core);
    test_mode = 1'b0;
    core_cycles(2);
    @(negedge clk_core);
    bist_start = 1'b0;
    watch_run("BIST pin edge with test_mode 1 at that edge only", edge_number + 2, edge_number + DONE_EDGE);
    core_cycles(100);

    // An edge just before rst_core_n falls, and one at the first edge after it rises
    @(negedge clk_core);
    bist_start = 1'b1;
    core_reset_between_edges();
    core_cycles(2);
    @(negedge clk_core);
    bist_start = 1'b0;
    core_cycles(32);
    core_release_between_edges();
    bist_start = 1'b1;
    release_edge = bench.core_cycle;
    core_cycles(3);
    @(negedge clk_core);
    bist_start = 1'b0;
    watch_no_run("BIST pin edges before rst_core_n falls and at the first edge after it rises", release_edge + 2,
                 release_edge + 40, 1'b0);

    // Check that the second edge after rst_core_n rises starts a run
    core_reset_between_edges();
    core_cycles(34);
    core_release_between_edges();
    release_edge = bench.core_cycle;
    @(negedge clk_core);
    bist_start = 1'b1;
    core_cycles(3);
    @(negedge clk_core);
    bist_start = 1'b0;
    edge_number = release_edge + 2;
    watch_run("BIST pin edge at the second edge after rst_core_n rises", edge_number + 2, edge_number + DONE_EDGE);
    send_volume(scene);
    send_rays(scene, 8, 80, 0);
    drain("after the ignored BIST pin edges", 40000);
  endtask

  // BIST by packet with every SRAM held inert, then a clean run by pin
  task automatic bist_with_dead_srams(rcu_scene scene);
    bit [127:0] taken[4];
    longint accepted;
    longint done_cycle;
    accepted = bench.accept_sequence;
    bench.queue_config(256'h02);
    while (bench.accept_sequence == accepted)
      @(posedge clk_core);
    core_cycles(40);
    if (bist_done !== 1'b0)
      bench.fail("BIST with inert SRAMs: bist_done high 40 cycles after the packet");
    @(negedge clk_core);
    test_mode = 1'b1;
    progress("BIST packet taken, test_mode raised");

    // Watch bist_done and bist_fail rise together
    done_cycle = -1;
    for (int i = 0; i < BIST_CYCLES && done_cycle < 0; i++) begin
      @(posedge clk_core);
      if (bist_done === 1'b1)
        done_cycle = bench.core_cycle;
    end
    if (done_cycle < 0)
      bench.fail($sformatf("BIST with inert SRAMs: bist_done did not rise within %0d cycles", BIST_CYCLES));
    else if (bist_fail !== 1'b1)
      bench.fail($sformatf("BIST with inert SRAMs: bist_fail is %b with bist_done", bist_fail));
    else
      progress("BIST with inert SRAMs: bist_fail is 1");
    @(negedge clk_core);
    test_mode = 1'b0;
    take_reports(1, 4000, taken);
    if (taken[0][61:60] != STATUS_REPORT || taken[0][67:64] != 4'd1)
      bench.fail($sformatf("BIST with inert SRAMs: not a BIST report: 0x%032h", taken[0]));
    else if (!taken[0][68])
      bench.fail("BIST with inert SRAMs: report says every SRAM passed");
    else
      progress("BIST with inert SRAMs: report says an SRAM failed");

    // Check that the result clears with the next run, and that the cluster works again
    bist_by_pin("BIST pin after a failed run");
    send_volume(scene);
    send_rays(scene, 8, 80, 0);
    drain("after the failed BIST", 40000);
  endtask

  // SRAM faults

  // Plant a fault and check that exactly one SRAM took it
  task automatic plant_fault(string place, int unsigned address, int unsigned index, bit value);
    rcu_sram_fault_pkg::plant(place, address, index, value);
    #0.001;
    if (rcu_sram_fault_pkg::taken != 1)
      bench.fail($sformatf("fault %s:%0d:%0d:%0d taken by %0d SRAMs, expected exactly one", place, address, index,
                           value, rcu_sram_fault_pkg::taken));
    else
      progress($sformatf("fault: bit %0d of word %0d stuck at %0d in %s", index, address, value,
                         rcu_sram_fault_pkg::taken_by));
  endtask

  // Plant the fault of +sram_fault=PLACE:ADDRESS:BIT:VALUE
  task automatic plant_fault_plusarg(string text);
    string fields[$];
    string field;
    field = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ":") begin
        fields.push_back(field);
        field = "";
      end else begin
        field = {field, text[i]};
      end
    end
    if (fields.size() != 4) begin
      bench.fail($sformatf("+sram_fault=%s is not PLACE:ADDRESS:BIT:VALUE", text));
      return;
    end
    plant_fault(fields[0], fields[1].substr(0, 1) == "0x" ? fields[1].substr(2, fields[1].len() - 1).atohex()
                                                           : fields[1].atoi(), fields[2].atoi(), fields[3].atoi() != 0);
  endtask

  // One BIST run, by pin or by packet, that must fail exactly when a fault is planted
  task automatic bist_expect(string what, bit by_packet, bit faulty);
    bit [127:0] taken[4];
    longint start_cycle;
    longint done_cycle;
    bit result;
    start_cycle = bench.core_cycle;
    if (by_packet) begin
      bench.queue_config(256'h02);
    end else begin
      @(posedge clk_core);
      bist_start <= 1'b1;
      core_cycles(4);
      bist_start <= 1'b0;
    end

    // Wait for the last result to clear, then for the new one
    for (int i = 0; i < BIST_CYCLES && bist_done !== 1'b0; i++)
      @(posedge clk_core);
    if (bist_done !== 1'b0) begin
      bench.fail($sformatf("%s: bist_done stayed high, so BIST did not start", what));
      return;
    end
    done_cycle = -1;
    for (int i = 0; i < BIST_CYCLES && done_cycle < 0; i++) begin
      @(posedge clk_core);
      if (bist_done === 1'b1)
        done_cycle = bench.core_cycle;
    end
    if (done_cycle < 0) begin
      bench.fail($sformatf("%s: bist_done did not rise within %0d cycles", what, BIST_CYCLES));
      return;
    end
    result = bist_fail;
    if (by_packet) begin
      take_reports(1, 4000, taken);
      if (taken[0][61:60] != STATUS_REPORT || taken[0][67:64] != 4'd1)
        bench.fail($sformatf("%s: not a BIST report: 0x%032h", what, taken[0]));
      else if (taken[0][68] !== result)
        bench.fail($sformatf("%s: the report says %0d and bist_fail is %b", what, taken[0][68], result));
    end
    if (result !== faulty)
      bench.fail($sformatf("%s: bist_fail is %b %s", what, result, faulty ? "with a stuck bit" : "with no fault"));
    else
      progress($sformatf("%s: bist_fail %b after %0d cycles", what, result, done_cycle - start_cycle));
  endtask

  // A stuck bit in every SRAM in turn, each lane's ten and then the top's three, with a clean
  // run before, between the groups and after
  task automatic bist_fault_sweep(rcu_scene scene);
    string places[$];
    int unsigned widths[$];
    int unsigned depths[$];
    int runs;

    // List the SRAMs with their words and bits, ten a lane, then the top's
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 8; c++) begin
        places.push_back($sformatf("u_lane%0d*u_brick_store*g_bank[%0d]*u_macro", lane, c));
        widths.push_back(32);
        depths.push_back(256);
      end
      places.push_back($sformatf("u_lane%0d*u_node_cache*u_macro", lane));
      widths.push_back(128);
      depths.push_back(256);
      places.push_back($sformatf("u_lane%0d*u_stack*u_macro", lane));
      widths.push_back(64);
      depths.push_back(64);
    end
    places.push_back("u_l2*u_bank0*u_macro");
    places.push_back("u_l2*u_bank1*u_macro");
    places.push_back("u_queue*u_macro");
    for (int i = 0; i < 3; i++) begin
      widths.push_back(256);
      depths.push_back(i < 2 ? 256 : 64);
    end

    runs = 0;
    bist_expect("clean BIST", 1'b0, 1'b0);
    for (int i = 0; i < places.size(); i++) begin
      plant_fault(places[i], scene.random.below(depths[i]), scene.random.below(widths[i]), scene.random.chance(50));
      bist_expect($sformatf("BIST with a fault in %s", places[i]), i % 2 == 1, 1'b1);
      rcu_sram_fault_pkg::clear();
      runs++;
      if (i % 10 == 9 || i == places.size() - 1)
        bist_expect($sformatf("clean BIST after %0d faults", runs), 1'b0, 1'b0);
    end
    progress($sformatf("%0d SRAMs with a stuck bit, each run alone", runs));

    // Check that the cluster works again
    send_volume(scene);
    send_rays(scene, 12, 80, 0);
    drain("after BIST", 40000);
  endtask

  task automatic run_bist_faults();
    rcu_scene scene;
    scene = make_scene(1, 40, 6, 0, 255, 0);
    send_volume(scene);
    send_rays(scene, 12, 80, 0);
    drain("before BIST", 40000);
    bist_fault_sweep(scene);
  endtask

  // BIST by pin from idle, to its end
  task automatic bist_by_pin(string what);
    longint start_cycle;
    longint done_cycle;
    @(posedge clk_core);
    bist_start <= 1'b1;
    start_cycle = bench.core_cycle;
    core_cycles(4);
    bist_start <= 1'b0;
    done_cycle = -1;
    for (int i = 0; i < BIST_CYCLES && done_cycle < 0; i++) begin
      @(posedge clk_core);
      if (bist_done === 1'b1)
        done_cycle = bench.core_cycle;
    end
    if (done_cycle < 0)
      bench.fail($sformatf("%s: bist_done did not rise within %0d cycles", what, BIST_CYCLES));
    else if (bist_fail !== 1'b0)
      bench.fail($sformatf("%s: bist_fail is %b", what, bist_fail));
    else
      progress($sformatf("%s: passed in %0d cycles", what, done_cycle - start_cycle));
  endtask

  // BIST result across core resets

  // Watch the result read 0 with no report record, as it must from a core reset until a BIST run ends
  task automatic bist_result_clear(string what, int cycles);
    int reports;
    reports = bench.reports.size();
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_core);
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        bench.fail($sformatf("%s: bist_done %b bist_fail %b in cycle %0d, with no BIST run ended since the reset",
                             what, bist_done, bist_fail, i));
        return;
      end
    end
    if (bench.reports.size() != reports)
      bench.fail($sformatf("%s: a report record with no BIST run ended since the reset", what));
    else
      progress($sformatf("%s: bist_done and bist_fail 0 for %0d cycles, no report", what, cycles));
  endtask

  // Reset after a failed run, and in the middle of a run started by packet
  task automatic bist_result_after_resets(rcu_scene scene);
    longint accepted;

    // Fail a run in a lane's stack, the SRAM of the shorter March engine, then reset
    plant_fault("u_lane1*u_stack*u_macro", scene.random.below(64), scene.random.below(64), scene.random.chance(50));
    bist_expect("BIST packet with a stuck stack bit", 1'b1, 1'b1);
    rcu_sram_fault_pkg::clear();
    reset_pulse(1'b1, 1'b0, RESET_NS, 0.0, null);
    bist_result_clear("reset after a failed BIST", 3000);
    bist_by_pin("BIST pin after a reset that cleared a failed result");

    // Reset a run started by packet, whose report must then never come
    accepted = bench.accept_sequence;
    bench.queue_config(256'h02);
    while (bench.accept_sequence == accepted)
      @(posedge clk_core);
    core_cycles(200 + 211 * int'(seed % 8));
    reset_pulse(1'b1, 1'b0, RESET_NS, 0.0, null);
    bist_result_clear("reset in the middle of a BIST started by packet", 3000);
    bist_by_pin("BIST pin after a reset in the middle of a packet's run");
    send_volume(scene);
    send_rays(scene, 8, 80, 0);
    drain("after the BIST resets", 40000);
  endtask

  // Rays of a scene, and the blocks that each needs
  task automatic plan_errors(rcu_scene scene, rcu_ray rays[$], output longint chosen[$]);
    int users[longint];
    longint root_block;
    rcu_volume_t saved;
    saved = bench.model.volume;
    bench.use_memory(scene.memory);
    bench.model.volume = scene.volume;
    root_block = (scene.volume.node_base + 16 * scene.volume.root_ptr) >> 8;
    foreach (rays[i]) begin
      void'(bench.model.walk(rays[i].pack()));
      foreach (bench.model.blocks[b])
        users[bench.model.blocks[b]] = users.exists(bench.model.blocks[b]) ? users[bench.model.blocks[b]] + 1 : 1;
    end
    bench.model.volume = saved;
    chosen.delete();
    foreach (users[block])
      if (block != root_block && users[block] >= 1 && users[block] <= rays.size() / 8 && scene.random.chance(4))
        chosen.push_back(block);
  endtask

  // Node of one level on the path to the point where a ray crosses the surface
  function automatic int node_at_hit(rcu_scene scene, rcu_ray ray, int level);
    bit [127:0] record;
    rcu_volume_t saved;
    saved = bench.model.volume;
    bench.model.volume = scene.volume;
    record = bench.model.walk(ray.pack());
    bench.model.volume = saved;
    if (record[61:60] != STATUS_HIT)
      return -1;
    begin
      longint v[3];
      int key;
      for (int a = 0; a < 3; a++)
        v[a] = position(ray.origin[a], ray.direction[a], longint'(record[35:16])) >>> 10;
      key = rcu_scene::node_key(level, v[0] >> (10 - level), v[1] >> (10 - level), v[2] >> (10 - level));
      return scene.node_pointer.exists(key) ? key : -1;
    end
  endfunction

  task automatic run_errors();
    rcu_scene scene;
    rcu_ray rays[$];
    longint chosen[$];
    longint malformed_address[2];
    bit [127:0] malformed_word[2];
    int picked;
    scene = make_scene(1, 40, 6, 0, 255, 0);
    bench.error_modes = 7;
    for (int i = 0; i < 48; i++)
      rays.push_back(scene.aimed_ray(bench.take_id(), 4.0, 20.0, 1.0, 10.0));

    // Error bursts on some blocks that some rays need
    plan_errors(scene, rays, chosen);
    foreach (chosen[i])
      scene.memory.set_error(chosen[i] << 8, 1'b1);
    progress($sformatf("SLVERR on %0d blocks", chosen.size()));

    // A level-7 node with leaf and valid masks apart, and a leaf bit set at level 6
    picked = 0;
    for (int i = 0; i < rays.size() && picked < 2; i++) begin
      int key;
      key = node_at_hit(scene, rays[rays.size() - 1 - i], picked == 0 ? 7 : 6);
      if (key >= 0) begin
        bit [127:0] node;
        malformed_address[picked] = scene.node_address(key);
        node = scene.memory.read_word(malformed_address[picked]);
        malformed_word[picked] = node;
        if (picked == 0)
          node[55:48] = node[47:40] & (node[47:40] - 8'd1);
        else
          node[48 + scene.random.below(8)] = 1'b1;
        scene.memory.write_word(malformed_address[picked], node);
        progress($sformatf("malformed level-%0d node at 0x%010h", 7 - picked, malformed_address[picked]));
        picked++;
      end
    end

    // Frame with errors
    send_volume(scene);
    foreach (rays[i])
      bench.queue_ray(rays[i]);
    drain("errors", 60000);
    progress($sformatf("%0d rays faulted so far", bench.error_records));
    if (bench.error_records == 0)
      bench.fail("no ray met an error");

    // Same rays again, with nothing changed
    foreach (rays[i]) begin
      rays[i].id = bench.take_id();
      bench.queue_ray(rays[i]);
    end
    drain("errors again", 60000);

    // Error bursts stop without a volume setup: the next read that succeeds ends the error
    scene.memory.clear_errors();
    foreach (rays[i]) begin
      rays[i].id = bench.take_id();
      bench.queue_ray(rays[i]);
    end
    drain("error bursts stopped", 60000);

    // Root block in error, then cleared
    scene.memory.set_error(scene.volume.node_base + 16 * scene.volume.root_ptr, 1'b1);
    send_volume(scene);
    for (int i = 0; i < 8; i++) begin
      rays[i].id = bench.take_id();
      bench.queue_ray(rays[i]);
    end
    drain("root in error", 40000);
    scene.memory.clear_errors();
    for (int i = 0; i < 8; i++) begin
      rays[i].id = bench.take_id();
      bench.queue_ray(rays[i]);
    end
    drain("root cleared", 40000);

    // Well-formed nodes again, behind a volume setup
    for (int i = 0; i < picked; i++)
      scene.memory.write_word(malformed_address[i], malformed_word[i]);

    // Errors just behind crossings, which a hit must not see
    errors_behind_hits(scene, rays);

    // Malformed node seen only by a point descent, and requests at the end of an error burst
    malformed_beside_path(scene);
    error_burst_race(scene);
  endtask

  task automatic errors_behind_hits(rcu_scene scene, rcu_ray rays[$]);
    int marked;
    marked = 0;
    send_volume(scene);
    bench.model.volume = scene.volume;
    foreach (rays[i]) begin
      bit [127:0] record;
      record = bench.model.walk(rays[i].pack());
      if (record[61:60] == STATUS_HIT) begin
        longint t;
        longint v[3];
        int key;
        t = bench.model.last_sample_t + (64'sd2 << scene.volume.step_shift) + 512;
        for (int a = 0; a < 3; a++)
          v[a] = position(rays[i].origin[a], rays[i].direction[a], t) >>> 12;
        key = rcu_scene::pack_key(v[0], v[1], v[2]);
        if (scene.brick_pointer.exists(key)) begin
          bit used;
          used = 1'b0;
          foreach (bench.model.blocks[b])
            if (bench.model.blocks[b] == scene.brick_address(key) >> 8)
              used = 1'b1;
          if (!used) begin
            scene.memory.set_error(scene.brick_address(key), 1'b1);
            marked++;
          end
        end
      end
    end
    bench.model.volume = bench.volume;
    progress($sformatf("SLVERR on %0d bricks just behind crossings", marked));
    foreach (rays[i]) begin
      rays[i].id = bench.take_id();
      bench.queue_ray(rays[i]);
    end
    drain("errors behind crossings", 60000);
    scene.memory.clear_errors();
  endtask

  // Offer a ray as it is, also one outside the descriptor rule on t_end
  task automatic offer_raw_ray(rcu_ray ray);
    rcu_beat beat;
    bit [255:0] data;
    data = ray.pack();
    beat = new(data, 1'b0, 1'b1);
    bench.beats.push_back(beat);
  endtask

  // Model record of a ray in a scene
  function automatic bit [127:0] scene_record(rcu_scene scene, rcu_ray ray);
    bit [127:0] record;
    rcu_volume_t saved;
    saved = bench.model.volume;
    bench.model.volume = scene.volume;
    record = bench.model.walk(ray.pack());
    bench.model.volume = saved;
    return record;
  endfunction

  // A malformed level-7 node beside a ray's own path, which only the gather's point descent reads
  task automatic malformed_beside_path(rcu_scene scene);
    rcu_ray ray;
    longint address;
    bit [127:0] saved_node;
    bit [127:0] node;
    bit found;
    found = 1'b0;

    // Find a brick with odd x whose neighbour in x lies in the next level-7 cell
    foreach (scene.brick_keys[i]) begin
      int key;
      int neighbour;
      int neighbour_node;
      longint b[3];
      key = scene.brick_keys[i];
      b[0] = (key >> 16) & 255;
      b[1] = (key >> 8) & 255;
      b[2] = key & 255;
      neighbour = rcu_scene::pack_key(b[0] + 1, b[1], b[2]);
      neighbour_node = rcu_scene::node_key(7, (b[0] + 1) >> 1, b[1] >> 1, b[2] >> 1);
      if (b[0] % 2 == 1 && scene.brick_set.exists(neighbour) && scene.node_pointer.exists(neighbour_node)) begin
        real o[3];
        real d[3];
        bit [127:0] record;
        ray = new();
        ray.id = bench.take_id();
        o[0] = 4.0 * real'(b[0]) + 3.5;
        o[1] = 4.0 * real'(b[1]) + 1.5;
        o[2] = 4.0 * real'(b[2]) + 0.5;
        d[0] = 0.0;
        d[1] = 0.0;
        d[2] = 1.0;
        scene.set_direction(ray, d);
        scene.set_origin(ray, o);
        ray.t_start = 0;
        ray.t_end = 2 * 256;

        // Break the neighbour's level-7 node and expect the error from the first gather
        address = scene.node_address(neighbour_node);
        saved_node = scene.memory.read_word(address);
        node = saved_node;
        node[55:48] = node[47:40] & (node[47:40] - 8'd1);
        scene.memory.write_word(address, node);
        record = scene_record(scene, ray);
        if (record[61:60] != STATUS_ERROR)
          bench.fail($sformatf("malformed node beside the path: model gives %s", record_text(record)));
        progress($sformatf("malformed level-7 node at 0x%010h beside ray %0d in brick (%0d %0d %0d)", address, ray.id,
                           b[0], b[1], b[2]));
        send_volume(scene);
        bench.queue_ray(ray);
        drain("malformed node beside the path", 20000);
        scene.memory.write_word(address, saved_node);
        found = 1'b1;
        break;
      end
    end
    if (!found)
      bench.fail("no brick with a neighbour in the next level-7 cell");
  endtask

  // Root block in error, and a second lane's request for it swept across the end of the burst. A
  // request that comes too late makes a second AR, so the sweep must pass from one AR to two. The
  // requests of the last three offsets before that meet the burst as it ends.
  task automatic error_burst_race(rcu_scene scene);
    rcu_ray rays[$];
    int ar_counts[$];
    int first_two;
    for (int i = 0; i < 8; i++)
      rays.push_back(scene.aimed_ray(0, 4.0, 20.0, 1.0, 10.0));
    scene.memory.set_error(scene.volume.node_base + 16 * scene.volume.root_ptr, 1'b1);
    bench.latency_low = 30;
    bench.latency_high = 30;
    send_volume(scene);
    drain("race setup", 20000);
    first_two = -1;
    for (int offset = 24; offset < 44; offset++) begin
      longint ar_start;
      int ars;
      core_cycles(150);

      // Fill lane 0, wait for its AR, then send one ray to lane 1
      ar_start = bench.ar_count;
      for (int i = 0; i < 7; i++) begin
        rays[i].id = bench.take_id();
        bench.queue_ray(rays[i]);
      end
      for (int i = 0; i < 4000 && bench.ar_count == ar_start; i++)
        @(posedge clk_core);
      core_cycles(offset);
      rays[7].id = bench.take_id();
      bench.queue_ray(rays[7]);
      drain($sformatf("root burst race at %0d", offset), 20000);
      ars = bench.ar_count - int'(ar_start);
      ar_counts.push_back(ars);
      if (ars > 1 && first_two < 0)
        first_two = offset;
    end
    begin
      string text;
      text = "";
      foreach (ar_counts[i])
        text = {text, $sformatf("%0d", ar_counts[i])};
      progress($sformatf("ARs a trial from offset 24: %s", text));
    end
    // Keep the three offsets before the change inside the sweep
    if (first_two < 27)
      bench.fail("the late request did not sweep across the end of the error burst");
    scene.memory.clear_errors();
    bench.latency_low = 8;
    bench.latency_high = 24;
  endtask

  // Rays whose t runs past the field: a stepped sample at the top of t, and exits beyond it
  task automatic rays_past_range(rcu_scene scene);
    rcu_ray rays[$];
    longint step;
    int key;
    step = 64'sd1 << scene.volume.step_shift;
    send_volume(scene);

    // Samples in one brick until t + step passes 2^20, with t_end above the descriptor rule
    key = scene.brick_keys[scene.random.below(scene.brick_keys.size())];
    begin
      rcu_ray ray;
      ray = new();
      ray.id = bench.take_id();
      ray.origin[0] = (4 * ((key >> 16) & 255) + 1) * 1024 + 512;
      ray.origin[1] = (4 * ((key >> 8) & 255) + 1) * 1024 + 512;
      ray.origin[2] = (4 * (key & 255) + 1) * 1024 + 512;
      for (int a = 0; a < 3; a++)
        ray.direction[a] = 1;
      ray.set_reciprocals();
      ray.t_start = T_LIMIT - 3 * step - 5;
      ray.t_end = T_LIMIT;
      rays.push_back(ray);
    end

    // Short directions through an empty cell: an exit time past 2^21, and one that only the sum takes past 2^20
    begin
      rcu_ray ray;
      ray = new();
      ray.id = bench.take_id();
      ray.origin[0] = 100 * 1024 + 512;
      ray.origin[1] = 100 * 1024;
      ray.origin[2] = 100 * 1024;
      ray.direction[0] = 1;
      ray.set_reciprocals();
      ray.t_start = 0;
      ray.t_end = 2000 * 256;
      rays.push_back(ray);
    end
    begin
      rcu_ray ray;
      ray = new();
      ray.id = bench.take_id();
      ray.origin[0] = 100 * 1024 + 512;
      ray.origin[1] = 100 * 1024;
      ray.origin[2] = 100 * 1024;
      ray.direction[0] = 16'h0AAA;
      ray.set_reciprocals();
      ray.t_start = 20'h90000;
      ray.t_end = 20'hF0000;
      rays.push_back(ray);
    end

    // Each ends as a miss where t saturates
    foreach (rays[i]) begin
      bit [127:0] record;
      record = scene_record(scene, rays[i]);
      if (record[61:60] != STATUS_MISS)
        bench.fail($sformatf("ray %0d past the range of t: model gives %s", rays[i].id, record_text(record)));
      if (i == 0 && bench.model.last_sample_t + step <= T_LIMIT)
        bench.fail($sformatf("ray %0d: last sample at t 0x%05h, not in the last step", rays[i].id,
                             bench.model.last_sample_t));
      offer_raw_ray(rays[i]);
    end
    drain("rays past the range of t", 20000);
  endtask

  // A scene of one brick at (bx, by, bz) with the surface beyond its +x face, so that every
  // sample near its -x face reads a positive distance
  function automatic rcu_scene lone_brick_scene(rcu_scene scene, int bx, int by, int bz);
    rcu_scene lone;
    longint unsigned start;
    start = scene_seed(11);
    lone = new(start);
    lone.region_size = 4;
    lone.region_low[0] = 4 * bx;
    lone.region_low[1] = 4 * by;
    lone.region_low[2] = 4 * bz;
    lone.add_sphere(real'(4 * bx) + 4.5, real'(4 * by) + 2.0, real'(4 * bz) + 2.0, 1.8);
    lone.zero_weight_per_mille = 0;
    lone.low_weight_per_mille = 0;
    lone.place(scene.volume.node_base, scene.volume.brick_base, scene.volume.root_ptr, 0, 1, 255);
    lone.build();
    return lone;
  endfunction

  // A ray along +x at 1/512 of a unit vector that enters brick (bx, by, bz) at t_enter, after
  // leaving the empty cell of brick bx - 1 from a distance below the brick's -x face. A
  // distance of 0 starts the ray in the brick at t_enter.
  function automatic rcu_ray round_up_ray(int bx, int by, int bz, longint t_enter, longint distance);
    rcu_ray ray;
    longint face;
    ray = new();
    ray.id = bench.take_id();
    ray.direction[0] = 64;
    ray.set_reciprocals();
    ray.t_start = distance > 0 ? t_enter - ((distance * ray.reciprocal[0]) >> 10) - 1 : t_enter;
    ray.t_end = T_LIMIT;
    face = longint'(4 * bx) << 10;
    ray.origin[0] = face - distance - position(0, ray.direction[0], ray.t_start);
    ray.origin[1] = (longint'(4 * by) + 2) << 10;
    ray.origin[2] = (longint'(4 * bz) + 2) << 10;
    return ray;
  endfunction

  // Rays that reach a brick near the end of t, so that the round-up to the step lands on, past
  // or below 2^20, checked against the walk of the Ray walk section and then the record
  task automatic round_up_near_limit(rcu_scene scene);
    localparam int RECORD_CYCLES = 2000;
    int shifts[5] = '{2, 6, 10, 14, 15};
    longint distances[7] = '{0, 1, 5, 64, 1000, 2048, 4095};
    rcu_scene lone;
    int bx;
    int by;
    int bz;
    longint first_cycle;
    longint longest;
    int cases;
    int held;

    // Place the brick at odd x, so that brick bx - 1 is the empty child of the same level-7 node
    bx = 2 * scene.random.range(8, 120) + 1;
    by = scene.random.range(8, 240);
    bz = scene.random.range(8, 240);
    lone = lone_brick_scene(scene, bx, by, bz);
    bench.use_memory(lone.memory);
    if (lone.brick_count() != 1)
      bench.fail($sformatf("round-up: the scene holds %0d bricks, not one", lone.brick_count()));
    progress($sformatf("round-up: one brick at (%0d %0d %0d), node base 0x%010h", bx, by, bz, lone.volume.node_base));
    first_cycle = bench.core_cycle;
    longest = 0;
    cases = 0;
    held = 0;

    foreach (shifts[s]) begin
      longint step;
      longint t_enter[$];
      rcu_ray rays[$];
      string names[$];
      bit done[$];
      longint group_cycle;
      int left;
      int group_held;
      step = 64'sd1 << shifts[s];
      lone.volume.step_shift = shifts[s];

      // Entry times: the sum landing exactly on 2^20, past it from the middle of the last step
      // and from the last t below the limit, exactly 2^20 - 1, the last step below the limit
      // from one unit below it, three steps below, and the limit itself
      t_enter = '{T_LIMIT - step + 2, T_LIMIT + 1 - step / 2, T_LIMIT - 1, T_LIMIT - step + 1, T_LIMIT - step,
                  T_LIMIT - 4 * step + 4, T_LIMIT};
      foreach (t_enter[i])
        rays.push_back(round_up_ray(bx, by, bz, t_enter[i], distances[(i + s) % 7]));
      if (shifts[s] == 14)
        rays.push_back(round_up_ray(bx, by, bz, 20'hFC281, 5));

      // Expect the walk of the Ray walk section from the model, a miss at every entry
      foreach (rays[i]) begin
        bit [127:0] record;
        longint distance;
        longint entry;
        longint rounded;
        int samples;
        string noun;
        entry = i < t_enter.size() ? t_enter[i] : 20'hFC281;
        distance = i < t_enter.size() ? distances[(i + s) % 7] : 5;
        rounded = (entry + step - 1) & ~(step - 1);
        samples = entry >= T_LIMIT || rounded > T_LIMIT ? 0 : int'((T_LIMIT - 1 - rounded) / step) + 1;
        names.push_back($sformatf("round-up shift %0d, %0d below the brick, entry t 0x%05h (t_start 0x%05h)",
                                  shifts[s], distance, entry, rays[i].t_start));
        record = scene_record(lone, rays[i]);
        if (record[61:60] != STATUS_MISS || bench.model.samples != samples || bench.model.exits != (distance > 0) ||
            (samples > 0 && bench.model.last_sample_t != rounded + longint'(samples - 1) * step))
          bench.fail($sformatf("%s: the model gives %s after %0d exits and %0d samples, the last at t 0x%05h; expected a miss after %0d exits and %0d samples from t 0x%05h",
                               names[i], record_text(record), bench.model.exits, bench.model.samples,
                               bench.model.last_sample_t, distance > 0, samples, rounded));
        // Choose the word outside a ternary, which pads the shorter literal with a NUL in Verilator
        if (samples == 1)
          noun = "sample";
        else
          noun = "samples";
        progress($sformatf("%s: rounds up to 0x%05h, expect a miss after %0d %s", names[i], rounded, samples, noun));
        done.push_back(1'b0);
      end

      // Send the group behind its volume setup, and bound each record from its acceptance
      group_cycle = bench.core_cycle;
      send_volume(lone);
      foreach (rays[i])
        offer_raw_ray(rays[i]);
      left = rays.size();
      group_held = 0;
      while (left > 0) begin
        @(posedge clk_core);
        foreach (rays[i]) begin
          int id;
          id = int'(rays[i].id);
          if (done[i])
            continue;
          if (bench.finished.exists(id)) begin
            if (bench.core_cycle - bench.ray_accept_cycle[id] > longest)
              longest = bench.core_cycle - bench.ray_accept_cycle[id];
            done[i] = 1'b1;
            left--;
          end else if (bench.ray_accept_cycle.exists(id) &&
                       bench.core_cycle - bench.ray_accept_cycle[id] >= RECORD_CYCLES) begin
            bench.fail($sformatf("%s: no record for ray %0d within %0d cycles of its acceptance", names[i], id,
                                 RECORD_CYCLES));
            group_held++;
            done[i] = 1'b1;
            left--;
          end else if (!bench.ray_accept_cycle.exists(id) && bench.core_cycle - group_cycle >= RECORD_CYCLES) begin
            bench.fail($sformatf("%s: ray %0d not accepted within %0d cycles of its volume setup", names[i], id,
                                 RECORD_CYCLES));
            group_held++;
            done[i] = 1'b1;
            left--;
          end
        end
      end
      cases += rays.size();
      held += group_held;

      // Drop the rays left without a record by a core reset, since they would hold every later
      // volume setup
      if (group_held > 0) begin
        progress($sformatf("round-up: core reset to drop %0d rays of step shift %0d", bench.outstanding(), shifts[s]));
        reset_pulse(1'b1, 1'b0, RESET_NS, 0.0, null);
      end
    end
    progress($sformatf("round-up: %0d rays in %0d cycles, %0d without a record, the longest %0d cycles from acceptance to record",
                       cases, bench.core_cycle - first_cycle, held, longest));
  endtask

  task automatic run_backpressure();
    rcu_scene scene;
    scene = make_scene(1, 48, 6, 20, 9, 8);
    bench.source_gap_pct = 40;
    bench.sink_ready_pct = 30;
    bench.arready_pct = 40;
    bench.rvalid_pct = 50;
    bench.reorder = 1'b1;
    bench.latency_low = 4;
    bench.latency_high = 120;
    send_volume(scene);
    send_rays(scene, 2 * load, 70, 10);
    drain("random back-pressure", 200000);

    // Hold the hit stream while the lanes finish, then let it go
    bench.sink_stall = 1'b1;
    bench.source_gap_pct = 0;
    send_rays(scene, 24, 80, 0);
    core_cycles(3000);
    progress($sformatf("hit stream held, %0d rays without record", bench.outstanding()));
    bench.sink_stall = 1'b0;
    drain("after a long stall", 40000);

    // Ready in long on and off runs
    bench.sink_ready_pct = 100;
    send_rays(scene, load, 70, 10);
    for (int i = 0; i < 40 && (bench.outstanding() > 0 || bench.beats.size() > 0); i++) begin
      bench.sink_stall = i % 2 == 1;
      core_cycles(60 + 40 * (i % 3));
    end
    bench.sink_stall = 1'b0;
    drain("on and off", 60000);

    // Fill every lane and the queue's output buffer, then offer one more ray while nothing leaves
    bench.latency_low = 400;
    bench.latency_high = 500;
    bench.source_gap_pct = 0;
    send_volume(scene);
    send_rays(scene, 4 * rcu_pkg::RAYS + 2, 80, 0);
    core_cycles(80);
    progress($sformatf("lanes and queue buffer full, %0d rays without record", bench.outstanding()));
    send_rays(scene, 1, 80, 0);
    core_cycles(40);
    send_rays(scene, 2, 80, 0);
    drain("one more ray behind full lanes", 60000);
    bench.latency_low = 8;
    bench.latency_high = 24;
  endtask

  // A ray sent as a lane finishes its last one
  task automatic run_review_a();
    rcu_scene first;
    rcu_scene second;
    rcu_ray ray;
    longint latency;
    longint sent;
    first = make_scene(1, 40, 6, 0, 18, 8);
    second = make_scene(2, 40, 6, 0, 255, 0);
    send_volume(first);
    ray = first.aimed_ray(bench.take_id(), 4.0, 12.0, 1.0, 4.0);
    bench.queue_ray(ray);
    drain("warm", 20000);

    // Latency of the ray with warm caches
    core_cycles(100);
    ray.id = bench.take_id();
    sent = bench.core_cycle;
    bench.queue_ray(ray);
    drain("measure", 20000);
    latency = bench.last_record_cycle - sent;
    progress($sformatf("ray latency %0d cycles", latency));

    // Send a second ray around the cycle the first one ends
    for (int offset = -10; offset <= 10; offset++) begin
      core_cycles(150);
      ray.id = bench.take_id();
      bench.queue_ray(ray);
      sent = bench.core_cycle;
      while (bench.core_cycle < sent + latency + offset)
        @(posedge clk_core);
      bench.queue_ray(first.aimed_ray(bench.take_id(), 4.0, 12.0, 1.0, 4.0));
      drain($sformatf("second ray at %0d", offset), 20000);
    end

    // Unknown opcodes are dropped
    bench.queue_config(256'h00);
    send_rays(first, 4, 80, 0);
    bench.queue_config({128'h5A5A, 120'h0, 8'h07});
    bench.queue_config({248'h1234, 8'hFF});
    send_rays(first, 4, 80, 0);
    drain("unknown opcodes", 20000);

    // Volume registers change between rays in the stream, without waiting
    begin
      rcu_volume_t other;
      other = first.volume;
      other.step_shift = 5;
      other.min_weight = 60;
      other.cull_bound = 6;
      send_rays(first, 12, 80, 0);
      bench.queue_config(volume_packet(other));
      send_rays(first, 12, 80, 0);
      bench.queue_config(volume_packet(first.volume));
      send_rays(first, 12, 80, 0);
      drain("volume changes in the stream", 40000);
    end

    // Steps of one and two units of t, where every exit lands on its own sample
    begin
      rcu_volume_t fine;
      fine = first.volume;
      for (int shift = 0; shift < 2; shift++) begin
        fine.step_shift = shift;
        fine.cull_bound = shift == 0 ? 255 : 20;
        bench.queue_config(volume_packet(fine));
        for (int i = 0; i < 8; i++)
          bench.queue_ray(first.aimed_ray(bench.take_id(), 3.0, 9.0, 0.5, 2.0));
      end
      bench.queue_config(volume_packet(first.volume));
      drain("steps of one and two", 80000);
    end

    // Volume setup after idle, on a scene at the same addresses
    core_cycles(400);
    send_volume(second);
    send_rays(second, 16, 80, 0);
    drain("new volume after idle", 40000);

    // Records held back while the lane drains
    core_cycles(200);
    bench.sink_stall = 1'b1;
    send_rays(second, 3, 80, 0);
    core_cycles(4000);
    bench.sink_stall = 1'b0;
    drain("held records", 20000);

    // Rays whose t saturates
    rays_past_range(second);

    // Entries to SAMPLE mode whose round-up to the step passes t's limit
    round_up_near_limit(second);
  endtask

  // Crossings in the last sample, corner gathers, cold misses and L2 set conflicts
  task automatic run_review_b();
    longint unsigned start;
    rcu_scene scene;
    rcu_scene dense;
    rcu_scene corner;
    int hits;
    scene = make_scene(1, 56, 6, 0, 11, 8);
    send_volume(scene);

    // Cold start: every lane misses nodes and bricks in both banks
    send_rays(scene, 64, 70, 30);
    drain("cold burst", 60000);

    // The crossing is the last sample before t_end
    bench.model.volume = scene.volume;
    hits = 0;
    for (int i = 0; i < 40 && hits < 24; i++) begin
      rcu_ray ray;
      bit [127:0] record;
      ray = scene.aimed_ray(bench.take_id(), 4.0, 20.0, 6.0, 12.0);
      record = bench.model.walk(ray.pack());
      // End exactly at the crossing sample, anywhere before the next one, or just before it (a miss)
      if (record[61:60] == STATUS_HIT) begin
        case (hits % 3)
          0: ray.t_end = bench.model.last_sample_t;
          1: ray.t_end = bench.model.last_sample_t + scene.random.below(1 << scene.volume.step_shift);
          default: ray.t_end = bench.model.last_sample_t - 1;
        endcase
        bench.queue_ray(ray);
        hits++;
      end
    end
    bench.model.volume = bench.volume;
    drain("crossing in the last sample", 40000);

    // Samples at brick corners with every lane full
    for (int i = 0; i < 40; i++)
      bench.queue_ray(scene.random.chance(70) ? scene.corner_ray(bench.take_id(), i % 3, i % 2)
                                              : scene.diagonal_ray(bench.take_id()));
    drain("corner gathers", 150000);

    // Dense bricks and every gather across four or eight of them, far more than the directory holds
    dense = make_scene(3, 32, 5, 0, 255, 0);
    dense.band = 10.0;
    dense.build();
    send_volume(dense);
    for (int i = 0; i < 32; i++)
      bench.queue_ray(dense.corner_ray(bench.take_id(), i % 3, i % 2));
    drain("directory pressure", 150000);
    progress($sformatf("%0d of %0d samples so far gather across bricks", bench.model_across, bench.model_samples));

    // Bricks 64 blocks apart, which share an L2 set
    send_volume(scene);
    set_conflicts(scene);
    drain("set conflicts", 60000);
    set_conflict_wait(scene);

    // Surface at the far edge of the volume, rays that leave it right after the crossing
    start = scene_seed(9);
    corner = new(start);
    corner.region_size = 32;
    for (int a = 0; a < 3; a++)
      corner.region_low[a] = 1024 - 32;
    corner.set_plane(-1.0, corner.random.between(-0.1, 0.1), corner.random.between(-0.1, 0.1), 1022.4, 1008.0, 1008.0);
    corner.band = 4.0;
    corner.zero_weight_per_mille = 0;
    corner.low_weight_per_mille = 0;
    corner.place(scene.volume.node_base, scene.volume.brick_base, scene.volume.root_ptr, 9, 0, 255);
    corner.build();
    send_volume(corner);
    for (int i = 0; i < 16; i++) begin
      rcu_ray ray;
      real o[3];
      real d[3];
      ray = new();
      ray.id = bench.take_id();
      // Samples fall every two voxels, the last inside the volume just past the plane
      o[0] = 1002.55 + corner.random.between(0.0, 0.3);
      o[1] = 1000.0 + corner.random.between(0.0, 20.0);
      o[2] = 1000.0 + corner.random.between(0.0, 20.0);
      d[0] = 1.0;
      d[1] = corner.random.between(-0.05, 0.05);
      d[2] = corner.random.between(-0.05, 0.05);
      corner.set_direction(ray, d);
      corner.set_origin(ray, o);
      ray.t_start = 0;
      ray.t_end = 60 * 256;
      bench.queue_ray(ray);
    end
    drain("crossing at the edge of the volume", 40000);
  endtask

  // Pairs of rays aimed at bricks whose blocks are 64 apart
  task automatic set_conflicts(rcu_scene scene);
    int by_pointer[longint];
    int pairs;
    foreach (scene.brick_pointer[key])
      by_pointer[scene.brick_pointer[key]] = key;
    pairs = 0;
    foreach (by_pointer[pointer]) begin
      if (pairs < 16 && by_pointer.exists(pointer + 64) && scene.random.chance(30)) begin
        aim_at_brick(scene, by_pointer[pointer]);
        aim_at_brick(scene, by_pointer[pointer + 64]);
        pairs++;
      end
    end
    progress($sformatf("%0d ray pairs on bricks 64 blocks apart", pairs));
  endtask

  // A ray of lane 1 waits on a held brick while rays of lanes 1 and 2 miss on other bricks of its L2
  // set. Once the held brick lands, the waiting ray must read it before another miss replaces it, so
  // that memory is read once for it. Lane 0 is kept full by rays on another held brick.
  task automatic set_conflict_wait(rcu_scene scene);
    rcu_volume_t saved;
    bit brick_block[longint];
    bit [63:0] node_sets;
    rcu_ray by_set[64][$];
    int key_of[64][$];
    bit [63:0] sets_of[64][$];
    int keys[$];
    int set;
    int other;
    bit [63:0] used;
    longint filler_block;
    longint start;

    // Find one-brick rays and group them by the L2 set of their brick
    saved = bench.model.volume;
    bench.use_memory(scene.memory);
    bench.model.volume = scene.volume;
    foreach (scene.brick_pointer[key])
      brick_block[scene.brick_address(key) >> 8] = 1'b1;
    node_sets = '0;
    foreach (scene.node_keys[i])
      node_sets[(scene.node_address(scene.node_keys[i]) >> 8) & 63] = 1'b1;
    foreach (scene.brick_pointer[key])
      keys.push_back(key);
    keys.shuffle();
    foreach (keys[i]) begin
      rcu_ray ray;
      bit [63:0] sets;
      int brick_set;
      brick_set = int'((scene.brick_address(keys[i]) >> 8) & 63);
      ray = brick_ray(scene, keys[i]);
      if (!node_sets[brick_set] && samples_in_brick(scene, ray, keys[i], brick_block, sets)) begin
        by_set[brick_set].push_back(ray);
        key_of[brick_set].push_back(keys[i]);
        sets_of[brick_set].push_back(sets);
      end
    end
    bench.model.volume = saved;

    // Take the set with the most such bricks, and a filler brick in a set that no ray of it reads
    set = 0;
    for (int s = 1; s < 64; s++)
      if (by_set[s].size() > by_set[set].size())
        set = s;
    used = '0;
    for (int i = 0; i < by_set[set].size() && i < 5; i++)
      used |= sets_of[set][i];
    other = -1;
    for (int s = 0; s < 64 && other < 0; s++)
      if (s != set && by_set[s].size() > 0 && !used[s] && !sets_of[s][0][set])
        other = s;
    if (by_set[set].size() < 4 || other < 0) begin
      bench.fail($sformatf("set conflict wait: %0d one-brick rays in the fullest L2 set, filler set %0d",
                           by_set[set].size(), other));
      return;
    end
    watch_block = scene.brick_address(key_of[set][0]) >> 8;
    filler_block = scene.brick_address(key_of[other][0]) >> 8;
    progress($sformatf("set conflict wait: block 0x%08h in L2 set %0d, %0d rival bricks, filler block 0x%08h",
                       watch_block, set, by_set[set].size() < 5 ? by_set[set].size() - 1 : 4, filler_block));

    // Hold both bricks. Lane 0 takes seven filler rays and lane 1 the waiting ray, whose brick miss is
    // then the lane's only one and goes out on its first miss tag.
    bench.reorder = 1'b1;
    bench.slow_blocks.delete();
    bench.slow_blocks[watch_block] = 1'b1;
    bench.slow_blocks[filler_block] = 1'b1;
    bench.slow_low = 1;
    bench.slow_high = 4;
    bench.slow_held = 1'b1;
    send_volume(scene);
    watch_ars = 0;
    for (int i = 0; i < rcu_pkg::RAYS; i++) begin
      by_set[other][0].id = bench.take_id();
      bench.queue_ray(by_set[other][0]);
    end
    by_set[set][0].id = bench.take_id();
    bench.queue_ray(by_set[set][0]);
    start = bench.core_cycle;
    while (watch_ars == 0 && bench.core_cycle - start < 20000)
      @(posedge clk_core);
    if (watch_ars == 0) begin
      bench.fail("set conflict wait: no AR for the held brick after 20000 cycles");
      return;
    end

    // Fill lanes 1 and 2 with rays on the rival bricks, which retry while the held brick's miss locks the set
    for (int i = 0; i < 2 * rcu_pkg::RAYS - 1; i++) begin
      int rival;
      rival = 1 + i % (by_set[set].size() < 5 ? by_set[set].size() - 1 : 4);
      by_set[set][rival].id = bench.take_id();
      bench.queue_ray(by_set[set][rival]);
    end
    core_cycles(400);

    // Let the held brick land, then the rivals finish
    bench.slow_blocks.delete(watch_block);
    wait_outstanding(rcu_pkg::RAYS, 20000, "set conflict wait, rivals and the waiting ray");
    bench.slow_held = 1'b0;
    drain("set conflict wait, filler brick lands", 20000);
    bench.slow_blocks.delete();
    bench.slow_low = 0;
    bench.slow_high = 0;
    bench.reorder = 1'b0;
    if (watch_ars != 1)
      bench.fail($sformatf("set conflict wait: block 0x%08h read %0d times from memory, expected once, %s",
                           watch_block, watch_ars, "since its one ray waited on its burst"));
    else
      progress("set conflict wait: the waiting ray read its brick from the one burst");
    watch_block = -1;
  endtask

  task automatic aim_at_brick(rcu_scene scene, int key);
    rcu_ray ray;
    real target[3];
    real o[3];
    real d[3];
    ray = new();
    ray.id = bench.take_id();
    target[0] = 4.0 * real'((key >> 16) & 255) + 2.0;
    target[1] = 4.0 * real'((key >> 8) & 255) + 2.0;
    target[2] = 4.0 * real'(key & 255) + 2.0;
    for (int a = 0; a < 3; a++)
      d[a] = scene.random.between(-1.0, 1.0);
    scene.set_direction(ray, d);
    for (int a = 0; a < 3; a++)
      o[a] = target[a] - real'(ray.direction[a]) / 32768.0 * 6.0;
    scene.set_origin(ray, o);
    ray.t_start = 0;
    ray.t_end = 12 * 256;
    scene.clip(ray);
    bench.queue_ray(ray);
  endtask

  // A ray inside the voxel below a brick corner, along one axis, so that every sample
  // gathers all eight bricks around that corner
  function automatic rcu_ray corner_voxel_ray(rcu_scene scene);
    rcu_ray ray;
    real target[3];
    real o[3];
    real d[3];
    int axis;
    bit negative;
    ray = new();
    ray.id = bench.take_id();
    scene.surface_point(target);
    axis = scene.random.below(3);
    negative = scene.random.chance(50);
    for (int a = 0; a < 3; a++) begin
      int corner;
      corner = 4 * int'($floor((target[a] + 2.0) / 4.0)) - 1;
      if (corner < scene.region_low[a] + 3)
        corner = scene.region_low[a] + 3;
      if (corner > scene.region_low[a] + scene.region_size - 5)
        corner = scene.region_low[a] + scene.region_size - 5;
      o[a] = real'(corner) + scene.random.between(0.1, 0.9);
      d[a] = 0.0;
      if (a == axis) begin
        d[a] = negative ? -1.0 : 1.0;
        o[a] = real'(corner) + (negative ? 0.98 : 0.02);
      end
    end
    scene.set_direction(ray, d);
    scene.set_origin(ray, o);
    ray.t_start = 0;
    ray.t_end = 240;
    return ray;
  endfunction

  // A corner ray that crosses the surface, so that a wrong voxel shows in the record
  function automatic rcu_ray crossing_corner_ray(rcu_scene scene);
    rcu_ray ray;
    rcu_volume_t saved;
    saved = bench.model.volume;
    bench.model.volume = scene.volume;
    for (int attempt = 0; attempt < 100; attempt++) begin
      bit [127:0] record;
      ray = corner_voxel_ray(scene);
      record = bench.model.walk(ray.pack());
      if (record[61:60] == STATUS_HIT)
        break;
    end
    bench.model.volume = saved;
    return ray;
  endfunction

  // A ray along z that reaches a surface through a large empty cell, entering its first
  // brick straight from that cell
  function automatic rcu_ray boundary_ray(rcu_scene scene, int depth_below);
    rcu_ray ray;
    real o[3];
    real d[3];
    ray = new();
    ray.id = bench.take_id();
    for (int a = 0; a < 2; a++) begin
      o[a] = real'(scene.region_low[a]) + scene.random.between(8.0, real'(scene.region_size) - 8.0);
      d[a] = 0.0;
    end
    o[2] = real'(scene.region_low[2]) - scene.random.between(0.3, real'(depth_below) - 0.3);
    d[2] = 1.0;
    scene.set_direction(ray, d);
    scene.set_origin(ray, o);
    ray.t_start = 0;
    ray.t_end = (depth_below + 3) * 256;
    scene.clip(ray);
    return ray;
  endfunction

  // Directory pressure with slow fills, surfaces behind large empty cells, high addresses and coarse steps
  task automatic run_directory();
    longint unsigned start;
    rcu_scene thin;
    rcu_scene shallow;
    thin = make_scene(4, 32, 3, 0, 255, 0);
    thin.band = 2.0;
    thin.distance_scale = 1024.0;
    thin.bound_divider = 256;

    // Place the trees at the top of the 40-bit address space
    thin.place((64'hA5 << 32) + (longint'(thin.random.below(4096)) << 20),
               (64'hE9 << 32) + (longint'(thin.random.below(4096)) << 20), thin.volume.root_ptr, 3, 0, 255);
    thin.build();
    progress($sformatf("thin scene: %0d bricks, nodes at 0x%010h, bricks at 0x%010h", thin.brick_count(),
                       thin.volume.node_base, thin.volume.brick_base));
    send_volume(thin);

    // Send seven rays a lane to 16 and then 24 corners, each ray pinning the eight bricks around
    // its corner, with fills slow enough that entries are still filling when others are replaced
    bench.latency_low = 200;
    bench.latency_high = 600;
    bench.reorder = 1'b1;
    for (int round = 0; round < 2; round++) begin
      rcu_ray pool[$];
      int corners;
      corners = round == 0 ? 16 : 24;
      for (int i = 0; i < corners; i++)
        pool.push_back(crossing_corner_ray(thin));
      for (int i = 0; i < 112; i++) begin
        rcu_ray ray;
        ray = pool[thin.random.below(corners)];
        ray.id = bench.take_id();
        bench.queue_ray(ray);
      end
      drain($sformatf("rays on %0d corners", corners), 200000);
    end
    bench.latency_low = 8;
    bench.latency_high = 24;

    // Start regions at a 16, 32 and 256 voxel boundary, with empty cells below them
    for (int kind = 0; kind < 3; kind++) begin
      rcu_scene scene;
      int face;
      int depth_below;
      start = scene_seed(20 + kind);
      scene = new(start);
      scene.region_size = 32;
      case (kind)
        0: begin
          face = 32 * (12 + scene.random.below(8)) + 16;
          depth_below = 16;
        end
        1: begin
          face = 64 * (6 + scene.random.below(4)) + 32;
          depth_below = 32;
        end
        default: begin
          face = 768;
          depth_below = 40;
        end
      endcase
      for (int a = 0; a < 2; a++)
        scene.region_low[a] = 4 * (100 + scene.random.below(20));
      scene.region_low[2] = face;

      // Put the surface within the first two samples past the face, so the exit time decides the hit
      scene.set_plane(0.0, 0.0, -1.0, real'(scene.region_low[0] + 16), real'(scene.region_low[1] + 16),
                      real'(face) + scene.random.between(1.3, 1.8) / 256.0);
      scene.band = 5.0;
      scene.distance_scale = 1024.0;
      scene.bound_divider = 256;
      scene.place(thin.volume.node_base, thin.volume.brick_base, thin.volume.root_ptr, 1, 0, 255);
      scene.build();
      progress($sformatf("face at %0d: %0d bricks", face, scene.brick_count()));
      send_volume(scene);
      for (int i = 0; i < 64; i++)
        bench.queue_ray(boundary_ray(scene, depth_below));
      drain($sformatf("entries from empty cells of %0d voxels", kind == 2 ? 256 : 16 * (kind + 1)), 100000);
    end

    // Take steps of one and two voxels in a shallow distance field, so that every bit of a small
    // crossing quotient reaches the depth, with slow fills so that every lane takes rays
    shallow = make_scene(6, 40, 8, 0, 255, 0);
    shallow.distance_scale = 48.0;
    shallow.bound_divider = 12;
    shallow.build();
    bench.latency_low = 200;
    bench.latency_high = 300;
    for (int shift = 8; shift < 10; shift++) begin
      rcu_volume_t coarse;
      coarse = shallow.volume;
      coarse.step_shift = shift;
      bench.use_memory(shallow.memory);
      bench.queue_config(volume_packet(coarse));
      for (int i = 0; i < 8 * rcu_pkg::RAYS; i++)
        bench.queue_ray(shallow.aimed_ray(bench.take_id(), 6.0, 14.0, 2.0, 8.0));
      drain($sformatf("steps of %0d voxels in every lane", 1 << (shift - 8)), 60000);
    end
    bench.latency_low = 8;
    bench.latency_high = 24;

    slow_brick_churn();
    directory_full();
    directory_held_fills();
    senior_reserve();
    every_entry_held();
  endtask

  // Bricks whose refill is slow while every lane keeps replacing directory entries around them
  task automatic slow_brick_churn();
    longint unsigned start;
    rcu_scene scene;
    int corner[3];
    start = scene_seed(30);
    scene = new(start);

    // Fill a 16-voxel cube with bricks, so that the L2 holds nearly all of them
    scene.region_size = 16;
    for (int a = 0; a < 3; a++)
      scene.region_low[a] = 4 * (80 + scene.random.below(40));
    scene.set_plane(scene.random.between(-0.3, 0.3), scene.random.between(-0.3, 0.3), 1.0,
                    real'(scene.region_low[0] + 8), real'(scene.region_low[1] + 8),
                    real'(scene.region_low[2]) + 8.0 + scene.random.between(-1.0, 1.0));
    scene.band = 60.0;
    scene.distance_scale = 256.0;
    scene.bound_divider = 64;
    scene.place(64'h12_0000_0000 + (longint'(scene.random.below(4096)) << 20),
                64'h34_0000_0000 + (longint'(scene.random.below(4096)) << 20), scene.random.below(4096), 5, 0, 255);
    scene.build();
    progress($sformatf("churn scene: %0d bricks, %0d nodes", scene.brick_count(), scene.node_count));

    // Warm the L2 with rays along brick edges, which never touch the bricks on the low x-y edge
    send_volume(scene);
    for (int i = 0; i < 4 * rcu_pkg::RAYS; i++)
      bench.queue_ray(scene.corner_ray(bench.take_id(), scene.random.below(3), scene.random.chance(50)));
    drain("churn warm-up", 100000);

    // Make the bursts of two bricks on the low edge take about 5 us, then give each lane five
    // edge rays and, youngest, one ray inside each of those bricks
    for (int a = 0; a < 3; a++)
      corner[a] = scene.region_low[a] / 4;
    for (int far = 0; far < 2; far++) begin
      longint address;
      address = scene.brick_address(rcu_scene::pack_key(corner[0], corner[1], corner[2] + 3 * far));
      bench.slow_blocks[address >> 8] = 1'b1;
    end
    bench.slow_low = 5000;
    bench.slow_high = 6000;
    for (int i = 0; i < 8 * rcu_pkg::RAYS; i++) begin
      int place;
      place = i % rcu_pkg::RAYS - (rcu_pkg::RAYS - 2);
      if (place >= 0 && i < 4 * rcu_pkg::RAYS) begin
        rcu_ray ray;
        real o[3];
        real d[3];
        ray = new();
        ray.id = bench.take_id();
        for (int a = 0; a < 3; a++) begin
          o[a] = 4.0 * real'(corner[a]) + scene.random.between(0.2, 1.8);
          d[a] = scene.random.between(-1.0, 1.0);
        end
        o[2] += 12.0 * real'(place);
        scene.set_direction(ray, d);
        scene.set_origin(ray, o);
        ray.t_start = 0;
        ray.t_end = 200;
        bench.queue_ray(ray);
      end else begin
        bench.queue_ray(scene.corner_ray(bench.take_id(), scene.random.below(3), scene.random.chance(50)));
      end
    end
    drain("edge rays around slow bricks", 100000);
    bench.slow_blocks.delete();
    progress($sformatf("%0d slow bursts served", bench.slow_bursts));
    if (bench.slow_bursts == 0)
      bench.fail("no brick was fetched while its burst was slow");
  endtask

  // A ray down through voxel 3 of brick layer k, at a brick corner in x and y (eight bricks a sample) or
  // inside the brick (two bricks a sample)
  function automatic rcu_ray lattice_ray(rcu_scene scene, int i, int j, int k, bit corner);
    rcu_ray ray;
    real o[3];
    real d[3];
    ray = new();
    ray.id = bench.take_id();
    o[0] = real'(scene.region_low[0] + 4 * i + (corner ? 3 : 1)) + scene.random.between(0.1, 0.9);
    o[1] = real'(scene.region_low[1] + 4 * j + (corner ? 3 : 1)) + scene.random.between(0.1, 0.9);
    o[2] = real'(scene.region_low[2] + 4 * k + 3) + 0.98;
    d[0] = 0.0;
    d[1] = 0.0;
    d[2] = -1.0;
    scene.set_direction(ray, d);
    scene.set_origin(ray, o);
    ray.t_start = 0;
    ray.t_end = 240;
    return ray;
  endfunction

  // Directory held nearly full. Each ray takes about 60 samples in one voxel, most of them at brick
  // corners deep inside the surface with eight bricks a sample, the rest inside bricks just outside it.
  // The pins of the samples in flight and of the senior ray then leave eight free entries or fewer
  // while younger rays still look up new bricks, so allocations are denied.
  task automatic directory_full();
    longint unsigned start;
    rcu_scene scene;
    start = scene_seed(40);
    scene = new(start);
    scene.region_size = 32;
    for (int a = 0; a < 3; a++)
      scene.region_low[a] = 4 * (90 + scene.random.below(20));

    // Put the surface 0.1 voxel under the rays of layer 4 and 11 voxels over those of layer 1, so that
    // a sample of layer 4 that reads an entry of layer 1 crosses
    scene.set_plane(0.0, 0.0, 1.0, real'(scene.region_low[0]), real'(scene.region_low[1]),
                    real'(scene.region_low[2] + 18) + 0.9);
    scene.band = 16.0;
    scene.distance_scale = 1024.0;
    scene.distance_noise = 20;
    scene.zero_weight_per_mille = 0;
    scene.low_weight_per_mille = 0;
    scene.place(64'h21_0000_0000 + (longint'(scene.random.below(4096)) << 20),
                64'h43_0000_0000 + (longint'(scene.random.below(4096)) << 20), scene.random.below(4096), 2, 0, 255);
    scene.build();
    progress($sformatf("lattice scene: %0d bricks", scene.brick_count()));
    send_volume(scene);
    bench.latency_low = 20;
    bench.latency_high = 40;
    bench.reorder = 1'b1;
    monitor_clear();
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 16 * rcu_pkg::RAYS; i++) begin
        bit deep;
        deep = scene.random.chance(70);
        bench.queue_ray(lattice_ray(scene, scene.random.below(5), scene.random.below(5), deep ? 1 : 4, deep));
      end
      drain($sformatf("full directory, round %0d", round), 400000);
    end
    if (monitor_lanes == 4)
      progress($sformatf("full directory: %0d %0d %0d %0d lane cycles waiting for room", monitor_room_waits[0],
                         monitor_room_waits[1], monitor_room_waits[2], monitor_room_waits[3]));
    bench.latency_low = 8;
    bench.latency_high = 24;
  endtask

  // A short ray from the middle of one brick towards the surface
  function automatic rcu_ray brick_ray(rcu_scene scene, int key);
    rcu_ray ray;
    real o[3];
    real n[3];
    real d[3];
    real toward;
    ray = new();
    for (int a = 0; a < 3; a++)
      o[a] = 4.0 * real'((key >> (16 - 8 * a)) & 255) + scene.random.between(1.25, 1.75);
    scene.normal_at(o[0], o[1], o[2], n);
    toward = scene.sdf(o[0], o[1], o[2]) > 0.0 ? -1.0 : 1.0;
    for (int a = 0; a < 3; a++)
      d[a] = toward * n[a] + scene.random.between(-0.4, 0.4);
    scene.set_direction(ray, d);
    scene.set_origin(ray, o);
    ray.t_start = 0;
    ray.t_end = 300;
    return ray;
  endfunction

  // Whether every sample of the ray gathers from its own brick alone, so that the ray takes one
  // directory entry. The L2 sets that the walk reads are returned.
  function automatic bit samples_in_brick(rcu_scene scene, rcu_ray ray, int key, bit brick_block[longint],
                                          output bit [63:0] sets);
    longint own;
    longint times[2];
    sets = '0;
    times[0] = ray.t_start;
    times[1] = ray.t_end;
    for (int a = 0; a < 3; a++) begin
      foreach (times[i]) begin
        longint offset;
        offset = (position(ray.origin[a], ray.direction[a], times[i]) >>> 10)
                 - 4 * longint'((key >> (16 - 8 * a)) & 255);
        if (offset < 0 || offset > 2)
          return 1'b0;
      end
    end
    void'(bench.model.walk(ray.pack()));
    if (bench.model.samples == 0 || bench.model.gathers_across != 0)
      return 1'b0;
    own = scene.brick_address(key) >> 8;
    foreach (bench.model.blocks[i]) begin
      if (brick_block.exists(bench.model.blocks[i]) && bench.model.blocks[i] != own)
        return 1'b0;
      sets[bench.model.blocks[i] & 63] = 1'b1;
    end
    return 1'b1;
  endfunction

  // The record that the ray would give if its brick held the voxels of another brick
  function automatic bit [127:0] walk_moved(rcu_ray ray, int from_key, int to_key);
    rcu_ray moved;
    moved = new();
    moved.unpack(ray.pack());
    for (int a = 0; a < 3; a++)
      moved.origin[a] += 4096 * (longint'((to_key >> (16 - 8 * a)) & 255) - longint'((from_key >> (16 - 8 * a)) & 255));
    return bench.model.walk(moved.pack());
  endfunction

  // Offer rays with at most in_flight of them still without a record, so that lane 0 has a free slot for each and
  // takes every one. A lane also keeps a ray after its record until the reads past its crossing end, so each
  // caller checks that lane 0 took every ray.
  task automatic offer_few(rcu_ray rays[$], int in_flight, int limit, string what);
    longint start;
    start = bench.core_cycle;
    foreach (rays[i]) begin
      while ((bench.beats.size() > 0 || bench.source_offering || bench.outstanding() >= in_flight)
             && bench.core_cycle - start < limit)
        @(posedge clk_core);
      rays[i].id = bench.take_id();
      bench.queue_ray(rays[i]);
    end
    while ((bench.beats.size() > 0 || bench.source_offering) && bench.core_cycle - start < limit)
      @(posedge clk_core);
    if (bench.beats.size() > 0 || bench.source_offering)
      bench.fail($sformatf("%s: rays still queued after %0d cycles", what, limit));
  endtask

  // Send one ray on a brick whose burst is held, and wait for its AR
  task automatic offer_held(rcu_scene scene, rcu_ray ray, int key, string what);
    int bursts;
    longint start;
    bench.slow_blocks[scene.brick_address(key) >> 8] = 1'b1;
    bursts = bench.slow_bursts;
    ray.id = bench.take_id();
    bench.queue_ray(ray);
    start = bench.core_cycle;
    while (bench.slow_bursts == bursts && bench.core_cycle - start < 4000)
      @(posedge clk_core);
    if (bench.slow_bursts == bursts)
      bench.fail($sformatf("%s: no AR for the held brick after 4000 cycles", what));
    core_cycles(40);
  endtask

  // Wait until only the given number of rays is without record
  task automatic wait_outstanding(int count, int limit, string what);
    longint start;
    start = bench.core_cycle;
    while (bench.outstanding() > count && bench.core_cycle - start < limit)
      @(posedge clk_core);
    if (bench.outstanding() > count)
      bench.fail($sformatf("%s: %0d rays without record after %0d cycles", what, bench.outstanding(), limit));
    else
      progress($sformatf("%s: done in %0d cycles", what, bench.core_cycle - start));
  endtask

  // Check from the counter report that lane 0 alone took the rays since the last one
  task automatic check_lane0_only(string what);
    longint active[4];
    longint issue[4];
    longint ready[4];
    counter_report(what, active, issue, ready);
    for (int lane = 1; lane < 4; lane++)
      if (active[lane] != 0)
        bench.fail($sformatf("%s: lane %0d issued %0d cycles, so lane 0 did not take every ray", what, lane,
                             active[lane]));
  endtask

  // Directory entries of lane 0 counted from a volume setup, which empties the directory. Each ray
  // samples one brick and takes one entry, and the fills of a few bricks are held at the memory.
  task automatic directory_held_fills();
    longint unsigned start;
    rcu_scene scene;
    rcu_volume_t saved;
    bit brick_block[longint];
    bit [63:0] node_sets;
    bit [63:0] held_sets;
    int keys[$];
    int pool_keys[$];
    rcu_ray pool[$];
    bit [63:0] pool_sets[$];
    bit taken[int];
    int held[4];
    rcu_ray held_ray[4];
    rcu_ray churn[$];
    rcu_ray wrap_fill[$];
    rcu_ray tag_fill[$];
    rcu_ray recheck[$];
    rcu_ray lap[$];
    rcu_ray lap_last;
    rcu_ray senior;
    rcu_ray younger;
    rcu_ray second;
    int found;

    start = scene_seed(50);
    scene = new(start);
    scene.region_size = 48;
    for (int a = 0; a < 3; a++)
      scene.region_low[a] = 4 * (70 + scene.random.below(30));
    scene.set_plane(scene.random.between(-0.3, 0.3), scene.random.between(-0.3, 0.3), 1.0,
                    real'(scene.region_low[0] + 24), real'(scene.region_low[1] + 24),
                    real'(scene.region_low[2] + 24) + scene.random.between(-1.0, 1.0));
    scene.band = 5.0;
    scene.distance_scale = 256.0;
    scene.bound_divider = 64;
    scene.zero_weight_per_mille = 0;
    scene.low_weight_per_mille = 0;
    scene.place(64'h56_0000_0000 + (longint'(scene.random.below(4096)) << 20),
                64'h78_0000_0000 + (longint'(scene.random.below(4096)) << 20), scene.random.below(4096), 4, 0, 255);
    scene.build();
    progress($sformatf("held-fill scene: %0d bricks, %0d nodes", scene.brick_count(), scene.node_count));

    // Find one-brick rays with the model on the new volume
    saved = bench.model.volume;
    bench.use_memory(scene.memory);
    bench.model.volume = scene.volume;
    foreach (scene.brick_pointer[key])
      brick_block[scene.brick_address(key) >> 8] = 1'b1;
    node_sets = '0;
    foreach (scene.node_keys[i])
      node_sets[(scene.node_address(scene.node_keys[i]) >> 8) & 63] = 1'b1;
    foreach (scene.brick_pointer[key])
      keys.push_back(key);
    keys.shuffle();
    foreach (keys[i]) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        rcu_ray ray;
        bit [63:0] sets;
        ray = brick_ray(scene, keys[i]);
        if (samples_in_brick(scene, ray, keys[i], brick_block, sets)) begin
          pool.push_back(ray);
          pool_keys.push_back(keys[i]);
          pool_sets.push_back(sets);
          break;
        end
      end
    end

    // Hold four bricks in L2 sets that no node uses, each set once
    found = 0;
    held_sets = '0;
    for (int i = 0; i < pool.size() && found < 4; i++) begin
      int set;
      set = int'((scene.brick_address(pool_keys[i]) >> 8) & 63);
      if (!node_sets[set] && !held_sets[set]) begin
        held[found] = pool_keys[i];
        held_ray[found] = pool[i];
        held_sets[set] = 1'b1;
        taken[i] = 1'b1;
        found++;
      end
    end

    // Churn rays read no held set, and give another record on the voxels of the second held brick
    for (int i = 0; i < pool.size() && found == 4; i++) begin
      if (taken.exists(i))
        continue;
      if (churn.size() < 31 && (pool_sets[i] & held_sets) == '0
          && walk_moved(pool[i], pool_keys[i], held[1]) != bench.model.walk(pool[i].pack()))
        churn.push_back(pool[i]);
      else if (wrap_fill.size() < 30)
        wrap_fill.push_back(pool[i]);
      else if (tag_fill.size() < 7)
        tag_fill.push_back(pool[i]);
    end

    // Pick rays for two laps of the directory around a filling entry. The last one gives another
    // record on the voxels of the second held brick.
    lap_last = null;
    for (int i = 0; i < pool.size() && found == 4; i++) begin
      if (taken.exists(i) || (pool_sets[i] & held_sets) != '0)
        continue;
      if (lap_last == null && walk_moved(pool[i], pool_keys[i], held[1]) != bench.model.walk(pool[i].pack()))
        lap_last = pool[i];
      else if (lap.size() < 60)
        lap.push_back(pool[i]);
    end
    bench.model.volume = saved;
    progress($sformatf("held-fill scene: %0d one-brick rays, %0d held, %0d churn, %0d and %0d to fill entries",
                       pool.size(), found, churn.size(), wrap_fill.size(), tag_fill.size()));
    if (found < 4 || churn.size() < 31 || wrap_fill.size() < 30 || tag_fill.size() < 7 || lap.size() < 60
        || lap_last == null) begin
      bench.fail("held-fill scene: too few one-brick rays for the directory cases");
      return;
    end

    // A filling entry is never replaced. Entries 0 to 29 take one brick each, entry 30 a held
    // brick for the senior ray and entry 31 another for a younger ray, which drops its pin when
    // it cancels. The 31 churn bricks then reach entry 31 again before its fill lands.
    begin
      longint active[4];
      longint issue[4];
      longint ready[4];
      counter_report("held fills, counters cleared", active, issue, ready);
    end
    bench.reorder = 1'b1;
    bench.slow_held = 1'b1;
    bench.slow_low = 1;
    bench.slow_high = 4;
    send_volume(scene);
    offer_few(wrap_fill, 5, 20000, "held fills, entries 0 to 29");
    wait_outstanding(0, 20000, "held fills, entries 0 to 29");
    senior = held_ray[0];
    offer_held(scene, senior, held[0], "held fills, entry 30");
    younger = held_ray[1];
    offer_held(scene, younger, held[1], "held fills, entry 31");
    offer_few(churn, 5, 40000, "held fills, churn");
    wait_outstanding(2, 40000, "held fills, churn past entry 31");
    bench.slow_held = 1'b0;
    drain("held fills, entries 30 and 31 land", 20000);

    // Read the newest churn bricks again, whichever of them took the last entry
    for (int i = churn.size() - 4; i < churn.size(); i++)
      recheck.push_back(churn[i]);
    offer_few(recheck, 4, 20000, "held fills, newest churn bricks again");
    drain("held fills, newest churn bricks again", 20000);
    check_lane0_only("held fills, entry 31 wrap");

    // A ray that finds its brick filling waits on the fill's own miss tag. Entries 0 to 6 take
    // one brick each, entry 7 a held brick on tag 0 and entry 8 a held brick on tag 1. Once tag 0
    // has closed, a second ray on the brick of entry 8 waits, and nothing but that fill can wake it.
    bench.slow_blocks.delete();
    bench.slow_held = 1'b1;
    send_volume(scene);
    offer_few(tag_fill, 5, 20000, "filling entry 8, entries 0 to 6");
    wait_outstanding(0, 20000, "filling entry 8, entries 0 to 6");
    senior = held_ray[2];
    offer_held(scene, senior, held[2], "filling entry 8, entry 7");
    younger = held_ray[3];
    offer_held(scene, younger, held[3], "filling entry 8, entry 8");
    bench.slow_blocks.delete(scene.brick_address(held[2]) >> 8);
    wait_outstanding(1, 20000, "filling entry 8, tag 0 closes");
    second = new();
    second.unpack(held_ray[3].pack());
    second.id = bench.take_id();
    bench.queue_ray(second);
    core_cycles(600);
    bench.slow_held = 1'b0;
    drain("filling entry 8, second ray woken by its fill", 20000);
    if (bench.outstanding() == 0)
      check_lane0_only("filling entry 8");

    // A replacement that wraps to the low entries never takes a filling one. Entry 0 takes the
    // third held brick, entries 1 to 8 and 10 to 30 one brick each, entry 9 the second held brick
    // and entry 31 the fourth. A second lap takes entries 1 to 8 and 10 to 30 again, and the next
    // miss finds every entry from 31 up filling, so it wraps to entry 1. Were that miss given
    // entry 9, the held fill would land over its brick.
    bench.slow_blocks.delete();
    bench.slow_held = 1'b1;
    send_volume(scene);
    offer_held(scene, held_ray[2], held[2], "wrap past a filling entry, entry 0");
    offer_few(lap[0:7], 4, 20000, "wrap past a filling entry, entries 1 to 8");
    wait_outstanding(1, 20000, "wrap past a filling entry, entries 1 to 8");
    offer_held(scene, held_ray[1], held[1], "wrap past a filling entry, entry 9");
    offer_few(lap[8:28], 5, 20000, "wrap past a filling entry, entries 10 to 30");
    wait_outstanding(2, 20000, "wrap past a filling entry, entries 10 to 30");
    offer_held(scene, held_ray[3], held[3], "wrap past a filling entry, entry 31");
    offer_few(lap[29:57], 6, 20000, "wrap past a filling entry, second lap");
    wait_outstanding(3, 20000, "wrap past a filling entry, second lap");
    offer_few('{lap_last}, 4, 4000, "wrap past a filling entry, wrapped miss");
    wait_outstanding(3, 4000, "wrap past a filling entry, wrapped miss");
    bench.slow_held = 1'b0;
    drain("wrap past a filling entry, held fills land", 20000);

    // Read the wrapped brick again after the held fills
    second = new();
    second.unpack(lap_last.pack());
    second.id = bench.take_id();
    bench.queue_ray(second);
    drain("wrap past a filling entry, wrapped brick again", 20000);
    check_lane0_only("wrap past a filling entry");
    bench.slow_blocks.delete();
    bench.slow_low = 0;
    bench.slow_high = 0;
    bench.reorder = 1'b0;
  endtask

  // L2 sets of the blocks that a ray reads, from the model on the current volume
  function automatic bit [63:0] ray_sets(rcu_ray ray);
    bit [63:0] sets;
    sets = '0;
    void'(bench.model.walk(ray.pack()));
    foreach (bench.model.blocks[i])
      sets[bench.model.blocks[i] & 63] = 1'b1;
    return sets;
  endfunction

  // The oldest ray of lane 0 takes reserved directory entries. Three younger rays each wait on a
  // held brick with the eight bricks of their corner held in the directory, which leaves eight
  // entries free. The oldest ray is kept from sampling by a held node until the younger rays wait,
  // youngest first, so that each keeps its entries. A lane puts a new ray in its lowest free slot.
  // The first round gives the oldest ray slot 0. The second round lets a short ray take slot 0 and
  // leave, so that the oldest ray sits in slot 1 and the youngest waits in slot 0.
  task automatic senior_reserve();
    localparam int CANDIDATES = 24;
    rcu_scene scene;
    rcu_volume_t saved;
    rcu_ray candidate[CANDIDATES];
    bit corner[CANDIDATES];
    int bricks[CANDIDATES][8];
    int brick_total[CANDIDATES];
    bit [63:0] use_sets[CANDIDATES];
    longint node_block[CANDIDATES];
    longint fill_block[CANDIDATES];
    int cells;
    int pick[4];
    bit apart[CANDIDATES][CANDIDATES];
    bit found;
    bit [63:0] held_sets;
    int first;
    int bursts;
    longint start;

    start = scene_seed(60);
    scene = new(start);
    scene.region_size = 48;
    for (int a = 0; a < 3; a++)
      scene.region_low[a] = 4 * (60 + scene.random.below(40));
    scene.set_plane(scene.random.between(-0.2, 0.2), scene.random.between(-0.2, 0.2), 1.0,
                    real'(scene.region_low[0] + 24), real'(scene.region_low[1] + 24),
                    real'(scene.region_low[2] + 24));
    scene.band = 80.0;
    scene.distance_scale = 256.0;
    scene.bound_divider = 64;
    scene.place(64'h65_0000_0000 + (longint'(scene.random.below(4096)) << 20),
                64'h87_0000_0000 + (longint'(scene.random.below(4096)) << 20), scene.random.below(4096), 4, 0, 255);
    scene.build();
    progress($sformatf("reserve scene: %0d bricks, %0d nodes", scene.brick_count(), scene.node_count));

    // Describe candidate rays: the bricks they gather, the L2 sets they read, the block of their
    // first level-7 node and the block of the brick above their corner
    saved = bench.model.volume;
    bench.use_memory(scene.memory);
    bench.model.volume = scene.volume;
    cells = scene.region_size / 4 - 1;
    for (int c = 0; c < CANDIDATES; c++) begin
      int b[3];
      corner[c] = c >= CANDIDATES / 4;
      b[0] = scene.random.below(cells);
      b[1] = scene.random.below(cells);
      b[2] = scene.random.below(cells);
      candidate[c] = lattice_ray(scene, b[0], b[1], b[2], corner[c]);
      for (int a = 0; a < 3; a++)
        b[a] += scene.region_low[a] / 4;
      brick_total[c] = 0;
      for (int e = 0; e < 8; e++)
        if (corner[c] || e == 0 || e == 4) begin
          bricks[c][brick_total[c]] = rcu_scene::pack_key(b[0] + (e & 1), b[1] + ((e >> 1) & 1),
                                                         b[2] + ((e >> 2) & 1));
          brick_total[c]++;
        end
      use_sets[c] = ray_sets(candidate[c]);
      node_block[c] = scene.node_address(rcu_scene::node_key(7, b[0] >> 1, b[1] >> 1, b[2] >> 1)) >> 8;
      fill_block[c] = scene.brick_address(bricks[c][brick_total[c] - 1]) >> 8;
    end
    bench.model.volume = saved;

    // Pick the oldest ray and three corner rays. No ray may read an L2 set of a block that another
    // holds back, since a held miss locks its set, and no two rays may share a brick.
    for (int x = 0; x < CANDIDATES; x++)
      for (int y = 0; y < CANDIDATES; y++) begin
        apart[x][y] = x != y;
        for (int i = 0; i < brick_total[x]; i++)
          for (int j = 0; j < brick_total[y]; j++)
            if (bricks[x][i] == bricks[y][j])
              apart[x][y] = 1'b0;
      end
    found = 1'b0;
    for (int d = CANDIDATES / 4; d < CANDIDATES && !found; d++)
      for (int c = CANDIDATES / 4; c < CANDIDATES && !found; c++)
        for (int b = CANDIDATES / 4; b < CANDIDATES && !found; b++)
          for (int a = 0; a < CANDIDATES / 4 && !found; a++) begin
            int role[4];
            bit [63:0] held[4];
            bit fits;
            role = '{a, b, c, d};
            for (int r = 0; r < 4; r++) begin
              held[r] = '0;
              if (r < 3)
                held[r][node_block[role[r]] & 63] = 1'b1;
              if (r > 0)
                held[r][fill_block[role[r]] & 63] = 1'b1;
            end
            fits = 1'b1;
            for (int r = 0; r < 4; r++)
              for (int s = 0; s < 4; s++)
                if (r != s && (!apart[role[r]][role[s]] || (held[r] & use_sets[role[s]]) != '0))
                  fits = 1'b0;
            if (fits) begin
              pick = role;
              found = 1'b1;
            end
          end
    if (!found) begin
      bench.fail("reserve scene: no four rays with separate bricks and L2 sets");
      return;
    end
    progress($sformatf("reserve: candidates %0d %0d %0d %0d, node blocks 0x%0h 0x%0h 0x%0h held", pick[0], pick[1],
                       pick[2], pick[3], node_block[pick[0]], node_block[pick[1]], node_block[pick[2]]));

    // Pick the short first ray of the second round, clear of the held sets and of the bricks of the four
    held_sets = '0;
    for (int r = 0; r < 3; r++)
      held_sets[node_block[pick[r]] & 63] = 1'b1;
    for (int r = 1; r < 4; r++)
      held_sets[fill_block[pick[r]] & 63] = 1'b1;
    first = -1;
    for (int c = 0; c < CANDIDATES && first < 0; c++) begin
      bit fits;
      fits = (use_sets[c] & held_sets) == '0;
      for (int r = 0; r < 4; r++)
        if (!apart[c][pick[r]])
          fits = 1'b0;
      if (fits)
        first = c;
    end
    if (first < 0) begin
      bench.fail("reserve scene: no ray clear of the four to take slot 0 first");
      return;
    end

    for (int round = 0; round < 2; round++) begin
      int slot[4];
      string what;
      if (round == 0) begin
        slot = '{0, 1, 2, 3};
        what = "reserve";
      end else begin
        slot = '{1, 2, 3, 0};
        what = "reserve, oldest in slot 1";
      end

      // Hold the level-7 nodes of the three oldest rays and the corner brick of the youngest, and let
      // other bursts pass the held ones
      bench.reorder = 1'b1;
      bench.slow_blocks.delete();
      bench.slow_low = 1;
      bench.slow_high = 4;
      bench.slow_held = 1'b1;
      for (int r = 0; r < 3; r++)
        bench.slow_blocks[node_block[pick[r]]] = 1'b1;
      bench.slow_blocks[fill_block[pick[3]]] = 1'b1;
      send_volume(scene);
      bursts = bench.slow_bursts;
      if (round == 1) begin
        candidate[first].id = bench.take_id();
        bench.queue_ray(candidate[first]);
      end
      for (int r = 0; r < 3; r++) begin
        candidate[pick[r]].id = bench.take_id();
        bench.queue_ray(candidate[pick[r]]);
      end

      // Free slot 0 before the youngest ray arrives. The first ray must be taken and done before the
      // youngest ray's held fill takes the last miss entry of the L2.
      if (round == 1) begin
        start = bench.core_cycle;
        while ((bench.beats.size() > 0 || bench.source_offering) && bench.core_cycle - start < 2000)
          @(posedge clk_core);
        wait_outstanding(3, 6000, $sformatf("%s, first ray leaves slot 0", what));
        core_cycles(20);
      end
      candidate[pick[3]].id = bench.take_id();
      bench.queue_ray(candidate[pick[3]]);

      // Let the younger rays wait on their corner bricks, youngest first
      for (int r = 3; r > 0; r--) begin
        start = bench.core_cycle;
        while (bench.slow_bursts < bursts + 7 - r && bench.core_cycle - start < 20000)
          @(posedge clk_core);
        if (bench.slow_bursts < bursts + 7 - r) begin
          bench.fail($sformatf("%s: slot %0d sent no AR for its corner brick within 20000 cycles", what, slot[r]));
          break;
        end
        progress($sformatf("%s: slot %0d waits on its corner brick", what, slot[r]));
        core_cycles(100);
        if (r > 1)
          bench.slow_blocks[fill_block[pick[r - 1]]] = 1'b1;
        bench.slow_blocks.delete(node_block[pick[r - 1]]);
      end

      // Free the oldest ray's node. Its record must leave while the three corner bricks are still held.
      start = bench.core_cycle;
      while (bench.outstanding() > 3 && bench.core_cycle - start < 6000)
        @(posedge clk_core);
      if (bench.outstanding() > 3)
        bench.fail($sformatf("%s: expected the record of lane 0's oldest ray (slot %0d) while the corner bricks are held, %s",
                             what, slot[0], $sformatf("none %0d cycles after its node returned", bench.core_cycle - start)));
      else
        progress($sformatf("%s: oldest ray's record out %0d cycles after its node was returned", what,
                           bench.core_cycle - start));
      bench.slow_held = 1'b0;
      drain($sformatf("%s, held corner bricks land", what), 40000);
    end
    bench.slow_blocks.delete();
    bench.slow_low = 0;
    bench.slow_high = 0;
  endtask

  // Wait for the record of one ray and return the cycles since its acceptance
  task automatic record_time(int id, int limit, string what, output longint taken);
    longint start;
    start = bench.core_cycle;
    while (!bench.finished.exists(id) && bench.core_cycle - start < limit)
      @(posedge clk_core);
    if (!bench.finished.exists(id)) begin
      bench.fail($sformatf("%s: no record for ray %0d within %0d cycles", what, id, limit));
      taken = -1;
    end else begin
      taken = bench.core_cycle - bench.ray_accept_cycle[id];
    end
  endtask

  // Rays of one lane take turns at the issue. Two long rays in slots 0 and 1 sample at brick
  // corners, eight bricks a sample, which keeps the issue busy from one to the next without a gap.
  // A short ray in slot 2 must still finish within the bound of the interface's Lanes section
  // against its own time alone, with the same nodes and bricks at hand.
  task automatic issue_turns();
    localparam int OTHERS = 2;
    rcu_scene scene;
    rcu_ray long_ray[OTHERS];
    rcu_ray short_ray;
    int short_id;
    longint alone;
    longint beside;
    longint limit;
    int reads;
    int column;

    scene = new(scene_seed(70));
    scene.region_size = 32;
    for (int a = 0; a < 3; a++)
      scene.region_low[a] = 4 * (90 + scene.random.below(20));

    // Put the surface 11 voxels over the rays, so that every sample is a miss inside it
    scene.set_plane(0.0, 0.0, 1.0, real'(scene.region_low[0]), real'(scene.region_low[1]),
                    real'(scene.region_low[2] + 18) + 0.9);
    scene.band = 16.0;
    scene.distance_scale = 1024.0;
    scene.zero_weight_per_mille = 0;
    scene.low_weight_per_mille = 0;
    scene.place(64'h29_0000_0000 + (longint'(scene.random.below(4096)) << 20),
                64'h4B_0000_0000 + (longint'(scene.random.below(4096)) << 20), scene.random.below(4096), 1, 0, 255);
    scene.build();
    progress($sformatf("issue turns scene: %0d bricks", scene.brick_count()));

    // Start the long rays at brick corners in separate cells and the short one inside a third
    column = scene.random.below(5);
    for (int r = 0; r < OTHERS; r++)
      long_ray[r] = lattice_ray(scene, (column + 2 * r) % 6, 1, 1, 1'b1);
    short_ray = lattice_ray(scene, (column + 2 * OTHERS) % 6, 3, 1, 1'b0);
    short_ray.t_end = 24;

    // Fetch every node and brick once, with the long rays cut short, then time the short ray alone
    send_volume(scene);
    for (int r = 0; r < OTHERS; r++) begin
      rcu_ray first;
      first = new();
      first.unpack(long_ray[r].pack());
      first.id = bench.take_id();
      first.t_end = 8;
      bench.queue_ray(first);
    end
    short_ray.id = bench.take_id();
    bench.queue_ray(short_ray);
    drain("issue turns, first pass", 20000);
    short_id = bench.take_id();
    short_ray.id = short_id;
    bench.queue_ray(short_ray);
    record_time(short_id, 4000, "issue turns, short ray alone", alone);
    drain("issue turns, short ray alone", 4000);

    // Let the long rays start sampling, then add the short ray
    reads = bench.ar_count;
    for (int r = 0; r < OTHERS; r++) begin
      long_ray[r].id = bench.take_id();
      bench.queue_ray(long_ray[r]);
    end
    core_cycles(150);
    short_id = bench.take_id();
    short_ray.id = short_id;
    bench.queue_ray(short_ray);
    record_time(short_id, 20000, "issue turns, short ray beside two long ones", beside);
    if (bench.ar_count != reads)
      bench.fail($sformatf("issue turns: expected no refill while the short ray ran beside the long ones, seen %0d ARs",
                           bench.ar_count - reads));
    limit = alone + 8 * (OTHERS + 1) * (alone / 7 + 1);
    progress($sformatf("issue turns: short ray's record %0d cycles after acceptance alone, %0d beside two long rays (limit %0d)",
                       alone, beside, limit));
    if (beside > limit)
      bench.fail($sformatf("issue turns: expected the short ray's record within %0d cycles of acceptance beside two long rays, seen after %0d (%0d alone)",
                           limit, beside, alone));
    drain("issue turns, long rays", 20000);
  endtask

  // A ray down through voxel 1 of brick (i, j, k) on every axis, one brick a sample
  function automatic rcu_ray inner_ray(rcu_scene scene, int i, int j, int k);
    rcu_ray ray;
    real o[3];
    real d[3];
    ray = new();
    ray.id = bench.take_id();
    o[0] = real'(scene.region_low[0] + 4 * i + 1) + scene.random.between(0.1, 0.9);
    o[1] = real'(scene.region_low[1] + 4 * j + 1) + scene.random.between(0.1, 0.9);
    o[2] = real'(scene.region_low[2] + 4 * k + 1) + 0.98;
    d[0] = 0.0;
    d[1] = 0.0;
    d[2] = -1.0;
    scene.set_direction(ray, d);
    scene.set_origin(ray, o);
    ray.t_start = 0;
    ray.t_end = 240;
    return ray;
  endfunction

  // Every directory entry of lane 0 held at once, with a fill in entry 0. Nine one-brick rays take
  // entries 0 to 8 and finish. Three corner rays then wait on held bricks, youngest first as in the
  // reserve phase, and take entries 9 to 16, 17 to 24, and 25 to 31 with entry 0 for the held brick
  // of the oldest of them. The lane's oldest ray, a fourth corner ray, takes entries 1 to 8 and then
  // holds all 32 entries in each sample. A copy of the ray whose brick fills entry 0 finds that brick
  // filling afterwards, and its record must leave once the held bursts return.
  task automatic every_entry_held();
    localparam int CANDIDATES = 24;
    rcu_scene scene;
    rcu_volume_t saved;
    rcu_ray candidate[CANDIDATES];
    int rays;
    int gathered;
    int bricks[CANDIDATES][8];
    bit [63:0] use_sets[CANDIDATES];
    longint node_block[CANDIDATES];
    longint fill_block[CANDIDATES];
    bit apart[CANDIDATES][CANDIDATES];
    int pick[4];
    bit found;
    bit [63:0] held_sets;
    bit brick_taken[int];
    rcu_ray first[$];
    rcu_ray copy;
    bit saved_reorder;
    int bursts;
    longint start;

    start = scene_seed(70);
    scene = new(start);
    scene.region_size = 48;
    for (int a = 0; a < 3; a++)
      scene.region_low[a] = 4 * (60 + scene.random.below(40));
    scene.set_plane(scene.random.between(-0.2, 0.2), scene.random.between(-0.2, 0.2), 1.0,
                    real'(scene.region_low[0] + 24), real'(scene.region_low[1] + 24),
                    real'(scene.region_low[2] + 24));
    scene.band = 80.0;
    scene.distance_scale = 256.0;
    scene.bound_divider = 64;
    scene.place(64'h6A_0000_0000 + (longint'(scene.random.below(4096)) << 20),
                64'h8C_0000_0000 + (longint'(scene.random.below(4096)) << 20), scene.random.below(4096), 4, 0, 255);
    scene.build();
    progress($sformatf("held directory scene: %0d bricks, %0d nodes", scene.brick_count(), scene.node_count));

    // Describe corner rays: their eight bricks, the L2 sets they read, the block of their first
    // level-7 node and the block of their last brick
    saved = bench.model.volume;
    bench.use_memory(scene.memory);
    bench.model.volume = scene.volume;

    // Bound the candidate loops by variables, so that a compiled bench does not unroll them. Unrolled,
    // they made the bench take minutes longer to build.
    rays = CANDIDATES;
    gathered = 8;
    for (int c = 0; c < rays; c++) begin
      int b[3];
      for (int a = 0; a < 3; a++)
        b[a] = scene.random.below(scene.region_size / 4 - 1);
      candidate[c] = lattice_ray(scene, b[0], b[1], b[2], 1'b1);
      for (int a = 0; a < 3; a++)
        b[a] += scene.region_low[a] / 4;
      for (int e = 0; e < gathered; e++)
        bricks[c][e] = rcu_scene::pack_key(b[0] + (e & 1), b[1] + ((e >> 1) & 1), b[2] + ((e >> 2) & 1));
      use_sets[c] = ray_sets(candidate[c]);
      node_block[c] = scene.node_address(rcu_scene::node_key(7, b[0] >> 1, b[1] >> 1, b[2] >> 1)) >> 8;
      fill_block[c] = scene.brick_address(bricks[c][7]) >> 8;
    end

    // Pick four rays with separate bricks, none reading an L2 set of a block that another holds back
    for (int x = 0; x < rays; x++)
      for (int y = 0; y < rays; y++) begin
        apart[x][y] = x != y;
        for (int i = 0; i < gathered; i++)
          for (int j = 0; j < gathered; j++)
            if (bricks[x][i] == bricks[y][j])
              apart[x][y] = 1'b0;
      end
    found = 1'b0;
    for (int d = 0; d < rays && !found; d++)
      for (int c = 0; c < rays && !found; c++)
        for (int b = 0; b < rays && !found; b++)
          for (int a = 0; a < rays && !found; a++) begin
            int role[4];
            bit [63:0] held[4];
            bit fits;
            role = '{a, b, c, d};
            for (int r = 0; r < 4; r++) begin
              held[r] = '0;
              if (r < 3)
                held[r][node_block[role[r]] & 63] = 1'b1;
              if (r > 0)
                held[r][fill_block[role[r]] & 63] = 1'b1;
            end
            fits = 1'b1;
            for (int r = 0; r < 4; r++)
              for (int s = 0; s < 4; s++)
                if (r != s && (!apart[role[r]][role[s]] || (held[r] & use_sets[role[s]]) != '0))
                  fits = 1'b0;
            if (fits) begin
              pick = role;
              found = 1'b1;
            end
          end

    // Find nine one-brick rays on other bricks that read no held set
    held_sets = '0;
    for (int r = 0; r < 4 && found; r++) begin
      if (r < 3)
        held_sets[node_block[pick[r]] & 63] = 1'b1;
      if (r > 0)
        held_sets[fill_block[pick[r]] & 63] = 1'b1;
      for (int e = 0; e < gathered; e++)
        brick_taken[bricks[pick[r]][e]] = 1'b1;
    end
    for (int attempt = 0; attempt < 1000 && found && first.size() < 9; attempt++) begin
      int b[3];
      int key;
      rcu_ray ray;
      for (int a = 0; a < 3; a++)
        b[a] = scene.random.below(scene.region_size / 4);
      key = rcu_scene::pack_key(b[0] + scene.region_low[0] / 4, b[1] + scene.region_low[1] / 4,
                                b[2] + scene.region_low[2] / 4);
      if (brick_taken.exists(key))
        continue;
      ray = inner_ray(scene, b[0], b[1], b[2]);
      if ((ray_sets(ray) & held_sets) != '0 || bench.model.samples == 0 || bench.model.gathers_across != 0)
        continue;
      brick_taken[key] = 1'b1;
      first.push_back(ray);
    end
    bench.model.volume = saved;
    if (!found || first.size() < 9) begin
      bench.fail($sformatf("held directory scene: %s", !found ? "no four corner rays with separate bricks and L2 sets"
                                                             : "fewer than nine one-brick rays"));
      return;
    end
    progress($sformatf("held directory: candidates %0d %0d %0d %0d", pick[0], pick[1], pick[2], pick[3]));

    // Fill entries 0 to 8
    saved_reorder = bench.reorder;
    bench.reorder = 1'b1;
    bench.slow_blocks.delete();
    bench.slow_low = 1;
    bench.slow_high = 4;
    bench.slow_held = 1'b1;
    send_volume(scene);
    offer_few(first, 5, 20000, "held directory, entries 0 to 8");
    wait_outstanding(0, 20000, "held directory, entries 0 to 8");

    // Hold the level-7 nodes of the three oldest rays and the last brick of the youngest
    for (int r = 0; r < 3; r++)
      bench.slow_blocks[node_block[pick[r]]] = 1'b1;
    bench.slow_blocks[fill_block[pick[3]]] = 1'b1;
    bursts = bench.slow_bursts;
    for (int r = 0; r < 4; r++) begin
      candidate[pick[r]].id = bench.take_id();
      bench.queue_ray(candidate[pick[r]]);
    end

    // Let the younger rays wait on their last bricks, youngest first
    for (int r = 3; r > 0; r--) begin
      start = bench.core_cycle;
      while (bench.slow_bursts < bursts + 7 - r && bench.core_cycle - start < 20000)
        @(posedge clk_core);
      if (bench.slow_bursts < bursts + 7 - r) begin
        bench.fail($sformatf("held directory: slot %0d sent no AR for its last brick within 20000 cycles", r));
        break;
      end
      progress($sformatf("held directory: slot %0d waits on its last brick", r));
      core_cycles(100);
      if (r > 1)
        bench.slow_blocks[fill_block[pick[r - 1]]] = 1'b1;
      bench.slow_blocks.delete(node_block[pick[r - 1]]);
    end
    wait_outstanding(3, 6000, "held directory, oldest ray on every entry");

    // Send a copy of the ray whose held brick is in entry 0, and then return the held bursts
    copy = new();
    copy.unpack(candidate[pick[1]].pack());
    offer_few('{copy}, 5, 4000, "held directory, copy on entry 0");
    core_cycles(300);
    bench.slow_held = 1'b0;
    start = bench.core_cycle;
    while (bench.expected.exists(copy.id) && bench.core_cycle - start < 3000)
      @(posedge clk_core);
    if (bench.expected.exists(copy.id))
      bench.fail($sformatf("held directory: ray %0d, on the brick held in entry 0, without record %0d cycles %s",
                           copy.id, bench.core_cycle - start,
                           "after the held bursts were released, expected its record once that brick returned"));
    else
      progress($sformatf("held directory: copy's record out %0d cycles after the held bursts were released",
                         bench.core_cycle - start));
    drain("held directory, held bricks land", 2000);
    bench.slow_blocks.delete();
    bench.slow_low = 0;
    bench.slow_high = 0;
    bench.reorder = saved_reorder;
  endtask

  // Main
  initial begin
    string text;
    #0.01;
    power_up();
    if ($value$plusargs("sram_fault=%s", text)) begin
      plant_fault_plusarg(text);
    end
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "one_lane": run_one_lane();
      "reset_core": run_resets(1'b1, 1'b0);
      "reset_noc": run_resets(1'b0, 1'b1);
      "reset_both": run_resets(1'b1, 1'b1);
      "bist": run_bist();
      "errors": run_errors();
      "backpressure": run_backpressure();
      "review_a": run_review_a();
      "review_b": run_review_b();
      "directory": run_directory();
      "bist_faults": run_bist_faults();
      default: bench.fail($sformatf("unknown test %s", test));
    endcase

    // Nothing more may arrive
    core_cycles(200);
    if (bench.outstanding() != 0)
      bench.fail($sformatf("%0d rays without record at the end", bench.outstanding()));
    if (bench.reports.size() != 0)
      bench.fail($sformatf("%0d report records nobody asked for", bench.reports.size()));
    bench.summary(test);
    if (bench.errors != 0) begin
      $display("%0d errors", bench.errors);
      $display("BENCH FAIL");
      $error("test %s failed", test);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
