// March C- engine
module rcu_march #(
  parameter int AW = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  output logic          active,
  output logic          finished,
  output logic          mem_ce,
  output logic          mem_we,
  output logic [AW-1:0] mem_addr,
  output logic          mem_data,
  output logic          check,
  output logic          check_data
);

  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic          running;
  logic [2:0]    element;
  logic          write_half;
  logic [AW-1:0] addr;
  logic          single;
  logic          down;
  logic          write_op;
  logic          addr_end;
  logic          addr_done;
  logic          element_done;
  logic          run_done;
  logic [2:0]    next_element;
  logic          last_read;
  logic          last_check;

  // Decode the element
  assign single = (element == 3'd0) | (element == LAST_ELEMENT);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign write_op = (element == 3'd0) | write_half;
  assign addr_end = down ? (addr == '0) : (addr == '1);
  assign addr_done = single | write_half;
  assign element_done = addr_done & addr_end;
  assign run_done = element_done & (element == LAST_ELEMENT);
  assign next_element = element + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start && !running) begin
      running <= 1'b1;
    end else if (running && run_done) begin
      running <= 1'b0;
    end
  end

  // Step through addresses, read before write in each two-operation element
  always_ff @(posedge clk) begin
    if (start && !running) begin
      element <= 3'd0;
      write_half <= 1'b0;
      addr <= '0;
    end else if (running) begin
      if (!addr_done) begin
        write_half <= 1'b1;
      end else begin
        write_half <= 1'b0;
        if (addr_end) begin
          element <= next_element;
          addr <= ((next_element == 3'd3) | (next_element == 3'd4)) ? '1 : '0;
        end else if (down) begin
          addr <= addr - 1'b1;
        end else begin
          addr <= addr + 1'b1;
        end
      end
    end
  end

  assign active = running;
  assign mem_ce = running;
  assign mem_we = write_op;
  assign mem_addr = addr;
  assign mem_data = (element == 3'd1) | (element == 3'd3);

  // Compare in the cycle after each read, and finish after the last compare
  assign last_read = running & run_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      last_check <= 1'b0;
      finished <= 1'b0;
    end else begin
      check <= running & ~write_op;
      last_check <= last_read;
      finished <= last_check;
    end
  end

  always_ff @(posedge clk) begin
    if (running && !write_op) begin
      check_data <= (element == 3'd2) | (element == 3'd4);
    end
  end

endmodule
