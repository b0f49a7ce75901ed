// Trombone-RCU testbench state and scoreboard
package rcu_tb_pkg;
  import rcu_model_pkg::*;
  import rcu_scene_pkg::*;

  localparam int MISMATCH_TRACES = 3;
  localparam int MAX_ERRORS = 40;
  localparam longint T_END_LIMIT = (64'sd1 << 20) - (64'sd1 << 15);

  class rcu_beat;
    bit [255:0] data;
    bit user;
    bit last;

    function new(bit [255:0] data, bit user, bit last);
      this.data = data;
      this.user = user;
      this.last = last;
    endfunction
  endclass

  class rcu_burst;
    int id;
    longint address;
    bit [127:0] beats[16];
    bit [1:0] resp[16];
    int next_beat;
    longint ready_cycle;
    bit drain;
    bit error;
  endclass

  class rcu_bench;
    rcu_random random;
    rcu_memory memory;
    rcu_model model;
    rcu_volume_t volume;
    int errors;
    int traces;

    // Ray source
    rcu_beat beats[$];
    int source_gap_pct;
    int outstanding_limit;
    bit source_offering;
    longint accept_sequence;
    longint first_accept_cycle;
    longint last_accept_cycle;
    longint core_reset_release_cycle;
    longint first_accept_after_reset;
    longint first_ready_after_reset;
    longint packet_wait_sequence;
    longint packet_wait_cycle;
    string packet_wait_name;
    int packet_wait_ahead;

    // Scoreboard
    bit [127:0] expected[int];
    bit [255:0] descriptors[int];
    rcu_volume_t ray_volume[int];
    longint ray_sequence[int];
    longint ray_accept_cycle[int];
    bit finished[int];
    bit dropped[int];
    bit [127:0] reports[$];
    longint report_sequence[$];
    longint reports_requested;
    int next_ray_id;
    int accepted_rays;
    int records;
    int hits;
    int misses;
    int error_records;
    int dropped_rays;
    int dropped_beats;
    int model_samples;
    int model_descents;
    int model_across;
    longint last_record_cycle;

    // Hit sink
    int sink_ready_pct;
    bit sink_stall;

    // Refill memory
    int latency_low;
    int latency_high;
    bit slow_blocks[longint];
    int slow_bursts;
    int slow_low;
    int slow_high;
    bit slow_held;
    int arready_pct;
    bit arready_hold;
    int rvalid_pct;
    bit reorder;
    int error_modes;
    rcu_burst bursts[$];
    int ar_count;
    int beat_count;
    int error_bursts;
    int drained_bursts;
    int dropped_bursts;
    int ar_stall_cycles;
    int most_outstanding;

    // Clocks
    longint core_cycle;
    longint noc_cycle;
    realtime core_edge_time;
    realtime noc_edge_time;
    realtime core_period;
    realtime noc_period;

    function new(longint unsigned seed);
      longint unsigned start;
      start = seed ^ 64'h5EED;
      random = new(start);
      memory = new();
      model = new(memory);
      volume = volume_reset();
      errors = 0;
      traces = 0;
      source_gap_pct = 0;
      outstanding_limit = 1 << 30;
      source_offering = 0;
      accept_sequence = 0;
      first_accept_cycle = -1;
      last_accept_cycle = -1;
      core_reset_release_cycle = -1;
      first_accept_after_reset = -1;
      first_ready_after_reset = -1;
      packet_wait_sequence = -1;
      packet_wait_cycle = -1;
      packet_wait_name = "";
      packet_wait_ahead = 0;
      reports_requested = 0;
      next_ray_id = 1;
      accepted_rays = 0;
      records = 0;
      hits = 0;
      misses = 0;
      error_records = 0;
      dropped_rays = 0;
      dropped_beats = 0;
      model_samples = 0;
      model_descents = 0;
      model_across = 0;
      last_record_cycle = 0;
      sink_ready_pct = 100;
      sink_stall = 0;
      latency_low = 8;
      latency_high = 24;
      slow_bursts = 0;
      slow_low = 0;
      slow_high = 0;
      slow_held = 0;
      arready_pct = 100;
      arready_hold = 0;
      rvalid_pct = 100;
      reorder = 0;
      error_modes = 1;
      ar_count = 0;
      beat_count = 0;
      error_bursts = 0;
      drained_bursts = 0;
      dropped_bursts = 0;
      ar_stall_cycles = 0;
      most_outstanding = 0;
      core_cycle = 0;
      noc_cycle = 0;
      core_edge_time = 0;
      noc_edge_time = 0;
      core_period = 1.0;
      noc_period = 1.0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= MAX_ERRORS)
        $display("[%0t] ERROR: %s", $realtime, text);
    endfunction

    // Scene in use by the model and the memory
    function void use_memory(rcu_memory memory);
      this.memory = memory;
      model.memory = memory;
    endfunction

    function int take_id();
      int id;
      id = next_ray_id;
      next_ray_id++;
      if (next_ray_id >= 16'hFFFF)
        next_ray_id = 1;
      return id;
    endfunction

    function int outstanding();
      return expected.size();
    endfunction

    // Ray source side
    function void queue_ray(rcu_ray ray);
      rcu_beat beat;
      bit [255:0] data;
      bit last;

      // Keep to the descriptor rule on t_end
      if (ray.t_end >= T_END_LIMIT)
        fail($sformatf("ray %0d has t_end 0x%05h, outside the descriptor rule", ray.id, ray.t_end));

      // Pass a variable to new: Verilator 5.046 gives every call result in new's arguments the same value
      data = ray.pack();
      last = random.chance(50);
      beat = new(data, 1'b0, last);
      beats.push_back(beat);
    endfunction

    function void queue_config(bit [255:0] data);
      rcu_beat beat;
      beat = new(data, 1'b1, 1'b1);
      beats.push_back(beat);
    endfunction

    function void on_accept(rcu_beat beat);
      accept_sequence++;
      last_accept_cycle = core_cycle;
      if (first_accept_cycle < 0)
        first_accept_cycle = core_cycle;
      if (first_accept_after_reset < 0 && core_reset_release_cycle >= 0)
        first_accept_after_reset = core_cycle;
      if (beat.user) begin
        if (beat.data[7:0] inside {8'h01, 8'h02, 8'h03}) begin
          packet_wait_sequence = accept_sequence;
          packet_wait_cycle = core_cycle;
          packet_wait_name = beat.data[7:0] == 8'h01 ? "volume setup" : beat.data[7:0] == 8'h02 ? "BIST start" : "counter report";
          packet_wait_ahead = outstanding();
        end
        case (beat.data[7:0])
          8'h01: begin
            volume = volume_from_packet(beat.data);
            model.volume = volume;
          end
          8'h02, 8'h03: begin
            reports_requested++;
            report_sequence.push_back(accept_sequence);
          end
          default: ;
        endcase
      end else begin
        int id;
        bit [127:0] record;
        id = int'(beat.data[15:0]);
        if (expected.exists(id))
          fail($sformatf("ray ID %0d sent again while outstanding", id));
        model.volume = volume;
        record = model.walk(beat.data);
        expected[id] = record;
        descriptors[id] = beat.data;
        ray_volume[id] = volume;
        ray_sequence[id] = accept_sequence;
        ray_accept_cycle[id] = core_cycle;
        if (finished.exists(id))
          finished.delete(id);
        if (dropped.exists(id))
          dropped.delete(id);
        accepted_rays++;
        model_samples += model.samples;
        model_descents += model.descents;
        model_across += model.gathers_across;
      end
    endfunction

    // A waiting packet holds the stream until every ray accepted ahead of it has its record
    function void check_packet_wait(logic ready);
      int ahead;
      if (packet_wait_sequence < 0 || ready !== 1'b1)
        return;
      ahead = 0;
      foreach (expected[id])
        if (ray_sequence[id] < packet_wait_sequence)
          ahead++;
      if (ahead > 0)
        fail($sformatf("s_ray_tready is high %0d cycles after a %s packet was taken, while %0d of the %0d rays accepted ahead of it have no record; expected low until the packet has acted",
                       core_cycle - packet_wait_cycle, packet_wait_name, ahead, packet_wait_ahead));
      packet_wait_sequence = -1;
    endfunction

    // Core reset: rays in flight give no record
    function void on_core_reset();
      packet_wait_sequence = -1;
      foreach (expected[id]) begin
        dropped[id] = 1'b1;
        dropped_rays++;
      end
      expected.delete();
      reports.delete();
      report_sequence.delete();
      volume = volume_reset();
      model.volume = volume;
    endfunction

    // Hit sink side
    function void on_record(bit [127:0] record, bit last);
      int id;
      records++;
      last_record_cycle = core_cycle;
      if (last !== 1'b1)
        fail($sformatf("m_hit_tlast is %b with record %s", last, record_text(record)));
      if (record[61:60] == STATUS_REPORT) begin
        on_report(record);
        return;
      end
      id = int'(record[15:0]);
      if (!expected.exists(id)) begin
        if (dropped.exists(id))
          fail($sformatf("record for ray %0d, which a core reset dropped: %s", id, record_text(record)));
        else if (finished.exists(id))
          fail($sformatf("second record for ray %0d: %s", id, record_text(record)));
        else
          fail($sformatf("record for ray %0d, which was never accepted: %s", id, record_text(record)));
        return;
      end
      if (record !== expected[id])
        mismatch(id, record);
      case (record[61:60])
        STATUS_HIT: hits++;
        STATUS_MISS: misses++;
        default: error_records++;
      endcase
      expected.delete(id);
      finished[id] = 1'b1;
    endfunction

    function void mismatch(int id, bit [127:0] record);
      bit [127:0] want;
      string what;
      want = expected[id];
      what = "";
      if (want[61:60] != record[61:60])
        what = $sformatf("status %s, expected %s", status_name(record[61:60]), status_name(want[61:60]));
      else if (want[35:16] != record[35:16])
        what = $sformatf("depth 0x%05h, expected 0x%05h (crossing depth of the walk)", record[35:16], want[35:16]);
      else if (want[51:36] != record[51:36])
        what = $sformatf("distance %0d, expected %0d (interpolated D of the crossing sample)",
                         $signed(record[51:36]), $signed(want[51:36]));
      else if (want[59:52] != record[59:52])
        what = $sformatf("weight %0d, expected %0d (least of the eight weights)", record[59:52], want[59:52]);
      else
        what = $sformatf("bits that must be 0 are 0x%032h", record ^ want);
      fail($sformatf("ray %0d: %s; got %s; expected %s", id, what, record_text(record), record_text(want)));
      if (traces < MISMATCH_TRACES) begin
        traces++;
        $display("  descriptor 0x%064h", descriptors[id]);
        model.volume = ray_volume[id];
        model.trace = 1;
        void'(model.walk(descriptors[id]));
        model.trace = 0;
        model.volume = volume;
      end
    endfunction

    function void on_report(bit [127:0] record);
      longint order;
      if (record[15:0] != 16'hFFFF)
        fail($sformatf("report record with ID 0x%04h", record[15:0]));
      // Check the fields that each kind leaves at 0
      case (record[67:64])
        4'd1: begin
          if (record[59:16] != 0 || record[63:62] != 0 || record[127:69] != 0)
            fail($sformatf("BIST report has bits set outside its fields: 0x%032h", record));
        end
        4'd2: begin
          if (record[19:16] != 0 || record[59:48] != 0 || record[63:62] != 0 || record[71:70] != 0)
            fail($sformatf("counter report has bits set outside its fields: 0x%032h", record));
        end
        default: fail($sformatf("report record of kind %0d: 0x%032h", record[67:64], record));
      endcase
      if (report_sequence.size() == 0) begin
        fail($sformatf("report record with no report or BIST packet sent: 0x%032h", record));
      end else begin
        order = report_sequence[0];
        foreach (ray_sequence[id])
          if (expected.exists(id) && ray_sequence[id] < order)
            fail($sformatf("report record before the record of ray %0d, which was accepted ahead of the packet", id));
      end
      reports.push_back(record);
    endfunction

    // One packet's reports have been read
    function void report_done();
      if (report_sequence.size() > 0)
        void'(report_sequence.pop_front());
    endfunction

    function void summary(string heading);
      $display("%s: rays %0d, records %0d (hit %0d, miss %0d, error %0d), outstanding %0d, dropped %0d, beats taken at a reset %0d",
               heading, accepted_rays, records, hits, misses, error_records, expected.size(), dropped_rays, dropped_beats);
      $display("%s: refill AR %0d, beats %0d, error bursts %0d, drained %0d, dropped %0d, most outstanding %0d",
               heading, ar_count, beat_count, error_bursts, drained_bursts, dropped_bursts, most_outstanding);

      // Show how much the idle check saw, and fail a check that reached no cell
      while (rcu_idle_pkg::failures.size() > 0)
        fail(rcu_idle_pkg::failures.pop_front());
      $display("%s: idle: %0d stretches, %0d clk_core and %0d clk_noc cycles checked on %0d SRAMs and %0d clock gates, %0d found on",
               heading, rcu_idle_pkg::stretches, rcu_idle_pkg::core_cycles, rcu_idle_pkg::noc_cycles,
               rcu_idle_pkg::srams, rcu_idle_pkg::gates, rcu_idle_pkg::found_on);
      $display("%s: idle: latest enable off, in cycles after the last activity, by its cause: a record %0d, volume setup %0d, report %0d, BIST %0d, reset %0d",
               heading, rcu_idle_pkg::latest[rcu_idle_pkg::AFTER_RECORD], rcu_idle_pkg::latest[rcu_idle_pkg::AFTER_VOLUME],
               rcu_idle_pkg::latest[rcu_idle_pkg::AFTER_REPORT], rcu_idle_pkg::latest[rcu_idle_pkg::AFTER_BIST],
               rcu_idle_pkg::latest[rcu_idle_pkg::AFTER_RESET]);
      if (rcu_idle_pkg::core_cycles > 0 && rcu_idle_pkg::srams == 0)
        fail($sformatf("idle: %0d idle cycles, but no SRAM model checks its enables", rcu_idle_pkg::core_cycles));
      if (rcu_idle_pkg::core_cycles > 0 && $test$plusargs("idle_gates") && rcu_idle_pkg::gates == 0)
        fail($sformatf("idle: %0d idle cycles, but the check is bound to no clock gate", rcu_idle_pkg::core_cycles));
    endfunction
  endclass

  rcu_bench bench;

  // Counts of the lane monitor, in builds that bind it into the lanes
  int monitor_lanes = 0;
  longint monitor_samples[4];
  longint monitor_point_steps[4];
  longint monitor_point_descents[4];
  longint monitor_room_waits[4];

  function automatic void monitor_clear();
    for (int lane = 0; lane < 4; lane++) begin
      monitor_samples[lane] = 0;
      monitor_point_steps[lane] = 0;
      monitor_point_descents[lane] = 0;
      monitor_room_waits[lane] = 0;
    end
  endfunction

endpackage
