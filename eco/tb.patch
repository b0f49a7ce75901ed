--- a/tb/trombone_rcu_tb.sv
+++ b/tb/trombone_rcu_tb.sv
@@ -206,6 +206,49 @@
     if (m_refill_arvalid === 1'b1 && m_refill_arready === 1'b1 && longint'(m_refill_araddr >> 8) == watch_block)
       watch_ars++;
 
+  // Pin edge of the sweep, and what the ports did around it, each by the clk_core edge that
+  // made it. The pin is driven and the ports sampled on the falling edge, so that edge numbers
+  // count as in the interface's Memory BIST section.
+  longint     sweep_edge = -1;
+  bit         sweep_logging;
+  longint     result_edges[$];
+  logic [1:0] result_values[$];
+  logic [1:0] result_last;
+  longint     accept_edges[$];
+  bit         accept_rays[$];
+  int         accept_ids[$];
+  longint     record_edges[$];
+  int         record_ids[$];
+  bit         record_reports[$];
+
+  always @(negedge clk_core) begin
+    if (sweep_edge >= 0) begin
+      if (bench.core_cycle == sweep_edge - 1) begin
+        bist_start = 1'b1;
+      end else if (bench.core_cycle == sweep_edge + 2) begin
+        bist_start = 1'b0;
+        sweep_edge = -1;
+      end
+    end
+    if (sweep_logging) begin
+      if ({bist_done, bist_fail} !== result_last) begin
+        result_edges.push_back(bench.core_cycle);
+        result_values.push_back({bist_done, bist_fail});
+      end
+      if (s_ray_tvalid === 1'b1 && s_ray_tready === 1'b1) begin
+        accept_edges.push_back(bench.core_cycle + 1);
+        accept_rays.push_back(!s_ray_tuser);
+        accept_ids.push_back(s_ray_tuser ? -1 : int'(s_ray_tdata[15:0]));
+      end
+      if (m_hit_tvalid === 1'b1 && m_hit_tready === 1'b1) begin
+        record_edges.push_back(bench.core_cycle + 1);
+        record_ids.push_back(int'(m_hit_tdata[15:0]));
+        record_reports.push_back(m_hit_tdata[61:60] == STATUS_REPORT);
+      end
+    end
+    result_last = {bist_done, bist_fail};
+  end
+
   // Helpers
 
   task automatic core_cycles(int count);
@@ -1234,6 +1277,8 @@
     send_rays(scene, 8, 80, 0);
     drain("after reset", 40000);
     bist_pin_timed("BIST pin on a quiet cluster");
+    bist_edge_sweep(scene);
+    bist_edge_ignored(scene);
 
     // Every SRAM's chip enable is off while test_mode is high, so a March run with test_mode
     // raised after its start reads back a constant word and must fail
@@ -1303,6 +1348,352 @@
       progress($sformatf("%s: bist_done at edge %0d, bist_fail 0", what, rise));
   endtask
 
+  // Offset of a pin edge from the rise of bist_done, with its sign
+  function automatic string offset_name(int offset);
+    return offset < 0 ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
+  endfunction
+
+  // Changes of bist_done and bist_fail from the log, as edge and value
+  function automatic string result_text(int first);
+    string text;
+    text = "";
+    for (int i = first; i < result_edges.size(); i++)
+      text = {text, $sformatf(" %0d:%b%b", result_edges[i], result_values[i][1], result_values[i][0])};
+    return text == "" ? " none" : text;
+  endfunction
+
+  // Check one run in the log: bist_done falls at a given edge, or after every ray taken before
+  // it has its record, and rises with bist_fail RUN_EDGES later. Returns the rise, or -1.
+  function automatic longint check_run(string what, int index, longint exact_fall, bit fail_value,
+                                       ref string problem);
+    localparam int RUN_EDGES = 2574;
+    longint fall;
+    longint rise;
+    logic [1:0] fall_value;
+    logic [1:0] rise_value;
+    if (problem != "")
+      return -1;
+    if (index + 1 >= result_edges.size()) begin
+      problem = $sformatf("%s: expected a run, bist_done falling%s, saw changes%s", what,
+                          exact_fall >= 0 ? $sformatf(" at edge %0d", exact_fall) : "", result_text(index));
+      return -1;
+    end
+    fall = result_edges[index];
+    fall_value = result_values[index];
+    rise = result_edges[index + 1];
+    rise_value = result_values[index + 1];
+    if (fall_value != 2'b00 || (exact_fall >= 0 && fall != exact_fall)) begin
+      problem = $sformatf("%s: expected bist_done to fall%s, saw changes%s", what,
+                          exact_fall >= 0 ? $sformatf(" at edge %0d", exact_fall) : "", result_text(index));
+      return -1;
+    end
+
+    // A run starts only once the rays taken before it have left their records
+    foreach (accept_edges[i]) begin
+      if (accept_rays[i] && accept_edges[i] < fall) begin
+        longint left;
+        left = -1;
+        foreach (record_edges[j])
+          if (!record_reports[j] && record_ids[j] == accept_ids[i] && record_edges[j] > accept_edges[i])
+            left = record_edges[j];
+        if (left < 0 || left >= fall) begin
+          problem = $sformatf("%s: bist_done fell at edge %0d while ray %0d, taken at edge %0d, had no record (record at edge %0d); expected the run to wait for it",
+                              what, fall, accept_ids[i], accept_edges[i], left);
+          return -1;
+        end
+      end
+
+      // No beat is taken while the run waits or runs, or in the two edges after it
+      if (accept_edges[i] >= fall && accept_edges[i] <= rise + 2) begin
+        problem = $sformatf("%s: a beat was taken at edge %0d, inside the run from edge %0d to %0d", what,
+                            accept_edges[i], fall, rise);
+        return -1;
+      end
+    end
+    if (rise != fall + RUN_EDGES || rise_value != {1'b1, fail_value}) begin
+      problem = $sformatf("%s: expected bist_done and bist_fail %b to rise at edge %0d, %0d after the fall, saw changes%s",
+                          what, fail_value, fall + RUN_EDGES, RUN_EDGES, result_text(index + 1));
+      return -1;
+    end
+    return rise;
+  endfunction
+
+  // First beat taken after an edge, or -1
+  function automatic longint first_accept(longint after);
+    foreach (accept_edges[i])
+      if (accept_edges[i] > after)
+        return accept_edges[i];
+    return -1;
+  endfunction
+
+  // A bist_start edge in every cycle from 4 before to 4 after the edge at which bist_done rises,
+  // once after a run started by packet and once after the run by pin that follows it. A ray, a
+  // counter report and a ray wait in the stream behind the packet.
+  task automatic bist_edge_sweep(rcu_scene scene);
+    localparam int RUN_EDGES = 2574;
+    for (int offset = -4; offset <= 4; offset++) begin
+      bit faulty;
+      bit [127:0] taken[4];
+      longint packet_fall;
+      longint packet_rise;
+      longint pin_fall;
+      longint pin_rise;
+      longint settled;
+      string packet_problem;
+      string pin_problem;
+      int errors;
+      int runs;
+      errors = bench.errors;
+      packet_problem = "";
+      pin_problem = "";
+
+      // Fail every other packet run, so that bist_fail changes too
+      faulty = offset % 2 != 0;
+      if (faulty)
+        plant_fault("u_queue*u_macro", scene.random.below(64), scene.random.below(256), scene.random.chance(50));
+      bench.queue_config(256'h02);
+      bench.queue_ray(mixed_ray(scene, 80, 0));
+      bench.queue_config(256'h03);
+      bench.queue_ray(mixed_ray(scene, 80, 0));
+
+      // Wait for the packet's run to start, and place the edge from its fall
+      result_edges.delete();
+      result_values.delete();
+      accept_edges.delete();
+      accept_rays.delete();
+      accept_ids.delete();
+      record_edges.delete();
+      record_ids.delete();
+      record_reports.delete();
+      sweep_logging = 1'b1;
+      for (int i = 0; i < 40000 && result_edges.size() == 0; i++) begin
+        @(negedge clk_core);
+
+        // Drop the end of the last run, if the log caught it
+        if (result_edges.size() > 0 && result_values[0][1] !== 1'b0) begin
+          void'(result_edges.pop_front());
+          void'(result_values.pop_front());
+        end
+      end
+      if (result_edges.size() == 0 || result_values[0] != 2'b00) begin
+        bench.fail($sformatf("BIST edge sweep, offset %s: expected the BIST packet to start a run within 40000 cycles, saw changes%s",
+                             offset_name(offset), result_text(0)));
+        sweep_logging = 1'b0;
+        return;
+      end
+      packet_fall = result_edges[0];
+      sweep_edge = packet_fall + RUN_EDGES + offset;
+
+      // Clear the fault once the packet's run has ended, then place the second edge from the
+      // fall of the run that follows
+      pin_fall = -1;
+      settled = -1;
+      for (int i = 0; i < 60000 && settled < 0; i++) begin
+        @(negedge clk_core);
+        if (faulty && bist_done === 1'b1)
+          rcu_sram_fault_pkg::clear();
+        if (pin_fall < 0 && result_edges.size() >= 3 && result_values[2] == 2'b00) begin
+          pin_fall = result_edges[2];
+          sweep_edge = pin_fall + RUN_EDGES + offset;
+        end
+
+        // Settled once the traffic is through, every report is in, and neither bist_done, the
+        // stream nor the records have changed for longer than a run takes to start
+        if (bench.beats.size() == 0 && !bench.source_offering && bench.outstanding() == 0 &&
+            bench.reports.size() >= 5 && bist_done === 1'b1 && sweep_edge < 0 &&
+            result_values[result_values.size() - 1][1] === 1'b1 &&
+            bench.core_cycle > result_edges[result_edges.size() - 1] + 30 &&
+            bench.core_cycle > accept_edges[accept_edges.size() - 1] + 30 &&
+            bench.core_cycle > record_edges[record_edges.size() - 1] + 30)
+          settled = bench.core_cycle;
+      end
+      sweep_logging = 1'b0;
+      bist_start = 1'b0;
+      sweep_edge = -1;
+      if (faulty)
+        rcu_sram_fault_pkg::clear();
+      if (settled < 0)
+        bench.fail($sformatf("BIST edge sweep, offset %s: not settled within 60000 cycles: %0d beats, %0d rays, %0d reports, bist_done %b, changes%s",
+                             offset_name(offset), bench.beats.size() + int'(bench.source_offering), bench.outstanding(),
+                             bench.reports.size(), bist_done, result_text(0)));
+
+      // Packet's run, its report and the run by pin that always follows
+      packet_rise = check_run($sformatf("BIST edge sweep, offset %s after a packet-started run", offset_name(offset)), 0,
+                              packet_fall, faulty, packet_problem);
+      if (packet_rise >= 0) begin
+        bit report_seen;
+        report_seen = 1'b0;
+        foreach (record_edges[i])
+          if (record_reports[i] && !report_seen) begin
+            report_seen = 1'b1;
+            if (record_edges[i] != packet_rise + 2)
+              packet_problem = $sformatf("BIST edge sweep, offset %s after a packet-started run: expected its BIST report taken at edge %0d, 2 after bist_done rose at %0d, saw it at edge %0d",
+                                         offset_name(offset), packet_rise + 2, packet_rise, record_edges[i]);
+          end
+        if (!report_seen)
+          packet_problem = $sformatf("BIST edge sweep, offset %s after a packet-started run: no BIST report", offset_name(offset));
+        pin_rise = check_run($sformatf("BIST edge sweep, offset %s after a packet-started run, the run by pin that follows",
+                                       offset_name(offset)), 2, first_accept(packet_rise) >= 0 && first_accept(packet_rise) < pin_fall ? -1 :
+                             packet_rise + (offset <= 1 ? 4 : offset + 3), 1'b0, packet_problem);
+      end
+      if (packet_problem == "" && offset <= 0 && first_accept(packet_rise) >= 0 && first_accept(packet_rise) < pin_rise + 3)
+        packet_problem = $sformatf("BIST edge sweep, offset %s after a packet-started run: a beat was taken at edge %0d, expected the stream held until edge %0d",
+                                   offset_name(offset), first_accept(packet_rise), pin_rise + 3);
+
+      // Edge around the end of the run by pin: inside it the edge is part of that run, from the
+      // edge at which bist_done rises on it starts a second run
+      if (packet_problem != "")
+        pin_problem = $sformatf("BIST edge sweep, offset %s after a pin-started run: not checked, because the run by pin before it failed",
+                                offset_name(offset));
+      else begin
+        runs = (result_edges.size() - 4) / 2;
+        if (runs != (offset >= 0 ? 1 : 0))
+          pin_problem = $sformatf("BIST edge sweep, offset %s after a pin-started run (bist_done rose at edge %0d, edge at %0d): expected %0d run to follow, saw %0d runs, changes%s",
+                                  offset_name(offset), pin_rise, pin_rise + offset, offset >= 0 ? 1 : 0, runs, result_text(3));
+        else if (runs == 0 && first_accept(pin_rise) >= 0 && first_accept(pin_rise) != pin_rise + 3)
+          pin_problem = $sformatf("BIST edge sweep, offset %s after a pin-started run: expected the first beat taken at edge %0d, 3 after bist_done rose, saw edge %0d",
+                                  offset_name(offset), pin_rise + 3, first_accept(pin_rise));
+        else if (runs == 1) begin
+          longint second_rise;
+          second_rise = check_run($sformatf("BIST edge sweep, offset %s after a pin-started run, the second run", offset_name(offset)), 4,
+                                  first_accept(packet_rise) >= 0 && first_accept(packet_rise) < result_edges[4] ? -1 :
+                                  pin_rise + offset + 3,
+                                  1'b0, pin_problem);
+          if (pin_problem == "" && offset == 0 && first_accept(pin_rise) >= 0 && first_accept(pin_rise) < second_rise + 3)
+            pin_problem = $sformatf("BIST edge sweep, offset %s after a pin-started run: a beat was taken at edge %0d, expected the stream held until edge %0d",
+                                    offset_name(offset), first_accept(pin_rise), second_rise + 3);
+        end
+      end
+
+      // Reports of the packets, and the rays' records, which the bench has checked as they left
+      take_reports(1, 100, taken);
+      if (packet_problem == "" && (taken[0][61:60] != STATUS_REPORT || taken[0][67:64] != 4'd1 || taken[0][68] != faulty))
+        packet_problem = $sformatf("BIST edge sweep, offset %s after a packet-started run: expected a BIST report with result %0d, saw 0x%032h",
+                                   offset_name(offset), faulty, taken[0]);
+      take_reports(4, 100, taken);
+      if (bench.errors != errors && packet_problem == "" && pin_problem == "")
+        pin_problem = $sformatf("BIST edge sweep, offset %s: records or reports wrong or missing, as above", offset_name(offset));
+      if (packet_problem != "")
+        bench.fail(packet_problem);
+      if (pin_problem != "")
+        bench.fail(pin_problem);
+      if (packet_problem == "" && pin_problem == "")
+        progress($sformatf("BIST edge sweep, offset %s: packet run done at edge %0d with bist_fail %0d, pin run from %0d to %0d, runs after it %0d, traffic through",
+                           offset_name(offset), packet_rise, faulty, pin_fall, pin_rise, runs));
+    end
+  endtask
+
+  // Watch s_ray_tready and bist_done on the falling edges after edges first to last: the stream
+  // is held while a pin request waits, so ready high throughout means no run is pending
+  task automatic watch_no_run(string what, longint first, longint last, logic done_value);
+    while (bench.core_cycle < last) begin
+      @(negedge clk_core);
+      if (bench.core_cycle >= first && (s_ray_tready !== 1'b1 || bist_done !== done_value)) begin
+        bench.fail($sformatf("%s: expected no run, s_ray_tready 1 and bist_done %b to edge %0d, saw s_ray_tready %b bist_done %b at edge %0d",
+                             what, done_value, last, s_ray_tready, bist_done, bench.core_cycle));
+        return;
+      end
+    end
+    progress($sformatf("%s: no run", what));
+  endtask
+
+  // Watch a run started by an edge: the stream held from edge held, bist_done rising at edge rise
+  task automatic watch_run(string what, longint held, longint rise);
+    while (bench.core_cycle < rise) begin
+      @(negedge clk_core);
+      if (bench.core_cycle >= held && s_ray_tready !== 1'b0) begin
+        bench.fail($sformatf("%s: expected s_ray_tready low from edge %0d to %0d, saw it high at edge %0d", what, held,
+                             rise, bench.core_cycle));
+        return;
+      end
+      if (bist_done !== (bench.core_cycle >= rise)) begin
+        bench.fail($sformatf("%s: expected bist_done to rise at edge %0d, saw bist_done %b at edge %0d", what, rise,
+                             bist_done, bench.core_cycle));
+        return;
+      end
+    end
+    progress($sformatf("%s: bist_done rose at edge %0d", what, rise));
+  endtask
+
+  // Apply rst_core_n between two rising edges of clk_core, off the edges of clk_noc
+  task automatic core_reset_between_edges();
+    @(negedge clk_core);
+    clear_of_edges();
+    rst_core_n = 1'b0;
+    bench.on_core_reset();
+  endtask
+
+  task automatic core_release_between_edges();
+    @(negedge clk_core);
+    clear_of_edges();
+    rst_core_n = 1'b1;
+    counters_cleared_cycle = bench.core_cycle;
+  endtask
+
+  // Edges that start no run, each beside the first edge that does: test_mode high at the edge
+  // after the edge, and an edge whose next edge falls in the core reset
+  task automatic bist_edge_ignored(rcu_scene scene);
+    localparam int DONE_EDGE = 2577;
+    longint edge_number;
+    longint release_edge;
+
+    // Raise test_mode for the edge after the edge only, then for the edge itself only
+    @(negedge clk_core);
+    bist_start = 1'b1;
+    edge_number = bench.core_cycle + 1;
+    @(negedge clk_core);
+    test_mode = 1'b1;
+    @(negedge clk_core);
+    test_mode = 1'b0;
+    @(negedge clk_core);
+    bist_start = 1'b0;
+    watch_no_run("BIST pin edge with test_mode 1 at the edge after it", edge_number, edge_number + 30, 1'b1);
+    @(negedge clk_core);
+    bist_start = 1'b1;
+    test_mode = 1'b1;
+    edge_number = bench.core_cycle + 1;
+    @(negedge clk_core);
+    test_mode = 1'b0;
+    core_cycles(2);
+    @(negedge clk_core);
+    bist_start = 1'b0;
+    watch_run("BIST pin edge with test_mode 1 at that edge only", edge_number + 2, edge_number + DONE_EDGE);
+    core_cycles(100);
+
+    // An edge just before rst_core_n falls, and one at the first edge after it rises
+    @(negedge clk_core);
+    bist_start = 1'b1;
+    core_reset_between_edges();
+    core_cycles(2);
+    @(negedge clk_core);
+    bist_start = 1'b0;
+    core_cycles(32);
+    core_release_between_edges();
+    bist_start = 1'b1;
+    release_edge = bench.core_cycle;
+    core_cycles(3);
+    @(negedge clk_core);
+    bist_start = 1'b0;
+    watch_no_run("BIST pin edges before rst_core_n falls and at the first edge after it rises", release_edge + 2,
+                 release_edge + 40, 1'b0);
+
+    // Check that the second edge after rst_core_n rises starts a run
+    core_reset_between_edges();
+    core_cycles(34);
+    core_release_between_edges();
+    release_edge = bench.core_cycle;
+    @(negedge clk_core);
+    bist_start = 1'b1;
+    core_cycles(3);
+    @(negedge clk_core);
+    bist_start = 1'b0;
+    edge_number = release_edge + 2;
+    watch_run("BIST pin edge at the second edge after rst_core_n rises", edge_number + 2, edge_number + DONE_EDGE);
+    send_volume(scene);
+    send_rays(scene, 8, 80, 0);
+    drain("after the ignored BIST pin edges", 40000);
+  endtask
+
   // BIST by packet with every SRAM held inert, then a clean run by pin
   task automatic bist_with_dead_srams(rcu_scene scene);
     bit [127:0] taken[4];
