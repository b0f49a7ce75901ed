// Lane issue monitor
// Bound into every rcu_lane of the RTL to count what the ports do not show. Only the monitored
// workload run compiles this file: sign-off's runs and netlist simulations leave it out, and the
// testbench then reports the figures as not measured. No check rests on these counts.
module rcu_lane_monitor
  import rcu_pkg::*;
(
  input logic            clk,
  input logic            issue_valid,
  input logic [1:0]      issue_kind,
  input logic            pd_start,
  input logic [RAYS-1:0] slot_active,
  input logic [RAYS-1:0] wait_room
);
  import rcu_tb_pkg::*;

  int lane;

  // Find the lane number in the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    lane = -1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (lane < 0 && path.substr(i, i + 5) == "u_lane" && path[i + 6] >= "0" && path[i + 6] <= "9")
        lane = path[i + 6] - "0";
    if (lane < 0 || lane >= LANES)
      $error("lane monitor: no lane number in %s", path);
    else
      monitor_lanes++;
  end

  always @(posedge clk) begin
    if (lane >= 0 && lane < LANES) begin
      if (issue_valid && issue_kind == MODE_SAMPLE)
        monitor_samples[lane]++;
      if (issue_valid && issue_kind == MODE_POINT)
        monitor_point_steps[lane]++;
      if (pd_start)
        monitor_point_descents[lane]++;
      if (|(wait_room & slot_active))
        monitor_room_waits[lane]++;
    end
  end

endmodule

bind rcu_lane rcu_lane_monitor u_monitor (
  .clk         (clk_core),
  .issue_valid (issue_valid),
  .issue_kind  (issue_kind),
  .pd_start    (pd_start),
  .slot_active (slot_active),
  .wait_room   (u_ray_table.wait_room)
);
