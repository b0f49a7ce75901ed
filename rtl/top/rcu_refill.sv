// Refill engine
module rcu_refill
  import rcu_pkg::*;
(
  // Clocks and resets
  input  logic              clk_core,
  input  logic              clk_core_gated,
  input  logic              rst_core_n,
  input  logic              clk_noc,
  input  logic              clk_noc_gated,
  input  logic              rst_noc_n,
  input  logic              rst_core_pin_n,

  // Read addresses from the L2
  input  logic              ar_valid,
  input  logic [ADDR_W-1:0] ar_addr,
  input  logic [1:0]        ar_id,
  output logic              ar_ready,

  // Read data to the L2
  output logic              r_valid,
  output logic [127:0]      r_data,
  output logic [1:0]        r_id,
  output logic              r_error,
  output logic              r_last,
  input  logic              r_pop,

  // Reset handshake state
  output logic              core_fifo_busy,
  output logic              noc_reset_seen,
  output logic              core_gate_enable,
  output logic              noc_gate_enable,

  // AXI4 read master
  output logic              m_refill_arvalid,
  input  logic              m_refill_arready,
  output logic [ADDR_W-1:0] m_refill_araddr,
  output logic [1:0]        m_refill_arid,
  output logic [7:0]        m_refill_arlen,
  output logic [2:0]        m_refill_arsize,
  output logic [1:0]        m_refill_arburst,
  input  logic              m_refill_rvalid,
  output logic              m_refill_rready,
  input  logic [127:0]      m_refill_rdata,
  input  logic [1:0]        m_refill_rid,
  input  logic [1:0]        m_refill_rresp,
  input  logic              m_refill_rlast
);

  localparam int AR_W = ADDR_W + 2;
  localparam int R_W = 128 + 2 + 2 + 1;
  localparam int R_ADDR_W = 3;
  localparam logic [R_ADDR_W:0] R_DEPTH = 4'd8;

  // Handshake levels
  logic core_req;
  logic core_ack;
  logic core_fifo_reset;
  logic core_fifo_active;
  logic core_reset_seen;
  logic noc_req;
  logic noc_ack;
  logic noc_fifo_reset;
  logic noc_fifo_active;
  logic core_request_seen;
  logic core_reset_at_noc_n;
  logic core_in_reset;

  // FIFO sides
  logic [2:0]        ar_fifo_used;
  logic              ar_fifo_valid;
  logic [AR_W-1:0]   ar_fifo_data;
  logic              ar_fifo_pop;
  logic [R_ADDR_W:0] r_fifo_used;
  logic              r_fifo_write;
  logic              r_fifo_valid;
  logic [R_W-1:0]    r_fifo_data;

  // Engine on clk_noc
  logic                arvalid_q;
  logic [ADDR_W-1:0]   araddr_q;
  logic [1:0]          arid_q;
  logic                ar_accept_q;
  logic [1:0]          ar_accept_id_q;
  logic                ar_load;
  logic                rready_q;
  logic                rready_next;
  logic                r_in_valid_q;
  logic [127:0]        r_in_data_q;
  logic [1:0]          r_in_id_q;
  logic [1:0]          r_in_resp_q;
  logic                r_in_last_q;
  logic [1:0]          outstanding_q [MISS_TAGS];
  logic                outstanding_any;
  logic                drain_q;
  logic                drain_done;
  logic [R_ADDR_W+1:0] r_commit;

  // Core side of the reset handshake
  rcu_fifo_reset u_core_handshake (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .other_req      (noc_req),
    .other_ack      (noc_ack),
    .req            (core_req),
    .ack            (core_ack),
    .fifo_reset     (core_fifo_reset),
    .active         (core_fifo_active),
    .other_req_seen (core_reset_seen)
  );

  // Noc side of the reset handshake
  rcu_fifo_reset u_noc_handshake (
    .clk            (clk_noc),
    .rst_n          (rst_noc_n),
    .other_req      (core_req),
    .other_ack      (core_ack),
    .req            (noc_req),
    .ack            (noc_ack),
    .fifo_reset     (noc_fifo_reset),
    .active         (noc_fifo_active),
    .other_req_seen (core_request_seen)
  );

  // See a core reset on the noc side at the next clk_noc edge, ahead of the handshake
  rcu_reset_sync u_core_reset_at_noc (
    .clk         (clk_noc),
    .rst_async_n (rst_core_pin_n),
    .rst_sync_n  (core_reset_at_noc_n)
  );

  assign core_in_reset = ~core_reset_at_noc_n;

  // Read address FIFO, core to noc
  rcu_async_fifo #(
    .WIDTH  (AR_W),
    .ADDR_W (2)
  ) u_ar_fifo (
    .write_clk      (clk_core_gated),
    .write_sync_clk (clk_core),
    .write_reset    (core_fifo_reset),
    .write_valid    (ar_valid & core_fifo_active),
    .write_data     ({ar_id, ar_addr}),
    .write_used     (ar_fifo_used),
    .read_clk       (clk_noc_gated),
    .read_sync_clk  (clk_noc),
    .read_reset     (noc_fifo_reset),
    .read_valid     (ar_fifo_valid),
    .read_data      (ar_fifo_data),
    .read_pop       (ar_fifo_pop)
  );

  assign ar_ready = core_fifo_active & (ar_fifo_used != 3'd4);

  // Read data FIFO, noc to core
  rcu_async_fifo #(
    .WIDTH  (R_W),
    .ADDR_W (R_ADDR_W)
  ) u_r_fifo (
    .write_clk      (clk_noc_gated),
    .write_sync_clk (clk_noc),
    .write_reset    (noc_fifo_reset),
    .write_valid    (r_fifo_write),
    .write_data     ({r_in_last_q, r_in_resp_q, r_in_id_q, r_in_data_q}),
    .write_used     (r_fifo_used),
    .read_clk       (clk_core_gated),
    .read_sync_clk  (clk_core),
    .read_reset     (core_fifo_reset),
    .read_valid     (r_fifo_valid),
    .read_data      (r_fifo_data),
    .read_pop       (r_pop & core_fifo_active)
  );

  assign r_valid = r_fifo_valid & core_fifo_active;
  assign r_data = r_fifo_data[127:0];
  assign r_id = r_fifo_data[129:128];
  assign r_error = (r_fifo_data[131:130] != 2'b00);
  assign r_last = r_fifo_data[132];

  assign core_fifo_busy = ~core_fifo_active;
  assign noc_reset_seen = core_reset_seen;

  // Load the next read address once the old bursts are drained
  assign ar_load = ~arvalid_q & noc_fifo_active & ~core_in_reset & ~core_request_seen & ~drain_q & ar_fifo_valid;
  assign ar_fifo_pop = ar_load;

  always_ff @(posedge clk_noc_gated) begin
    if (!rst_noc_n) begin
      arvalid_q <= 1'b0;
      arid_q <= 2'd0;
      ar_accept_q <= 1'b0;
      ar_accept_id_q <= 2'd0;
    end else begin
      ar_accept_q <= m_refill_arvalid & m_refill_arready;
      ar_accept_id_q <= arid_q;
      if (ar_load) begin
        arvalid_q <= 1'b1;
        arid_q <= ar_fifo_data[AR_W-1 -: 2];
      end else if (m_refill_arready) begin
        arvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_noc_gated) begin
    if (ar_load) begin
      araddr_q <= ar_fifo_data[ADDR_W-1:0];
    end
  end

  // Capture read data next to the pins
  always_ff @(posedge clk_noc_gated) begin
    if (!rst_noc_n) begin
      r_in_valid_q <= 1'b0;
    end else begin
      r_in_valid_q <= m_refill_rvalid & m_refill_rready;
    end
  end

  always_ff @(posedge clk_noc_gated) begin
    r_in_data_q <= m_refill_rdata;
    r_in_id_q <= m_refill_rid;
    r_in_resp_q <= m_refill_rresp;
    r_in_last_q <= m_refill_rlast;
  end

  // Discard the beats of bursts that the core side no longer expects
  assign r_fifo_write = r_in_valid_q & ~drain_q & noc_fifo_active;

  // Count outstanding bursts per ID. Only the noc reset clears the counts, so that the bursts of a core reset are drained.
  always_comb begin
    outstanding_any = 1'b0;
    for (int i = 0; i < MISS_TAGS; i++) begin
      outstanding_any = outstanding_any | (outstanding_q[i] != 2'd0);
    end
  end

  always_ff @(posedge clk_noc_gated) begin
    if (!rst_noc_n) begin
      for (int i = 0; i < MISS_TAGS; i++) begin
        outstanding_q[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < MISS_TAGS; i++) begin
        outstanding_q[i] <= outstanding_q[i] + {1'b0, ar_accept_q && (ar_accept_id_q == 2'(i))} - {1'b0, r_in_valid_q && r_in_last_q && (r_in_id_q == 2'(i))};
      end
    end
  end

  assign drain_done = ~core_in_reset & ~core_request_seen & ~outstanding_any & ~arvalid_q & ~ar_accept_q;

  always_ff @(posedge clk_noc_gated) begin
    if (!rst_noc_n) begin
      drain_q <= 1'b0;
    end else if (core_in_reset || core_request_seen) begin
      drain_q <= 1'b1;
    end else if (drain_done) begin
      drain_q <= 1'b0;
    end
  end

  // Keep room for the beat in the input register and one more in flight
  assign r_commit = {1'b0, r_fifo_used} + (R_ADDR_W+2)'(r_in_valid_q) + (R_ADDR_W+2)'(rready_q);
  assign rready_next = noc_fifo_active & ~core_in_reset & (drain_q | (r_commit < (R_ADDR_W+2)'(R_DEPTH)));

  always_ff @(posedge clk_noc_gated) begin
    if (!rst_noc_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= rready_next;
    end
  end

  // Drive the port, valid and ready low in reset
  assign m_refill_arvalid = arvalid_q & rst_noc_n;
  assign m_refill_araddr = araddr_q;
  assign m_refill_arid = arid_q;
  assign m_refill_arlen = 8'd15;
  assign m_refill_arsize = 3'd4;
  assign m_refill_arburst = 2'b01;
  assign m_refill_rready = rready_q & rst_noc_n & core_reset_at_noc_n;

  // Run each side's clock while it has work or is in the handshake
  assign core_gate_enable = ~rst_core_n | ~core_fifo_active | core_reset_seen | ar_valid | r_fifo_valid;
  assign noc_gate_enable = ~rst_noc_n | ~noc_fifo_active | core_in_reset | core_request_seen | ar_fifo_valid | arvalid_q | ar_accept_q | r_in_valid_q | outstanding_any | drain_q;

endmodule
