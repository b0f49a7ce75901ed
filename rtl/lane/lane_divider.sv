// Pipelined restoring divider
module lane_divider #(
  parameter int PAYLOAD_W = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [15:0]          in_dividend,
  input  logic [15:0]          in_divisor,
  input  logic [PAYLOAD_W-1:0] in_payload,
  output logic                 out_valid,
  output logic [7:0]           out_quotient,
  output logic [PAYLOAD_W-1:0] out_payload
);

  // The quotient is dividend x 256 / divisor. The dividend must be below the
  // divisor, so the quotient fits eight bits, two of them a stage.
  localparam int STAGES = 4;

  logic [STAGES-1:0] valid_q;

  // Track occupied stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  // Registers load only with a valid operand
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic                 stage_valid;
    logic [15:0]          stage_remainder;
    logic [15:0]          stage_divisor;
    logic [16:0]          doubled_high;
    logic [15:0]          trial_high;
    logic                 borrow_high;
    logic                 unused_high;
    logic                 take_high;
    logic [15:0]          remainder_mid;
    logic [16:0]          doubled_low;
    logic [15:0]          trial_low;
    logic                 borrow_low;
    logic                 unused_low;
    logic                 take_low;
    logic [2*i+1:0]       quotient_q;
    logic [PAYLOAD_W-1:0] payload_q;

    if (i == 0) begin : g_in
      assign stage_valid = in_valid;
      assign stage_remainder = in_dividend;
      assign stage_divisor = in_divisor;
    end else begin : g_in
      assign stage_valid = valid_q[i-1];
      assign stage_remainder = g_stage[i-1].g_carry.remainder_q;
      assign stage_divisor = g_stage[i-1].g_carry.divisor_q;
    end

    // Double, try the divisor, keep the difference if it is not negative.
    // A kept difference is below the divisor, so its bit 16 is always 0.
    assign doubled_high = {stage_remainder, 1'b0};
    assign {borrow_high, unused_high, trial_high} = {1'b0, doubled_high} - {2'b00, stage_divisor};
    assign take_high = ~borrow_high;
    assign remainder_mid = take_high ? trial_high : doubled_high[15:0];

    assign doubled_low = {remainder_mid, 1'b0};
    assign {borrow_low, unused_low, trial_low} = {1'b0, doubled_low} - {2'b00, stage_divisor};
    assign take_low = ~borrow_low;

    // Keep the partial remainder for the next stage
    if (i < STAGES - 1) begin : g_carry
      logic [15:0] remainder_q;
      logic [15:0] divisor_q;

      always_ff @(posedge clk) begin
        if (stage_valid) begin
          remainder_q <= take_low ? trial_low : doubled_low[15:0];
          divisor_q <= stage_divisor;
        end
      end
    end else begin : g_last
      logic [15:0] unused_remainder;

      assign unused_remainder = trial_low;
    end

    // Append the quotient bits and move the payload along
    if (i == 0) begin : g_out
      always_ff @(posedge clk) begin
        if (stage_valid) begin
          quotient_q <= {take_high, take_low};
          payload_q <= in_payload;
        end
      end
    end else begin : g_out
      always_ff @(posedge clk) begin
        if (stage_valid) begin
          quotient_q <= {g_stage[i-1].quotient_q, take_high, take_low};
          payload_q <= g_stage[i-1].payload_q;
        end
      end
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_quotient = g_stage[STAGES-1].quotient_q;
  assign out_payload = g_stage[STAGES-1].payload_q;

endmodule
