// fakeram7_256x32 with a stuck bit in one bank
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  localparam logic [7:0] STUCK_ADDR = 8'hA7;
  localparam int STUCK_BIT = 13;

  logic [31:0] mem [256];
  logic        faulty = 1'b0;

  // Plant the fault in bank 5 of lane 2 only
  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (contains(path, "u_lane2") && contains(path, "g_bank[5]")) begin
      faulty = 1'b1;
      $display("fault: bit %0d of word %0d stuck at 1 in %s", STUCK_BIT, STUCK_ADDR, path);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      if (faulty && addr_in == STUCK_ADDR) begin
        mem[addr_in][STUCK_BIT] <= 1'b1;
      end
    end
  end

endmodule
