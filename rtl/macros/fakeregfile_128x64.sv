// fakeregfile_128x64 simulation model
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

`ifdef RCU_SRAM_FAULTS
  // Stuck bit from the testbench, read back wherever its place names this instance
  string           fault_path;
  logic            fault_on = 1'b0;
  logic [6:0]      fault_address;
  int unsigned     fault_bit;
  logic            fault_value;

  initial fault_path = $sformatf("%m");

  always @(rcu_sram_fault_pkg::change) begin
    fault_on = rcu_sram_fault_pkg::names(fault_path) && rcu_sram_fault_pkg::bit_index < 64
               && rcu_sram_fault_pkg::address < 128;
    fault_address = 7'(rcu_sram_fault_pkg::address);
    fault_bit = rcu_sram_fault_pkg::bit_index;
    fault_value = rcu_sram_fault_pkg::value;
    if (fault_on)
      rcu_sram_fault_pkg::take(fault_path);
  end
`endif

  // Read port. A read of the word being written returns the old word, and
  // the output holds between reads.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
`ifdef RCU_SRAM_FAULTS
      if (fault_on && raddr_in == fault_address)
        rdata_out[fault_bit] <= fault_value;
`endif
    end
  end

  // Write port, bit mask active high
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

`ifdef RCU_IDLE_CHECK
  // Read and write enables off in idle cycles
  string  idle_name;
  longint idle_reported = -1;

  initial begin
    idle_name = $sformatf("%m");
    rcu_idle_pkg::srams++;
  end

  always @(posedge rcu_idle_pkg::core_clock)
    if (rcu_idle_pkg::sample("SRAM", idle_name, 1'b0, ren_in !== 1'b0 || wen_in !== 1'b0, $sformatf("ren_in %b wen_in %b", ren_in, wen_in), idle_reported))
      idle_reported = rcu_idle_pkg::stretches;
`endif

endmodule
