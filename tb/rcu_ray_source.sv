// Ray and configuration stream source
module rcu_ray_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         tvalid,
  input  logic         tready,
  output logic [255:0] tdata,
  output logic         tuser,
  output logic         tlast
);
  import rcu_tb_pkg::*;

  rcu_beat offered;
  logic    reset_seen;
  logic    rst_q;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tuser = 1'b0;
    tlast = 1'b0;
    offered = null;
    reset_seen = 1'b0;
    rst_q = 1'b1;
  end

  always @(posedge clk) begin
    bit taken;
    bit falling;

    bench.core_cycle++;
    bench.core_edge_time = $realtime;

    // Check ready against reset. The synchronized reset takes effect at the first edge after
    // the pin falls, so ready is free in that edge and a beat taken there is dropped.
    falling = !rst_n && rst_q;
    rst_q = rst_n;
    if (!rst_n) begin
      reset_seen <= 1'b1;
      if (!falling && tready !== 1'b0)
        bench.fail($sformatf("s_ray_tready is %b while rst_core_n is low", tready));
    end else if (reset_seen && $isunknown(tready)) begin
      bench.fail("s_ray_tready is unknown after reset");
    end
    if (rst_n && tready === 1'b1 && bench.first_ready_after_reset < 0 && bench.core_reset_release_cycle >= 0)
      bench.first_ready_after_reset = bench.core_cycle;

    if (rst_n)
      bench.check_packet_wait(tready);

    // Take a handshake
    taken = tvalid && tready === 1'b1;
    if (taken && !rst_n) begin
      bench.dropped_beats++;
      offered = null;
    end else if (taken) begin
      bench.on_accept(offered);
      offered = null;
    end

    // Offer the next beat, and hold an offered one until it is taken
    if (offered == null && bench.beats.size() > 0 && !bench.random.chance(bench.source_gap_pct)) begin
      if (bench.beats[0].user || bench.outstanding() < bench.outstanding_limit)
        offered = bench.beats.pop_front();
    end
    bench.source_offering = offered != null;
    if (offered != null) begin
      tvalid <= 1'b1;
      tdata <= offered.data;
      tuser <= offered.user;
      tlast <= offered.last;
    end else begin
      tvalid <= 1'b0;
      tdata <= '0;
      tuser <= 1'b0;
      tlast <= 1'b0;
    end
  end

endmodule
