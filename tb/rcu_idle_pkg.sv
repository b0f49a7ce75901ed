// Idle state and enable checks
// Compile this file ahead of the SRAM models: its define switches their idle check on, and a build
// without it leaves the models exactly as the design uses them.
`define RCU_IDLE_CHECK

package rcu_idle_pkg;

  // Events after which the cluster must fall asleep
  typedef enum int {
    AFTER_RECORD,
    AFTER_VOLUME,
    AFTER_REPORT,
    AFTER_BIST,
    AFTER_RESET
  } event_t;

  // Cycles of clk_core after the last event before the cluster counts as idle
  localparam int BOUND_CYCLES = 100;

  // State from the testbench's idle monitor
  bit     idle = 1'b0;
  bit     quiet = 1'b0;
  longint age = 0;
  int     kind = 0;
  logic   core_clock = 1'b0;
  logic   noc_clock = 1'b0;
  longint core_tick = 0;
  longint noc_tick = 0;
  longint stretches = 0;
  longint core_cycles = 0;
  longint noc_cycles = 0;

  // Cells that check themselves, what they found, and messages for the testbench to fail on
  int     srams = 0;
  int     gates = 0;
  longint found_on = 0;
  longint latest[5] = '{-1, -1, -1, -1, -1};
  string  failures[$];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Drop the checker's own name from an instance path
  function automatic string cell_name(string path, string suffix);
    for (int i = path.len() - suffix.len(); i > 0; i--)
      if (path.substr(i, i + suffix.len() - 1) == suffix)
        return path.substr(0, i - 1);
    return path;
  endfunction

  // Judge one cell's enables at a sampled edge. Returns 1 when it reports a new stretch.
  function automatic bit sample(string kind_name, string name, bit noc, bit on, string pins, longint reported);
    if (!idle) begin
      if (on && age > latest[kind])
        latest[kind] = age;
      return 1'b0;
    end
    if (!on || reported == stretches)
      return 1'b0;
    found_on++;
    failures.push_back($sformatf("idle: %s %s is on at %s cycle %0d in idle stretch %0d, %0d cycles after the last activity: %s",
                                 kind_name, name, noc ? "clk_noc" : "clk_core", noc ? noc_tick : core_tick, stretches,
                                 age, pins));
    return 1'b1;
  endfunction

endpackage
