// SRAM stuck-bit faults
// Compile this file ahead of the SRAM models: its define switches their fault logic on, and a build
// without it leaves the models exactly as the design uses them.
`define RCU_SRAM_FAULTS

package rcu_sram_fault_pkg;

  // Fault in force, and the models that took it
  string       place = "";
  int unsigned address = 0;
  int unsigned bit_index = 0;
  bit          value = 1'b0;
  int unsigned change = 0;
  int unsigned taken = 0;
  string       taken_by = "";

  // Plant one stuck bit in the SRAM whose instance path holds every '*'-separated part of where, in order
  function automatic void plant(string where, int unsigned at, int unsigned index, bit stuck);
    place = where;
    address = at;
    bit_index = index;
    value = stuck;
    taken = 0;
    taken_by = "";
    change++;
  endfunction

  function automatic void clear();
    place = "";
    taken = 0;
    taken_by = "";
    change++;
  endfunction

  function automatic bit names(string path);
    int from;
    string part;
    if (place == "")
      return 1'b0;
    from = 0;
    part = "";
    for (int i = 0; i <= place.len(); i++) begin
      if (i == place.len() || place[i] == "*") begin
        if (part != "") begin
          int found;
          found = -1;
          for (int start = from; start + part.len() <= path.len() && found < 0; start++)
            if (path.substr(start, start + part.len() - 1) == part)
              found = start;
          if (found < 0)
            return 1'b0;
          from = found + part.len();
        end
        part = "";
      end else begin
        part = {part, place[i]};
      end
    end
    return 1'b1;
  endfunction

  // A model reports that it holds the fault
  function automatic void take(string path);
    taken++;
    taken_by = path;
  endfunction

endpackage
