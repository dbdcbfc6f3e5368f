# Antenna partition sign-off configuration
include = "signoff/rimu_ant.limits.toml"
design = "designs/rimu_ant.json"

[files]
synth = "build/rimu_ant/1_synth.v"
odb = "build/rimu_ant/6_final.odb"
gds = "build/rimu_ant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rimu_ant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rimu_ant.shift.sdc"]

# Port budgets, counted from the partition's mean register arrival
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rx_*", "scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 0.813]
output_ns = [0.0, 0.813]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan flops and chains come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after global placement"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n"]
modes = ["func"]
reason = "each raw reset is sampled only by the three-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_pointer[4]", "u_fifo.read_gray", "u_fifo.read_pointer[4]", "u_fifo.drop_gray"]
reason = "FIFO pointers and drop count in Gray code. They move by more than one step only when a flush clears them, while the read side holds its view. Synthesis merges the top bit of each pointer with the equal top bit of its binary count."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.flush_want", "u_fifo.flush_want_ack", "u_fifo.flush_request", "u_fifo.flush_ack"]
reason = "flush handshake levels, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry"]
reason = "a FIFO word is written on the edge that steps the Gray write pointer over it, and the read side uses it only once the synchronized pointer shows it"

# Unused register port bits
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "addresses are byte addresses of 32-bit registers, so bits 1:0 are ignored, and no register has a field in bits 15:13"
