// Clock gate idle checks
// Bound into the kit's clock gate cells, so only the project's own idle check compiles this file:
// the testbench that sign-off runs may not reach inside the design.
module rcu_idle_gate_check (
  input logic enable,
  input logic scan_enable
);
  import rcu_idle_pkg::*;

  string  name;
  bit     noc;
  longint reported;

  // Take the refill engine's clk_noc gate by its instance name
  initial begin
    name = cell_name($sformatf("%m"), ".u_idle_gate_check");
    noc = contains(name, "refill_noc");
    reported = -1;
    gates++;
  end

  always @(posedge core_clock)
    if (!noc && sample("clock gate", name, 1'b0, enable !== 1'b0 || scan_enable !== 1'b0,
                       $sformatf("ENA %b SE %b", enable, scan_enable), reported))
      reported = stretches;

  always @(posedge noc_clock)
    if (noc && sample("clock gate", name, 1'b1, enable !== 1'b0 || scan_enable !== 1'b0,
                      $sformatf("ENA %b SE %b", enable, scan_enable), reported))
      reported = stretches;

endmodule

// Every clock gate cell of the RTL and the routed netlists
bind ICGx1_ASAP7_75t_R rcu_idle_gate_check u_idle_gate_check (.enable(ENA), .scan_enable(SE));
bind ICGx4_ASAP7_75t_SL rcu_idle_gate_check u_idle_gate_check (.enable(ENA), .scan_enable(SE));
