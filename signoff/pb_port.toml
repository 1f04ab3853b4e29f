include = "signoff/pb_port.limits.toml"
design = "designs/pb_port.json"

[files]
synth = "build/pb_port/1_synth.v"
def = "build/pb_port/6_final.def"
gds = "build/pb_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pb_port.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pb_port.scan_shift.sdc"]

# Port budgets, derived in the constraints from the top's
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["core_rst_n", "enq_*", "rb_*", "ts_now*", "tel_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched after the floorplan"
