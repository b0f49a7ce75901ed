// Hit record merge
module rcu_hit_merge
  import rcu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Lane records
  input  logic [LANES-1:0]        hit_valid,
  input  logic [LANES-1:0][127:0] hit_data,
  output logic [LANES-1:0]        hit_ready,

  // Report record of the configuration unit
  input  logic                    record_valid,
  input  logic [127:0]            record_data,
  output logic                    record_ready,

  // Output stream
  output logic                    m_hit_tvalid,
  input  logic                    m_hit_tready,
  output logic [127:0]            m_hit_tdata,

  output logic [LANES-1:0]        report_seen,
  output logic                    busy
);

  localparam int SOURCES = LANES + 1;

  logic [127:0]         fifo_q [LANES][2];
  logic [LANES-1:0]     fifo_write_q;
  logic [LANES-1:0]     fifo_read_q;
  logic [1:0]           fifo_count_q [LANES];
  logic [LANES-1:0]     fifo_valid;
  logic [LANES-1:0]     fifo_pop;
  logic [127:0]         fifo_head [LANES];
  logic [SOURCES-1:0]   request;
  logic [SOURCES-1:0]   grant;
  logic [2:0]           last_q;
  logic [2:0]           grant_index;
  logic                 grant_found;
  logic [127:0]         merged;
  logic                 push;
  logic                 upstream_ready;
  logic [1:0]           out_valid_q;
  logic [1:0]           out_valid_next;
  logic [127:0]         out_data_q [2];
  logic                 out_read_q;
  logic                 out_read_next;
  logic                 out_write_q;
  logic                 tvalid_q;
  logic                 out_pop;
  logic [LANES-1:0]     hit_ready_q;
  logic [LANES-1:0]     report_seen_q;
  logic [LANES-1:0]     is_report;

  // Store lane records, two per lane against the lane credits
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      fifo_valid[i] = (fifo_count_q[i] != 2'd0);
      fifo_head[i] = fifo_q[i][fifo_read_q[i]];
      is_report[i] = (fifo_head[i][HIT_STATUS_LSB +: 2] == STATUS_REPORT);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      for (int i = 0; i < LANES; i++) begin
        fifo_count_q[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        fifo_count_q[i] <= fifo_count_q[i] + {1'b0, hit_valid[i]} - {1'b0, fifo_pop[i]};
        if (hit_valid[i]) begin
          fifo_write_q[i] <= ~fifo_write_q[i];
        end
        if (fifo_pop[i]) begin
          fifo_read_q[i] <= ~fifo_read_q[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (hit_valid[i]) begin
        fifo_q[i][fifo_write_q[i]] <= hit_data[i];
      end
    end
  end

  // Pick a source round robin. A candidate selects its request through a mask, because a
  // 3-bit index spans eight rows and the requests have five.
  assign request = {record_valid, fifo_valid};

  always_comb begin
    grant_found = 1'b0;
    grant_index = 3'd0;
    for (int k = 1; k <= SOURCES; k++) begin
      logic [2:0]         candidate;
      logic [SOURCES-1:0] candidate_mask;
      candidate = 3'((32'(last_q) + k) % SOURCES);
      candidate_mask = SOURCES'(1) << candidate;
      if (!grant_found && (request & candidate_mask) != '0) begin
        grant_found = 1'b1;
        grant_index = candidate;
      end
    end
  end

  assign push = grant_found & upstream_ready;

  always_comb begin
    grant = '0;
    if (push) begin
      grant = SOURCES'(1) << grant_index;
    end
  end

  assign fifo_pop = grant[LANES-1:0];
  assign record_ready = grant[LANES];

  // Write the lane number into counter reports
  always_comb begin
    if (grant_index == 3'(LANES)) begin
      merged = record_data;
    end else begin
      merged = fifo_head[grant_index[1:0]];
      if (is_report[grant_index[1:0]]) begin
        merged[HIT_INFO_LSB + 5 -: 2] = grant_index[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 3'(LANES);
      hit_ready_q <= '0;
      report_seen_q <= '0;
    end else begin
      if (push) begin
        last_q <= grant_index;
      end
      hit_ready_q <= fifo_pop;
      report_seen_q <= fifo_pop & is_report;
    end
  end

  // Buffer two records for the port. The ready pin steers only the pointer and valid flops, to keep its load small.
  assign upstream_ready = ~(out_valid_q[0] & out_valid_q[1]);
  assign out_pop = tvalid_q & m_hit_tready;

  always_comb begin
    out_valid_next = out_valid_q;
    if (push) begin
      out_valid_next[out_write_q] = 1'b1;
    end
    if (out_pop) begin
      out_valid_next[out_read_q] = 1'b0;
    end
    out_read_next = out_read_q ^ out_pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 2'b00;
      out_read_q <= 1'b0;
      out_write_q <= 1'b0;
      tvalid_q <= 1'b0;
    end else begin
      out_valid_q <= out_valid_next;
      out_read_q <= out_read_next;
      out_write_q <= out_write_q ^ push;
      tvalid_q <= out_valid_next[out_read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      out_data_q[out_write_q] <= merged;
    end
  end

  assign m_hit_tvalid = tvalid_q & rst_n;
  assign m_hit_tdata = out_data_q[out_read_q];
  assign hit_ready = hit_ready_q;
  assign report_seen = report_seen_q;
  assign busy = (fifo_valid != '0) | (out_valid_q != 2'b00) | (hit_ready_q != '0) | (report_seen_q != '0);

endmodule
