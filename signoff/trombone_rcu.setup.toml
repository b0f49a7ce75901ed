# Raycast cluster top: modes, ports, macros, crossings and coverage

# Modes: functional, scan shift and memory BIST, from one SDC
[[mode]]
name = "func"
sdc = ["constraints/trombone_rcu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trombone_rcu.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/trombone_rcu.sdc"]

# Port budgets beside the specification's
# Test mode and BIST start and status reach the top unregistered and get half
# the core period. The scan ports carry data in scan shift only and get half
# the core period there, and outside it scan_in is bounded as an asynchronous
# pin.
# In scan shift the functional ports keep their delays against the 10 ns shift
# clock.
[[timing.port]]
name = ["test_mode", "bist_*"]
input_ns = [0.0, 0.470588]
output_ns = [0.0, 0.470588]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 0.470588]
output_ns = [0.0, 0.470588]

# Both resets are asynchronous pins, each released by a two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_noc_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each reaching only two-stage reset synchronizers: rst_core_n its own on clk_core and u_refill.u_core_reset_at_noc on clk_noc, which tells the refill engine of a core reset, and rst_noc_n its own on clk_noc"

# In scan shift the interfaces keep their functional budgets
[[timing.port]]
name = ["s_ray_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["m_hit_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["m_refill_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Scan flops and chains are added in layout
[[inserted]]
hold = { scan_en = 0, "rcu_lane/scan_in[0]" = 0, "rcu_lane/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement, and each top chain segment then runs into a lane's scan input, which the RTL ties low and which the comparison holds low too"

# The lane partition, placed four times
[[macro]]
name = "rcu_lane"
lef = "build/flow/rcu_lane/views/rcu_lane.lef"
gds = "build/flow/rcu_lane/final/rcu_lane.gds"
lib = { slow = "build/flow/rcu_lane/views/rcu_lane_slow.lib", typical = "build/flow/rcu_lane/views/rcu_lane_typical.lib", fast = "build/flow/rcu_lane/views/rcu_lane_fast.lib" }

# The top's SRAMs: ray queue and L2 banks
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# The lanes' SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The deep stack's register file, which a lane uses only with more than eight rays
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Ports that the stream and burst formats hold constant or leave unread
[[allow]]
what = "constant_output"
names = ["m_hit_tlast", "m_refill_arburst", "m_refill_arlen", "m_refill_arsize"]
reason = "every record is a whole packet, and every refill is a 16-beat INCR burst of 16-byte beats"

[[allow]]
what = "unread_input"
names = ["s_ray_tlast"]
reason = "every beat on the ray input is a whole packet, so tlast is accepted and ignored"

# Scan lockup latches, added by the scan stitch where a chain leaves clk_noc
# or one clock gate's registers
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock, or one clock gate's registers, to the next"

# Refill crossings between clk_noc and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_refill.u_core_handshake.ack_q", "u_refill.u_core_handshake.req_q", "u_refill.u_noc_handshake.ack_q", "u_refill.u_noc_handshake.req_q"]
reason = "reset handshake between the refill FIFOs' two sides, each request and acknowledge through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_refill.u_r_fifo.write_gray_q", "u_refill.u_r_fifo.read_gray_q", "u_refill.u_ar_fifo.write_gray_q", "u_refill.u_ar_fifo.read_gray_q"]
gated_by = ["u_refill.u_core_handshake.fifo_reset_q", "u_refill.u_noc_handshake.fifo_reset_q"]
reason = "Gray-coded FIFO pointers, each bit through a two-stage synchronizer, which the FIFO reset handshake clears"

[[crossing]]
scheme = "qualified"
from = ["u_refill.u_ar_fifo.mem_q", "u_refill.u_r_fifo.mem_q"]
reason = "FIFO words, read only once the synchronized write pointer shows them written, and held until the read pointer passes them"

# Lane record bits that a lane ties low
[[crossing]]
scheme = "static"
from = ["u_lane*.hit_data[62]", "u_lane*.hit_data[63]", "u_lane*.hit_data[64]", "u_lane*.hit_data[66]", "u_lane*.hit_data[67]", "u_lane*.hit_data[68]", "u_lane*.hit_data[69]", "u_lane*.hit_data[70]", "u_lane*.hit_data[71]"]
reason = "record bits 63:62 and 71:64 but 65 are tied low inside the lane, so its timing view gives them no clock; they never change"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "rcu_config"
text = ["default: begin"]
reason = "the text matches two arms. In WAIT_IDLE, op_q changes only in IDLE, and a packet whose opcode decodes to OP_DROP goes from there straight to FINISH while a pin request loads OP_BIST, so WAIT_IDLE only ever holds OP_VOLUME, OP_BIST or OP_COUNTERS and its default arm (OP_DROP) never runs. The default arm of the state_q case is never taken, because state_t's eight names use all eight codes of its three bits"

[[coverage.exclude]]
module = "rcu_config"
text = ["if (record_ready) begin"]
reason = "BIST_RECORD follows WAIT_IDLE, which waits for cluster_idle: nothing queued or dispatched, no lane busy with a ray or an unacknowledged record, and the hit merge's FIFOs and both output entries empty. From there the packet holds the stream and no counter report is requested, so no lane record reaches the merge. The BIST record is then the merge's only request and finds a free output entry, so record_ready is high in the first cycle of BIST_RECORD whatever m_hit_tready does"

[[coverage.exclude]]
module = "rcu_fifo_reset"
text = ["default: begin"]
reason = "state_q resets to REQUEST and takes only state_next, which every arm sets to one of the five codes of state_t, so the codes 5 to 7 of the 3-bit state never occur"
