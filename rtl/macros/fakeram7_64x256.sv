// fakeram7_64x256 simulation model
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

`ifdef RCU_SRAM_FAULTS
  // Stuck bit from the testbench, read back wherever its place names this instance
  string           fault_path;
  logic            fault_on = 1'b0;
  logic [5:0]      fault_address;
  int unsigned     fault_bit;
  logic            fault_value;

  initial fault_path = $sformatf("%m");

  always @(rcu_sram_fault_pkg::change) begin
    fault_on = rcu_sram_fault_pkg::names(fault_path) && rcu_sram_fault_pkg::bit_index < 256
               && rcu_sram_fault_pkg::address < 64;
    fault_address = 6'(rcu_sram_fault_pkg::address);
    fault_bit = rcu_sram_fault_pkg::bit_index;
    fault_value = rcu_sram_fault_pkg::value;
    if (fault_on)
      rcu_sram_fault_pkg::take(fault_path);
  end
`endif

  // Read the old word on a write, and hold the output between accesses
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
`ifdef RCU_SRAM_FAULTS
      if (fault_on && addr_in == fault_address)
        rd_out[fault_bit] <= fault_value;
`endif
    end
  end

  // Write the whole word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

`ifdef RCU_IDLE_CHECK
  // Chip enable off in idle cycles
  string  idle_name;
  longint idle_reported = -1;

  initial begin
    idle_name = $sformatf("%m");
    rcu_idle_pkg::srams++;
  end

  always @(posedge rcu_idle_pkg::core_clock)
    if (rcu_idle_pkg::sample("SRAM", idle_name, 1'b0, ce_in !== 1'b0, $sformatf("ce_in %b", ce_in), idle_reported))
      idle_reported = rcu_idle_pkg::stretches;
`endif

endmodule
