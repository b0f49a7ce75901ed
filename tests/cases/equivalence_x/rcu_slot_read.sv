// Slot read past the end of seven rows
module rcu_slot_read (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      slot,
  input  logic [6:0][7:0] rows,
  output logic [7:0]      value
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= rows[slot];
    end
  end

endmodule
