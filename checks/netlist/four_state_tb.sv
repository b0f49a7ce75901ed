// Four-state reset testbench
`timescale 1ns/1ps

`define LANE_CONTROL(lane) { \
  dut.lane.busy, dut.lane.ray_ready, dut.lane.ray_credit, dut.lane.hit_valid, \
  dut.lane.l2_req_valid, dut.lane.inval_ack, dut.lane.bist_done, dut.lane.bist_fail, \
  dut.lane.clk_core, dut.lane.rst_n, dut.lane.wake, dut.lane.ray_valid, dut.lane.hit_ready, \
  dut.lane.l2_req_ready, dut.lane.l2_rsp_valid, dut.lane.inval_req, dut.lane.report_req, \
  dut.lane.bist_start, dut.lane.test_mode, dut.lane.scan_en}

module four_state_tb;

  localparam real CORE_PERIOD = 0.941176;
  localparam real NOC_PERIOD = 1.0;
  localparam int RESET_CYCLES = 32;
  localparam int WATCH_CYCLES = 200;
  localparam int BEAT_TIMEOUT = 200;
  localparam int BIST_TIMEOUT = 8000;
  localparam int TOP_SIGNALS = 7;
  localparam int LANE_SIGNALS = 20;
  localparam int LANES = 4;
  localparam int SIGNALS = TOP_SIGNALS + LANES * LANE_SIGNALS;

  logic         clk_core = 1'b0;
  logic         clk_noc = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_noc_n = 1'b0;
  logic         s_ray_tvalid = 1'b0;
  logic         s_ray_tready;
  logic [255:0] s_ray_tdata = '0;
  logic         s_ray_tuser = 1'b0;
  logic         s_ray_tlast = 1'b0;
  logic         m_hit_tvalid;
  logic         m_hit_tready = 1'b1;
  logic [127:0] m_hit_tdata;
  logic         m_hit_tlast;
  logic         m_refill_arvalid;
  logic         m_refill_arready = 1'b1;
  logic [39:0]  m_refill_araddr;
  logic [1:0]   m_refill_arid;
  logic [7:0]   m_refill_arlen;
  logic [2:0]   m_refill_arsize;
  logic [1:0]   m_refill_arburst;
  logic         m_refill_rvalid = 1'b0;
  logic         m_refill_rready;
  logic [127:0] m_refill_rdata = '0;
  logic [1:0]   m_refill_rid = '0;
  logic [1:0]   m_refill_rresp = '0;
  logic         m_refill_rlast = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  trombone_rcu dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(NOC_PERIOD / 2) clk_noc = ~clk_noc;

  // Control signals, top ports first, then each lane's boundary
  wire [SIGNALS-1:0] control = {
    `LANE_CONTROL(u_lane3), `LANE_CONTROL(u_lane2), `LANE_CONTROL(u_lane1), `LANE_CONTROL(u_lane0),
    bist_fail, bist_done, m_refill_rready, m_refill_arvalid, m_hit_tlast, m_hit_tvalid, s_ray_tready};

  string names [SIGNALS];
  string top_names [TOP_SIGNALS] = '{
    "s_ray_tready", "m_hit_tvalid", "m_hit_tlast", "m_refill_arvalid", "m_refill_rready",
    "bist_done", "bist_fail"};
  string lane_names [LANE_SIGNALS] = '{
    "busy", "ray_ready", "ray_credit", "hit_valid", "l2_req_valid", "inval_ack", "bist_done",
    "bist_fail", "clk_core", "rst_n", "wake", "ray_valid", "hit_ready", "l2_req_ready",
    "l2_rsp_valid", "inval_req", "report_req", "bist_start", "test_mode", "scan_en"};

  int unknown_count [SIGNALS];
  int phase_first [SIGNALS];
  int phase_count [SIGNALS];
  int phase_cycles = 0;
  int watched_cycles = 0;
  bit watching = 1'b0;
  int reset_faults = 0;
  int stimulus_faults = 0;
  int records = 0;
  string phase = "power-up";

  // Name every bit of the control vector
  initial begin
    for (int index = 0; index < TOP_SIGNALS; index++) begin
      names[index] = top_names[index];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < LANE_SIGNALS; index++) begin
        names[TOP_SIGNALS + lane * LANE_SIGNALS + index] =
          $sformatf("u_lane%0d.%s", lane, lane_names[LANE_SIGNALS - 1 - index]);
      end
    end
  end

  // Look at every control signal once a cycle, with the clocks high
  always @(posedge clk_core) begin
    #(CORE_PERIOD / 4);
    if (watching) begin
      phase_cycles++;
      watched_cycles++;
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(control[index])) begin
          phase_count[index]++;
          if (phase_first[index] == 0) begin
            phase_first[index] = phase_cycles;
          end
        end
      end
    end
  end

  // Count the records taken
  always @(posedge clk_core) begin
    if (m_hit_tvalid === 1'b1 && m_hit_tready) begin
      records++;
    end
  end

  task automatic start_watch(string name);
    phase = name;
    phase_cycles = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      phase_first[index] = 0;
      phase_count[index] = 0;
    end
    watching = 1'b1;
  endtask

  // Name each unknown signal with its first cycle in the phase
  task automatic stop_watch();
    watching = 1'b0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (phase_count[index] != 0) begin
        $display("four state: %s unknown in %0d of %0d cycles %s, first in cycle %0d",
                 names[index], phase_count[index], phase_cycles, phase, phase_first[index]);
        unknown_count[index] += phase_count[index];
      end
    end
  endtask

  // Count clk_core edges since rst_core_n fell
  // The handshakes fall at the first edge of their own clock in a reset.
  int core_edges_in_reset = 0;
  always @(posedge clk_core)
    core_edges_in_reset = rst_core_n ? 0 : core_edges_in_reset + 1;

  // Hold one or both resets for exactly the minimum length, from one clk_noc
  // falling edge to another, and check the port handshakes meanwhile
  task automatic reset_pulse(bit core, bit noc, string name);
    realtime start;
    @(negedge clk_noc);
    start = $realtime;
    if (core) rst_core_n = 1'b0;
    if (noc) rst_noc_n = 1'b0;
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(posedge clk_noc);
      #(NOC_PERIOD / 4);
      if (cycle == 1) begin
        $display("four state: %0d of %0d control signals unknown in the first cycle of %s",
                 $countbits(control, 1'bx, 1'bz), SIGNALS, name);
      end
      if (!rst_core_n && core_edges_in_reset > 0 && (s_ray_tready !== 1'b0 || m_hit_tvalid !== 1'b0)) begin
        $display("four state: s_ray_tready %b, m_hit_tvalid %b in cycle %0d of %s, expected 0",
                 s_ray_tready, m_hit_tvalid, cycle, name);
        reset_faults++;
      end
      if (!rst_noc_n && (m_refill_arvalid !== 1'b0 || m_refill_rready !== 1'b0)) begin
        $display("four state: m_refill_arvalid %b, m_refill_rready %b in cycle %0d of %s, expected 0",
                 m_refill_arvalid, m_refill_rready, cycle, name);
        reset_faults++;
      end
    end
    @(negedge clk_noc);
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;
    $display("four state: %s held for %0.3f ns", name, $realtime - start);
  endtask

  // Offer one beat until it is taken
  task automatic send_beat(logic user, logic [255:0] data);
    int waited;
    @(negedge clk_core);
    s_ray_tvalid = 1'b1;
    s_ray_tuser = user;
    s_ray_tdata = data;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (s_ray_tready !== 1'b1 && waited < BEAT_TIMEOUT);
    if (s_ray_tready !== 1'b1) begin
      $display("four state: a beat was not taken within %0d cycles %s", BEAT_TIMEOUT, phase);
      stimulus_faults++;
    end
    @(negedge clk_core);
    s_ray_tvalid = 1'b0;
  endtask

  // Ray that ends as a miss at once, because it starts past its end
  function automatic logic [255:0] empty_ray(int id);
    logic [255:0] data;
    data = '0;
    data[15:0] = 16'(id);
    data[203:184] = 20'h00400;
    data[223:204] = 20'h00100;
    return data;
  endfunction

  // Configuration packet with its opcode only
  function automatic logic [255:0] packet(logic [7:0] opcode);
    logic [255:0] data;
    data = '0;
    data[7:0] = opcode;
    return data;
  endfunction

  initial begin
    int unknown_total;
    int unknown_signals;
    int waited;

    // Start from unknown flops with both resets low
    $display("four state: both resets low from power-up for %0d clk_noc cycles", RESET_CYCLES);
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(posedge clk_noc);
      #(NOC_PERIOD / 4);
      if (cycle == 1) begin
        $display("four state: %0d of %0d control signals unknown in the first cycle of power-up",
                 $countbits(control, 1'bx, 1'bz), SIGNALS);
      end
    end
    @(negedge clk_noc);
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;
    $display("four state: power-up reset held for %0.3f ns", $realtime);
    start_watch("after the power-up reset");
    repeat (WATCH_CYCLES) @(posedge clk_core);
    stop_watch();

    // Run packets, rays and a BIST run from the pin
    $display("four state: volume setup, 8 rays, counter report and BIST");
    start_watch("during traffic");
    send_beat(1'b1, packet(8'h01));
    for (int ray = 0; ray < 8; ray++) begin
      send_beat(1'b0, empty_ray(ray));
    end
    send_beat(1'b1, packet(8'h03));
    repeat (WATCH_CYCLES) @(posedge clk_core);
    $display("four state: %0d records taken", records);
    @(negedge clk_core);
    bist_start = 1'b1;
    repeat (4) @(negedge clk_core);
    bist_start = 1'b0;
    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (bist_done !== 1'b1) begin
      $display("four state: BIST gave no bist_done within %0d cycles", BIST_TIMEOUT);
      stimulus_faults++;
    end else begin
      $display("four state: bist_done after %0d cycles, bist_fail %b", waited, bist_fail);
    end
    stop_watch();

    // Reset each domain alone with rays in flight, then both
    for (int sequence_index = 0; sequence_index < 3; sequence_index++) begin
      string name;
      bit core;
      bit noc;
      core = sequence_index != 1;
      noc = sequence_index != 0;
      name = core && noc ? "both resets" : (core ? "rst_core_n alone" : "rst_noc_n alone");
      send_beat(1'b1, packet(8'h01));
      for (int ray = 0; ray < 4; ray++) begin
        send_beat(1'b0, empty_ray(16 + ray));
      end
      reset_pulse(core, noc, name);
      start_watch($sformatf("after %s", name));
      repeat (WATCH_CYCLES) @(posedge clk_core);
      stop_watch();
    end

    // Summarize by signal
    unknown_total = 0;
    unknown_signals = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] != 0) begin
        unknown_total += unknown_count[index];
        unknown_signals++;
      end
    end
    if (unknown_total == 0 && reset_faults == 0 && stimulus_faults == 0) begin
      $display("four state: PASS, %0d control signals known in all %0d cycles watched after 4 resets and in traffic",
               SIGNALS, watched_cycles);
    end else begin
      $display("four state: FAIL, %0d signals unknown (%0d samples), %0d handshakes not low in reset, %0d stimulus faults",
               unknown_signals, unknown_total, reset_faults, stimulus_faults);
      $fatal(1);
    end
    $finish;
  end

endmodule
