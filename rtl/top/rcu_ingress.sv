// Ray stream ingress
module rcu_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_ray_tvalid,
  output logic         s_ray_tready,
  input  logic [255:0] s_ray_tdata,
  input  logic         s_ray_tuser,
  input  logic         hold,
  output logic         ray_valid,
  output logic [255:0] ray_data,
  input  logic         ray_ready,
  output logic         packet_valid,
  output logic [131:0] packet_data,
  input  logic         packet_done
);

  logic [255:0] data_q [2];
  logic [1:0]   user_q;
  logic         write_ptr_q;
  logic         read_ptr_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         ready_q;
  logic         ready_next;
  logic         packet_held_q;
  logic         packet_held_next;
  logic         accept;
  logic         head_valid;
  logic         head_user;
  logic         pop;

  // Port handshake, low in reset
  assign s_ray_tready = ready_q & rst_n;
  assign accept = s_ray_tvalid & s_ray_tready;

  // Head of the two-entry buffer
  assign head_valid = (count_q != 2'd0);
  assign head_user = user_q[read_ptr_q];
  assign ray_valid = head_valid & ~head_user;
  assign ray_data = data_q[read_ptr_q];
  assign packet_valid = head_valid & head_user;
  assign packet_data = data_q[read_ptr_q][131:0];
  assign pop = (ray_valid & ray_ready) | (packet_valid & packet_done);

  // Stop accepting behind a packet until it has acted
  assign count_next = count_q + {1'b0, accept} - {1'b0, pop};
  assign packet_held_next = (packet_held_q & ~(packet_valid & packet_done)) | (accept & s_ray_tuser);
  assign ready_next = (count_next != 2'd2) & ~packet_held_next & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      packet_held_q <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      count_q <= count_next;
      packet_held_q <= packet_held_next;
      ready_q <= ready_next;
      if (accept) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
    end
  end

  // Capture beats next to the pins
  always_ff @(posedge clk) begin
    if (accept) begin
      data_q[write_ptr_q] <= s_ray_tdata;
      user_q[write_ptr_q] <= s_ray_tuser;
    end
  end

endmodule
