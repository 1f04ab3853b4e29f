include = "signoff/solent_pb.limits.toml"
design = "design.json"

[files]
synth = "build/solent_pb/1_synth.v"
def = "build/solent_pb/6_final.def"
gds = "build/solent_pb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/solent_pb.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/solent_pb.scan_shift.sdc"]

# Port partition, hardened once and placed six times
[[macro]]
name = "pb_port"
lef = "build/pb_port/views/pb_port.lef"
gds = "build/pb_port/6_final.gds"
lib = { slow = "build/pb_port/views/pb_port_ss.lib", typical = "build/pb_port/views/pb_port_tt.lib", fast = "build/pb_port/views/pb_port_ff.lib" }

# SRAMs inside each partition
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request", "u_reg_core.ack", "u_reg_core.busy"]
reason = "four-phase request and acknowledge between reg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.hold_write", "u_reg_front.hold_addr", "u_reg_front.hold_wdata", "u_reg_core.rdata"]
reason = "access and read data held stable from before the request until after the acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, each through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["scan_shift"]
reason = "in shift every flop takes its scan input, so the reset pins are ordinary inputs with a port budget"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched after the floorplan"
