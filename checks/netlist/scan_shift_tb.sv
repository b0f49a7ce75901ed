// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;
  localparam int SETTLE = 16;

  logic         clk_core = 1'b0;
  logic         clk_noc = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_noc_n = 1'b1;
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
  logic         m_refill_arready = 1'b0;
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
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  trombone_rcu dut (.*);

  // Shift clocks, both from the tester and in phase
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_noc = ~clk_noc;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int flush;
  int total;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // Walking one, alternating bits, then a pseudo-random run, each chain its own
  function automatic logic pattern_bit(int chain, int index);
    int data;
    logic [31:0] mixed;
    data = index - flush;
    if (data < 0 || data >= 2 * longest) begin
      return 1'b0;
    end
    if (data < longest) begin
      return (data % (53 + 2 * chain)) == 0;
    end
    if (data < longest + longest / 2) begin
      return data[0] ^ chain[0];
    end
    mixed = data * 32'd40503 + chain * 32'd4957;
    return mixed[13] ^ mixed[7] ^ mixed[2];
  endfunction

  initial begin
    int failures;
    failures = 0;

    // Read the traced length and polarity of each chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan shift: FAIL, no traced length for chain %0d", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan shift: FAIL, no traced polarity for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    flush = longest + SETTLE;
    total = flush + 3 * longest + SETTLE;
    sent = new[total];
    seen = new[total];
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns",
             CHAINS, longest, total, PERIOD);

    // Sample the outputs, then present the next bit, away from the rising edge
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk_core);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = pattern_bit(chain, cycle);
      end
      scan_in = sent[cycle];
      if (cycle % 4000 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, total);
      end
    end

    // Measure each chain, then compare every bit that has passed through it
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic level;
      int measured;
      int mismatches;
      int unknown;
      int first_bad;
      bit passed;
      level = seen[flush - 1][chain];
      measured = -1;
      for (int cycle = flush; cycle < total; cycle++) begin
        if (seen[cycle][chain] !== level) begin
          measured = cycle - flush;
          break;
        end
      end
      mismatches = 0;
      unknown = 0;
      first_bad = -1;
      for (int cycle = length[chain]; cycle < total; cycle++) begin
        logic expected;
        expected = sent[cycle - length[chain]][chain] ^ invert[chain];
        if ($isunknown(seen[cycle][chain])) begin
          unknown++;
        end
        if (seen[cycle][chain] !== expected) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = cycle;
          end
        end
      end
      passed = (measured == length[chain]) && (level === invert[chain]) && mismatches == 0 && unknown == 0;
      $display("scan shift: chain %0d: traced %0d flops %s, measured %s %s, %0d bits compared, %0d wrong, %0d unknown: %s",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting",
               measured < 0 ? "no length" : $sformatf("%0d flops", measured),
               level === 1'b1 ? "inverting" : (level === 1'b0 ? "not inverting" : "of unknown polarity"),
               total - length[chain], mismatches, unknown, passed ? "PASS" : "FAIL");
      if (first_bad >= 0) begin
        $display("scan shift: chain %0d: first wrong bit at shift cycle %0d, bit %0d of the stream",
                 chain, first_bad, first_bad - length[chain]);
      end
      if (!passed) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan shift: PASS, %0d chains of up to %0d flops", CHAINS, longest);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $finish;
  end

endmodule
