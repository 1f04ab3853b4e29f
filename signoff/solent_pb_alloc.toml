include = "signoff/solent_pb.limits.toml"
design = "designs/solent_pb_alloc.json"
# Six partitions and the strip make a large flat layout for the decks and the timer
patience = 4

# Build folders: the allocator ECO, the kit-update top it starts from, the
# partition's kit-update build whose views it reads, and the updated kit
[vars]
top_build = "build/alloc/solent_pb"
start = "build/eco/solent_pb"
partition = "build/eco/pb_port"
kit = "build/kit"

# The patched RTL, synthesized under the updated kit, is the reference
[files]
synth = "$top_build/1_synth.v"
def = "$top_build/6_final.def"
gds = "$top_build/6_final.gds"

[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "integration has placed the block by the abstract, pins and pin order of the kit-update build"

# Corners of the updated kit: banned cells carry dont_use, and M2 to M5
# capacitance is 10% higher in the extraction rules
[[corner]]
name = "SS"
lib = ["$kit/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$kit/lib/asap7sc7p5t_*_TT_nldm_*.lib"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$kit/lib/asap7sc7p5t_*_FF_nldm_*.lib"]
rcx = "$kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/solent_pb.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/solent_pb.scan_shift.sdc"]

# Port partition, hardened once and placed six times
[[macro]]
name = "pb_port"
lef = "$partition/views/pb_port.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/views/pb_port_ss.lib", typical = "$partition/views/pb_port_tt.lib", fast = "$partition/views/pb_port_ff.lib" }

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

# Scan input into the first partition's chains
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port0.scan_in"]
modes = ["func"]
reason = "read only in shift; in the functional mode scan_en is held low, which deselects the scan input of every flop that it reaches"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched after the floorplan"

# Byte address bits
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide and accessed whole, so the two byte address bits select nothing"
