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
    int slow_samples;
    int short_samples;
    int long_samples;
    int short_ids[$];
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
    slow = null;
    for (int i = 0; i < 400 && slow == null && long_samples >= 8 * short_samples; i++) begin
      rcu_ray ray;
      ray = scene.aimed_ray(0, 2.0, 20.0, 1.0, 10.0);
      if (ray_samples(scene, ray) > 0) begin
        foreach (bench.model.blocks[b])
          if (slow == null && !warm.exists(bench.model.blocks[b])) begin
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
    bench.slow_blocks[slow_block] = 1'b1;
    bench.slow_low = 5000;
    bench.slow_high = 5500;
    bench.reorder = 1'b1;
    for (int lane = 0; lane < 3; lane++)
      for (int i = 0; i < rcu_pkg::RAYS; i++) begin
        rcu_ray ray;
        ray = lane == 2 ? short_ray : slow;
        ray.id = bench.take_id();
        if (lane == 2)
          short_ids.push_back(ray.id);
        bench.queue_ray(ray);
      end
    slow.id = bench.take_id();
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
    else if (bench.slow_bursts == 0 || bench.bursts.size() == 0)
      bench.fail("packing: the slow brick was no longer pending when the short rays had finished");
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
    bist_by_pin("BIST pin after a reset in its middle");
    send_volume(scene);
    send_rays(scene, 16, 80, 0);
    drain("after BIST interrupted by reset", 40000);

    // A core reset clears the result and the counters
    reset_pulse(1'b1, 1'b0, RESET_NS, 0.0, null);
    core_cycles(4);
    if (bist_done !== 1'b0)
      bench.fail("bist_done still high after rst_core_n");
    counter_report("counters after reset", active, issue, ready);
    for (int lane = 0; lane < 4; lane++)
      if (active[lane] != 0 || issue[lane] != 0 || ready[lane] != 0)
        bench.fail($sformatf("lane %0d counters not cleared by rst_core_n", lane));
    send_volume(scene);
    send_rays(scene, 8, 80, 0);
    drain("after reset", 40000);

    // Every SRAM's chip enable is off while test_mode is high, so a March run with test_mode
    // raised after its start reads back a constant word and must fail
    bist_with_dead_srams(scene);

    // Fail each SRAM alone in turn. A compare stuck at pass shows only when its own SRAM fails,
    // because bist_fail and the report give one bit for all 43.
    bist_fault_sweep(scene);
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
