// Hit record sink
module rcu_hit_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  output logic         tready,
  input  logic [127:0] tdata,
  input  logic         tlast
);
  import rcu_tb_pkg::*;

  logic         waiting;
  logic [127:0] waiting_data;
  logic         reset_seen;
  logic         rst_q;

  initial begin
    tready = 1'b0;
    waiting = 1'b0;
    waiting_data = '0;
    reset_seen = 1'b0;
    rst_q = 1'b1;
  end

  always @(posedge clk) begin
    bit falling;

    // Check valid against reset, from the first edge after the pin falls
    falling = !rst_n && rst_q;
    rst_q = rst_n;
    if (!rst_n) begin
      reset_seen <= 1'b1;
      if (!falling && tvalid !== 1'b0)
        bench.fail($sformatf("m_hit_tvalid is %b while rst_core_n is low", tvalid));
      waiting <= 1'b0;
    end else if (reset_seen) begin
      if ($isunknown(tvalid))
        bench.fail("m_hit_tvalid is unknown after reset");

      // A record offered must stay until taken
      if (waiting && (tvalid !== 1'b1 || tdata !== waiting_data))
        bench.fail($sformatf("m_hit record changed or withdrawn before tready: was %s, now valid %b data 0x%032h",
                             rcu_model_pkg::record_text(waiting_data), tvalid, tdata));
      if (tvalid === 1'b1 && tready)
        bench.on_record(tdata, tlast);
      waiting <= tvalid === 1'b1 && !tready;
      waiting_data <= tdata;
    end

    tready <= !bench.sink_stall && bench.random.chance(bench.sink_ready_pct);
  end

endmodule
