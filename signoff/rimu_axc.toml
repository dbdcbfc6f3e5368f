# Top level sign-off configuration
include = "signoff/rimu_axc.limits.toml"
design = "design.json"

[files]
synth = "build/rimu_axc/1_synth.v"
odb = "build/rimu_axc/6_final.odb"
gds = "build/rimu_axc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rimu_axc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rimu_axc.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rimu_ant"
lef = "build/rimu_ant/views/rimu_ant.lef"
gds = "build/rimu_ant/6_final.gds"
lib = { slow = "build/rimu_ant/views/rimu_ant_ss.lib", typical = "build/rimu_ant/views/rimu_ant_tt.lib", fast = "build/rimu_ant/views/rimu_ant_ff.lib" }

# Scan ports carry data only in the shift mode (30% of its period below).
# In the functional mode scan_en is held low and they are timed with 10%
# of the core period outside, except chain 8, which keeps the register
# port's 4 ns (the functional constraints say why).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan flops and the top's own chains come after synthesis. The partitions'
# chains (ports 0 to 7) are wired in the RTL and compared as they stand.
[[inserted]]
hold = { scan_en = 0 }
ports = [
    "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]",
    "scan_in[13]", "scan_in[14]", "scan_in[15]", "scan_in[16]",
    "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]",
    "scan_out[13]", "scan_out[14]", "scan_out[15]", "scan_out[16]",
]
stage = "layout"
reason = "flops become scan flops at the floorplan, and the top's own chains (ports 8 to 16) are stitched after global placement"

# Clock domain crossings
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx*_n"]
to = ["u_ant*.rst_core_n", "u_ant*.rst_rx_n"]
reason = "each partition synchronizes these resets inside, where the partition's sign-off judges them"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_regport.u_core_reset_sync.sync_stage1"]
reason = "the register port samples the raw core reset as a level and withholds the acknowledge while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx*_n", "rst_reg_n"]
modes = ["func"]
reason = "each raw reset enters the top's logic through the three-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_level", "u_regfile.acknowledge_level"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write", "u_regport.request_address", "u_regport.request_data", "u_regfile.response_data"]
reason = "The requester holds the request fields while the request is high, and the core captures them only after the synchronized request level rises. The core changes the response only while its acknowledge level is low, and holds it from the edge that raises the level until it sees the request fall, also through a core reset. The port takes it only on an acknowledge raised for its current request, because a request it withdraws at a core reset stays low for two cycles, so that every acknowledge sample a later take can use was taken after the core dropped the acknowledge of the withdrawn request."
