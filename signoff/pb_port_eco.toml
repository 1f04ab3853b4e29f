include = "signoff/pb_port.limits.toml"
design = "designs/pb_port.json"

# Build folders: the ECO's own, the frozen partition it starts from, and the
# updated kit. -D build=build/pb_port times the frozen layout under the update.
[vars]
build = "build/eco/pb_port"
frozen = "build/pb_port"
kit = "build/kit"

# The ECO keeps the frozen synthesized netlist, since no cell is resynthesized
[files]
synth = "$frozen/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition is placed six times at the top, which reads its abstract, pins and pin order as frozen"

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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop after the floorplan and stitches four chains after a first placement, so the synthesized netlist has no scan; scan_in is unread and scan_out tied low in the RTL, and scan_en low gives functional mode"

# Clocks and reset
# core_clk is the only clock. core_rst_n is synchronized in the top and
# launched by a boundary register on this partition's clock tap, so the SDC
# times it as a synchronous input and no crossing entry is needed.

# Supply feed
# The top drops each rail onto this partition through M7 straps 10.8 um
# apart, which meet every M6 strap of the same rail. Each crossing is a feed
# point here, so the drop counts from where the top's vias land and not from
# the whole length of the M6 pins.
[power]
sources.VDD = [
    ["M6", 5.4, 3.057], ["M6", 16.2, 3.057], ["M6", 27.0, 3.057], ["M6", 37.8, 3.057], ["M6", 48.6, 3.057], ["M6", 59.4, 3.057],
    ["M6", 70.2, 3.057], ["M6", 81.0, 3.057], ["M6", 91.8, 3.057], ["M6", 102.6, 3.057], ["M6", 113.4, 3.057], ["M6", 124.2, 3.057],
    ["M6", 135.0, 3.057], ["M6", 145.8, 3.057], ["M6", 156.6, 3.057], ["M6", 167.4, 3.057], ["M6", 178.2, 3.057], ["M6", 189.0, 3.057],
    ["M6", 5.4, 8.457], ["M6", 16.2, 8.457], ["M6", 27.0, 8.457], ["M6", 37.8, 8.457], ["M6", 48.6, 8.457], ["M6", 59.4, 8.457],
    ["M6", 70.2, 8.457], ["M6", 81.0, 8.457], ["M6", 91.8, 8.457], ["M6", 102.6, 8.457], ["M6", 113.4, 8.457], ["M6", 124.2, 8.457],
    ["M6", 135.0, 8.457], ["M6", 145.8, 8.457], ["M6", 156.6, 8.457], ["M6", 167.4, 8.457], ["M6", 178.2, 8.457], ["M6", 189.0, 8.457],
    ["M6", 5.4, 13.857], ["M6", 16.2, 13.857], ["M6", 27.0, 13.857], ["M6", 37.8, 13.857], ["M6", 48.6, 13.857], ["M6", 59.4, 13.857],
    ["M6", 70.2, 13.857], ["M6", 81.0, 13.857], ["M6", 91.8, 13.857], ["M6", 102.6, 13.857], ["M6", 113.4, 13.857], ["M6", 124.2, 13.857],
    ["M6", 135.0, 13.857], ["M6", 145.8, 13.857], ["M6", 156.6, 13.857], ["M6", 167.4, 13.857], ["M6", 178.2, 13.857], ["M6", 189.0, 13.857],
    ["M6", 5.4, 19.257], ["M6", 16.2, 19.257], ["M6", 27.0, 19.257], ["M6", 37.8, 19.257], ["M6", 48.6, 19.257], ["M6", 59.4, 19.257],
    ["M6", 70.2, 19.257], ["M6", 81.0, 19.257], ["M6", 91.8, 19.257], ["M6", 102.6, 19.257], ["M6", 113.4, 19.257], ["M6", 124.2, 19.257],
    ["M6", 135.0, 19.257], ["M6", 145.8, 19.257], ["M6", 156.6, 19.257], ["M6", 167.4, 19.257], ["M6", 178.2, 19.257], ["M6", 189.0, 19.257],
    ["M6", 5.4, 24.657], ["M6", 16.2, 24.657], ["M6", 27.0, 24.657], ["M6", 37.8, 24.657], ["M6", 48.6, 24.657], ["M6", 59.4, 24.657],
    ["M6", 70.2, 24.657], ["M6", 81.0, 24.657], ["M6", 91.8, 24.657], ["M6", 102.6, 24.657], ["M6", 113.4, 24.657], ["M6", 124.2, 24.657],
    ["M6", 135.0, 24.657], ["M6", 145.8, 24.657], ["M6", 156.6, 24.657], ["M6", 167.4, 24.657], ["M6", 178.2, 24.657], ["M6", 189.0, 24.657],
    ["M6", 5.4, 30.057], ["M6", 16.2, 30.057], ["M6", 27.0, 30.057], ["M6", 37.8, 30.057], ["M6", 48.6, 30.057], ["M6", 59.4, 30.057],
    ["M6", 70.2, 30.057], ["M6", 81.0, 30.057], ["M6", 91.8, 30.057], ["M6", 102.6, 30.057], ["M6", 113.4, 30.057], ["M6", 124.2, 30.057],
    ["M6", 135.0, 30.057], ["M6", 145.8, 30.057], ["M6", 156.6, 30.057], ["M6", 167.4, 30.057], ["M6", 178.2, 30.057], ["M6", 189.0, 30.057],
    ["M6", 5.4, 35.457], ["M6", 16.2, 35.457], ["M6", 27.0, 35.457], ["M6", 37.8, 35.457], ["M6", 48.6, 35.457], ["M6", 59.4, 35.457],
    ["M6", 70.2, 35.457], ["M6", 81.0, 35.457], ["M6", 91.8, 35.457], ["M6", 102.6, 35.457], ["M6", 113.4, 35.457], ["M6", 124.2, 35.457],
    ["M6", 135.0, 35.457], ["M6", 145.8, 35.457], ["M6", 156.6, 35.457], ["M6", 167.4, 35.457], ["M6", 178.2, 35.457], ["M6", 189.0, 35.457],
    ["M6", 5.4, 40.857], ["M6", 16.2, 40.857], ["M6", 27.0, 40.857], ["M6", 37.8, 40.857], ["M6", 48.6, 40.857], ["M6", 59.4, 40.857],
    ["M6", 70.2, 40.857], ["M6", 81.0, 40.857], ["M6", 91.8, 40.857], ["M6", 102.6, 40.857], ["M6", 113.4, 40.857], ["M6", 124.2, 40.857],
    ["M6", 135.0, 40.857], ["M6", 145.8, 40.857], ["M6", 156.6, 40.857], ["M6", 167.4, 40.857], ["M6", 178.2, 40.857], ["M6", 189.0, 40.857],
    ["M6", 5.4, 46.257], ["M6", 16.2, 46.257], ["M6", 27.0, 46.257], ["M6", 37.8, 46.257], ["M6", 48.6, 46.257], ["M6", 59.4, 46.257],
    ["M6", 70.2, 46.257], ["M6", 81.0, 46.257], ["M6", 91.8, 46.257], ["M6", 102.6, 46.257], ["M6", 113.4, 46.257], ["M6", 124.2, 46.257],
    ["M6", 135.0, 46.257], ["M6", 145.8, 46.257], ["M6", 156.6, 46.257], ["M6", 167.4, 46.257], ["M6", 178.2, 46.257], ["M6", 189.0, 46.257],
    ["M6", 5.4, 51.657], ["M6", 16.2, 51.657], ["M6", 27.0, 51.657], ["M6", 37.8, 51.657], ["M6", 48.6, 51.657], ["M6", 59.4, 51.657],
    ["M6", 70.2, 51.657], ["M6", 81.0, 51.657], ["M6", 91.8, 51.657], ["M6", 102.6, 51.657], ["M6", 113.4, 51.657], ["M6", 124.2, 51.657],
    ["M6", 135.0, 51.657], ["M6", 145.8, 51.657], ["M6", 156.6, 51.657], ["M6", 167.4, 51.657], ["M6", 178.2, 51.657], ["M6", 189.0, 51.657],
    ["M6", 5.4, 57.057], ["M6", 16.2, 57.057], ["M6", 27.0, 57.057], ["M6", 37.8, 57.057], ["M6", 48.6, 57.057], ["M6", 59.4, 57.057],
    ["M6", 70.2, 57.057], ["M6", 81.0, 57.057], ["M6", 91.8, 57.057], ["M6", 102.6, 57.057], ["M6", 113.4, 57.057], ["M6", 124.2, 57.057],
    ["M6", 135.0, 57.057], ["M6", 145.8, 57.057], ["M6", 156.6, 57.057], ["M6", 167.4, 57.057], ["M6", 178.2, 57.057], ["M6", 189.0, 57.057],
    ["M6", 5.4, 62.457], ["M6", 16.2, 62.457], ["M6", 27.0, 62.457], ["M6", 37.8, 62.457], ["M6", 48.6, 62.457], ["M6", 59.4, 62.457],
    ["M6", 70.2, 62.457], ["M6", 81.0, 62.457], ["M6", 91.8, 62.457], ["M6", 102.6, 62.457], ["M6", 113.4, 62.457], ["M6", 124.2, 62.457],
    ["M6", 135.0, 62.457], ["M6", 145.8, 62.457], ["M6", 156.6, 62.457], ["M6", 167.4, 62.457], ["M6", 178.2, 62.457], ["M6", 189.0, 62.457],
    ["M6", 5.4, 67.857], ["M6", 16.2, 67.857], ["M6", 27.0, 67.857], ["M6", 37.8, 67.857], ["M6", 48.6, 67.857], ["M6", 59.4, 67.857],
    ["M6", 70.2, 67.857], ["M6", 81.0, 67.857], ["M6", 91.8, 67.857], ["M6", 102.6, 67.857], ["M6", 113.4, 67.857], ["M6", 124.2, 67.857],
    ["M6", 135.0, 67.857], ["M6", 145.8, 67.857], ["M6", 156.6, 67.857], ["M6", 167.4, 67.857], ["M6", 178.2, 67.857], ["M6", 189.0, 67.857],
    ["M6", 5.4, 73.257], ["M6", 16.2, 73.257], ["M6", 27.0, 73.257], ["M6", 37.8, 73.257], ["M6", 48.6, 73.257], ["M6", 59.4, 73.257],
    ["M6", 70.2, 73.257], ["M6", 81.0, 73.257], ["M6", 91.8, 73.257], ["M6", 102.6, 73.257], ["M6", 113.4, 73.257], ["M6", 124.2, 73.257],
    ["M6", 135.0, 73.257], ["M6", 145.8, 73.257], ["M6", 156.6, 73.257], ["M6", 167.4, 73.257], ["M6", 178.2, 73.257], ["M6", 189.0, 73.257],
    ["M6", 5.4, 78.657], ["M6", 16.2, 78.657], ["M6", 27.0, 78.657], ["M6", 37.8, 78.657], ["M6", 48.6, 78.657], ["M6", 59.4, 78.657],
    ["M6", 70.2, 78.657], ["M6", 81.0, 78.657], ["M6", 91.8, 78.657], ["M6", 102.6, 78.657], ["M6", 113.4, 78.657], ["M6", 124.2, 78.657],
    ["M6", 135.0, 78.657], ["M6", 145.8, 78.657], ["M6", 156.6, 78.657], ["M6", 167.4, 78.657], ["M6", 178.2, 78.657], ["M6", 189.0, 78.657],
    ["M6", 5.4, 84.057], ["M6", 16.2, 84.057], ["M6", 27.0, 84.057], ["M6", 37.8, 84.057], ["M6", 48.6, 84.057], ["M6", 59.4, 84.057],
    ["M6", 70.2, 84.057], ["M6", 81.0, 84.057], ["M6", 91.8, 84.057], ["M6", 102.6, 84.057], ["M6", 113.4, 84.057], ["M6", 124.2, 84.057],
    ["M6", 135.0, 84.057], ["M6", 145.8, 84.057], ["M6", 156.6, 84.057], ["M6", 167.4, 84.057], ["M6", 178.2, 84.057], ["M6", 189.0, 84.057],
    ["M6", 5.4, 89.457], ["M6", 16.2, 89.457], ["M6", 27.0, 89.457], ["M6", 37.8, 89.457], ["M6", 48.6, 89.457], ["M6", 59.4, 89.457],
    ["M6", 70.2, 89.457], ["M6", 81.0, 89.457], ["M6", 91.8, 89.457], ["M6", 102.6, 89.457], ["M6", 113.4, 89.457], ["M6", 124.2, 89.457],
    ["M6", 135.0, 89.457], ["M6", 145.8, 89.457], ["M6", 156.6, 89.457], ["M6", 167.4, 89.457], ["M6", 178.2, 89.457], ["M6", 189.0, 89.457],
    ["M6", 5.4, 94.857], ["M6", 16.2, 94.857], ["M6", 27.0, 94.857], ["M6", 37.8, 94.857], ["M6", 48.6, 94.857], ["M6", 59.4, 94.857],
    ["M6", 70.2, 94.857], ["M6", 81.0, 94.857], ["M6", 91.8, 94.857], ["M6", 102.6, 94.857], ["M6", 113.4, 94.857], ["M6", 124.2, 94.857],
    ["M6", 135.0, 94.857], ["M6", 145.8, 94.857], ["M6", 156.6, 94.857], ["M6", 167.4, 94.857], ["M6", 178.2, 94.857], ["M6", 189.0, 94.857],
    ["M6", 5.4, 100.257], ["M6", 16.2, 100.257], ["M6", 27.0, 100.257], ["M6", 37.8, 100.257], ["M6", 48.6, 100.257], ["M6", 59.4, 100.257],
    ["M6", 70.2, 100.257], ["M6", 81.0, 100.257], ["M6", 91.8, 100.257], ["M6", 102.6, 100.257], ["M6", 113.4, 100.257], ["M6", 124.2, 100.257],
    ["M6", 135.0, 100.257], ["M6", 145.8, 100.257], ["M6", 156.6, 100.257], ["M6", 167.4, 100.257], ["M6", 178.2, 100.257], ["M6", 189.0, 100.257],
    ["M6", 5.4, 105.657], ["M6", 16.2, 105.657], ["M6", 27.0, 105.657], ["M6", 37.8, 105.657], ["M6", 48.6, 105.657], ["M6", 59.4, 105.657],
    ["M6", 70.2, 105.657], ["M6", 81.0, 105.657], ["M6", 91.8, 105.657], ["M6", 102.6, 105.657], ["M6", 113.4, 105.657], ["M6", 124.2, 105.657],
    ["M6", 135.0, 105.657], ["M6", 145.8, 105.657], ["M6", 156.6, 105.657], ["M6", 167.4, 105.657], ["M6", 178.2, 105.657], ["M6", 189.0, 105.657],
    ["M6", 5.4, 111.057], ["M6", 16.2, 111.057], ["M6", 27.0, 111.057], ["M6", 37.8, 111.057], ["M6", 48.6, 111.057], ["M6", 59.4, 111.057],
    ["M6", 70.2, 111.057], ["M6", 81.0, 111.057], ["M6", 91.8, 111.057], ["M6", 102.6, 111.057], ["M6", 113.4, 111.057], ["M6", 124.2, 111.057],
    ["M6", 135.0, 111.057], ["M6", 145.8, 111.057], ["M6", 156.6, 111.057], ["M6", 167.4, 111.057], ["M6", 178.2, 111.057], ["M6", 189.0, 111.057],
    ["M6", 5.4, 116.457], ["M6", 16.2, 116.457], ["M6", 27.0, 116.457], ["M6", 37.8, 116.457], ["M6", 48.6, 116.457], ["M6", 59.4, 116.457],
    ["M6", 70.2, 116.457], ["M6", 81.0, 116.457], ["M6", 91.8, 116.457], ["M6", 102.6, 116.457], ["M6", 113.4, 116.457], ["M6", 124.2, 116.457],
    ["M6", 135.0, 116.457], ["M6", 145.8, 116.457], ["M6", 156.6, 116.457], ["M6", 167.4, 116.457], ["M6", 178.2, 116.457], ["M6", 189.0, 116.457],
    ["M6", 5.4, 121.857], ["M6", 16.2, 121.857], ["M6", 27.0, 121.857], ["M6", 37.8, 121.857], ["M6", 48.6, 121.857], ["M6", 59.4, 121.857],
    ["M6", 70.2, 121.857], ["M6", 81.0, 121.857], ["M6", 91.8, 121.857], ["M6", 102.6, 121.857], ["M6", 113.4, 121.857], ["M6", 124.2, 121.857],
    ["M6", 135.0, 121.857], ["M6", 145.8, 121.857], ["M6", 156.6, 121.857], ["M6", 167.4, 121.857], ["M6", 178.2, 121.857], ["M6", 189.0, 121.857],
    ["M6", 5.4, 127.257], ["M6", 16.2, 127.257], ["M6", 27.0, 127.257], ["M6", 37.8, 127.257], ["M6", 48.6, 127.257], ["M6", 59.4, 127.257],
    ["M6", 70.2, 127.257], ["M6", 81.0, 127.257], ["M6", 91.8, 127.257], ["M6", 102.6, 127.257], ["M6", 113.4, 127.257], ["M6", 124.2, 127.257],
    ["M6", 135.0, 127.257], ["M6", 145.8, 127.257], ["M6", 156.6, 127.257], ["M6", 167.4, 127.257], ["M6", 178.2, 127.257], ["M6", 189.0, 127.257],
    ["M6", 5.4, 132.657], ["M6", 16.2, 132.657], ["M6", 27.0, 132.657], ["M6", 37.8, 132.657], ["M6", 48.6, 132.657], ["M6", 59.4, 132.657],
    ["M6", 70.2, 132.657], ["M6", 81.0, 132.657], ["M6", 91.8, 132.657], ["M6", 102.6, 132.657], ["M6", 113.4, 132.657], ["M6", 124.2, 132.657],
    ["M6", 135.0, 132.657], ["M6", 145.8, 132.657], ["M6", 156.6, 132.657], ["M6", 167.4, 132.657], ["M6", 178.2, 132.657], ["M6", 189.0, 132.657],
    ["M6", 5.4, 138.057], ["M6", 16.2, 138.057], ["M6", 27.0, 138.057], ["M6", 37.8, 138.057], ["M6", 48.6, 138.057], ["M6", 59.4, 138.057],
    ["M6", 70.2, 138.057], ["M6", 81.0, 138.057], ["M6", 91.8, 138.057], ["M6", 102.6, 138.057], ["M6", 113.4, 138.057], ["M6", 124.2, 138.057],
    ["M6", 135.0, 138.057], ["M6", 145.8, 138.057], ["M6", 156.6, 138.057], ["M6", 167.4, 138.057], ["M6", 178.2, 138.057], ["M6", 189.0, 138.057],
    ["M6", 5.4, 143.457], ["M6", 16.2, 143.457], ["M6", 27.0, 143.457], ["M6", 37.8, 143.457], ["M6", 48.6, 143.457], ["M6", 59.4, 143.457],
    ["M6", 70.2, 143.457], ["M6", 81.0, 143.457], ["M6", 91.8, 143.457], ["M6", 102.6, 143.457], ["M6", 113.4, 143.457], ["M6", 124.2, 143.457],
    ["M6", 135.0, 143.457], ["M6", 145.8, 143.457], ["M6", 156.6, 143.457], ["M6", 167.4, 143.457], ["M6", 178.2, 143.457], ["M6", 189.0, 143.457],
    ["M6", 5.4, 148.857], ["M6", 16.2, 148.857], ["M6", 27.0, 148.857], ["M6", 37.8, 148.857], ["M6", 48.6, 148.857], ["M6", 59.4, 148.857],
    ["M6", 70.2, 148.857], ["M6", 81.0, 148.857], ["M6", 91.8, 148.857], ["M6", 102.6, 148.857], ["M6", 113.4, 148.857], ["M6", 124.2, 148.857],
    ["M6", 135.0, 148.857], ["M6", 145.8, 148.857], ["M6", 156.6, 148.857], ["M6", 167.4, 148.857], ["M6", 178.2, 148.857], ["M6", 189.0, 148.857],
    ["M6", 5.4, 154.257], ["M6", 16.2, 154.257], ["M6", 27.0, 154.257], ["M6", 37.8, 154.257], ["M6", 48.6, 154.257], ["M6", 59.4, 154.257],
    ["M6", 70.2, 154.257], ["M6", 81.0, 154.257], ["M6", 91.8, 154.257], ["M6", 102.6, 154.257], ["M6", 113.4, 154.257], ["M6", 124.2, 154.257],
    ["M6", 135.0, 154.257], ["M6", 145.8, 154.257], ["M6", 156.6, 154.257], ["M6", 167.4, 154.257], ["M6", 178.2, 154.257], ["M6", 189.0, 154.257],
    ["M6", 5.4, 159.657], ["M6", 16.2, 159.657], ["M6", 27.0, 159.657], ["M6", 37.8, 159.657], ["M6", 48.6, 159.657], ["M6", 59.4, 159.657],
    ["M6", 70.2, 159.657], ["M6", 81.0, 159.657], ["M6", 91.8, 159.657], ["M6", 102.6, 159.657], ["M6", 113.4, 159.657], ["M6", 124.2, 159.657],
    ["M6", 135.0, 159.657], ["M6", 145.8, 159.657], ["M6", 156.6, 159.657], ["M6", 167.4, 159.657], ["M6", 178.2, 159.657], ["M6", 189.0, 159.657],
    ["M6", 5.4, 165.057], ["M6", 16.2, 165.057], ["M6", 27.0, 165.057], ["M6", 37.8, 165.057], ["M6", 48.6, 165.057], ["M6", 59.4, 165.057],
    ["M6", 70.2, 165.057], ["M6", 81.0, 165.057], ["M6", 91.8, 165.057], ["M6", 102.6, 165.057], ["M6", 113.4, 165.057], ["M6", 124.2, 165.057],
    ["M6", 135.0, 165.057], ["M6", 145.8, 165.057], ["M6", 156.6, 165.057], ["M6", 167.4, 165.057], ["M6", 178.2, 165.057], ["M6", 189.0, 165.057],
    ["M6", 5.4, 170.457], ["M6", 16.2, 170.457], ["M6", 27.0, 170.457], ["M6", 37.8, 170.457], ["M6", 48.6, 170.457], ["M6", 59.4, 170.457],
    ["M6", 70.2, 170.457], ["M6", 81.0, 170.457], ["M6", 91.8, 170.457], ["M6", 102.6, 170.457], ["M6", 113.4, 170.457], ["M6", 124.2, 170.457],
    ["M6", 135.0, 170.457], ["M6", 145.8, 170.457], ["M6", 156.6, 170.457], ["M6", 167.4, 170.457], ["M6", 178.2, 170.457], ["M6", 189.0, 170.457],
    ["M6", 5.4, 175.857], ["M6", 16.2, 175.857], ["M6", 27.0, 175.857], ["M6", 37.8, 175.857], ["M6", 48.6, 175.857], ["M6", 59.4, 175.857],
    ["M6", 70.2, 175.857], ["M6", 81.0, 175.857], ["M6", 91.8, 175.857], ["M6", 102.6, 175.857], ["M6", 113.4, 175.857], ["M6", 124.2, 175.857],
    ["M6", 135.0, 175.857], ["M6", 145.8, 175.857], ["M6", 156.6, 175.857], ["M6", 167.4, 175.857], ["M6", 178.2, 175.857], ["M6", 189.0, 175.857],
    ["M6", 5.4, 181.257], ["M6", 16.2, 181.257], ["M6", 27.0, 181.257], ["M6", 37.8, 181.257], ["M6", 48.6, 181.257], ["M6", 59.4, 181.257],
    ["M6", 70.2, 181.257], ["M6", 81.0, 181.257], ["M6", 91.8, 181.257], ["M6", 102.6, 181.257], ["M6", 113.4, 181.257], ["M6", 124.2, 181.257],
    ["M6", 135.0, 181.257], ["M6", 145.8, 181.257], ["M6", 156.6, 181.257], ["M6", 167.4, 181.257], ["M6", 178.2, 181.257], ["M6", 189.0, 181.257],
    ["M6", 5.4, 186.657], ["M6", 16.2, 186.657], ["M6", 27.0, 186.657], ["M6", 37.8, 186.657], ["M6", 48.6, 186.657], ["M6", 59.4, 186.657],
    ["M6", 70.2, 186.657], ["M6", 81.0, 186.657], ["M6", 91.8, 186.657], ["M6", 102.6, 186.657], ["M6", 113.4, 186.657], ["M6", 124.2, 186.657],
    ["M6", 135.0, 186.657], ["M6", 145.8, 186.657], ["M6", 156.6, 186.657], ["M6", 167.4, 186.657], ["M6", 178.2, 186.657], ["M6", 189.0, 186.657],
]
sources.VSS = [
    ["M6", 5.4, 2.673], ["M6", 16.2, 2.673], ["M6", 27.0, 2.673], ["M6", 37.8, 2.673], ["M6", 48.6, 2.673], ["M6", 59.4, 2.673],
    ["M6", 70.2, 2.673], ["M6", 81.0, 2.673], ["M6", 91.8, 2.673], ["M6", 102.6, 2.673], ["M6", 113.4, 2.673], ["M6", 124.2, 2.673],
    ["M6", 135.0, 2.673], ["M6", 145.8, 2.673], ["M6", 156.6, 2.673], ["M6", 167.4, 2.673], ["M6", 178.2, 2.673], ["M6", 189.0, 2.673],
    ["M6", 5.4, 8.073], ["M6", 16.2, 8.073], ["M6", 27.0, 8.073], ["M6", 37.8, 8.073], ["M6", 48.6, 8.073], ["M6", 59.4, 8.073],
    ["M6", 70.2, 8.073], ["M6", 81.0, 8.073], ["M6", 91.8, 8.073], ["M6", 102.6, 8.073], ["M6", 113.4, 8.073], ["M6", 124.2, 8.073],
    ["M6", 135.0, 8.073], ["M6", 145.8, 8.073], ["M6", 156.6, 8.073], ["M6", 167.4, 8.073], ["M6", 178.2, 8.073], ["M6", 189.0, 8.073],
    ["M6", 5.4, 13.473], ["M6", 16.2, 13.473], ["M6", 27.0, 13.473], ["M6", 37.8, 13.473], ["M6", 48.6, 13.473], ["M6", 59.4, 13.473],
    ["M6", 70.2, 13.473], ["M6", 81.0, 13.473], ["M6", 91.8, 13.473], ["M6", 102.6, 13.473], ["M6", 113.4, 13.473], ["M6", 124.2, 13.473],
    ["M6", 135.0, 13.473], ["M6", 145.8, 13.473], ["M6", 156.6, 13.473], ["M6", 167.4, 13.473], ["M6", 178.2, 13.473], ["M6", 189.0, 13.473],
    ["M6", 5.4, 18.873], ["M6", 16.2, 18.873], ["M6", 27.0, 18.873], ["M6", 37.8, 18.873], ["M6", 48.6, 18.873], ["M6", 59.4, 18.873],
    ["M6", 70.2, 18.873], ["M6", 81.0, 18.873], ["M6", 91.8, 18.873], ["M6", 102.6, 18.873], ["M6", 113.4, 18.873], ["M6", 124.2, 18.873],
    ["M6", 135.0, 18.873], ["M6", 145.8, 18.873], ["M6", 156.6, 18.873], ["M6", 167.4, 18.873], ["M6", 178.2, 18.873], ["M6", 189.0, 18.873],
    ["M6", 5.4, 24.273], ["M6", 16.2, 24.273], ["M6", 27.0, 24.273], ["M6", 37.8, 24.273], ["M6", 48.6, 24.273], ["M6", 59.4, 24.273],
    ["M6", 70.2, 24.273], ["M6", 81.0, 24.273], ["M6", 91.8, 24.273], ["M6", 102.6, 24.273], ["M6", 113.4, 24.273], ["M6", 124.2, 24.273],
    ["M6", 135.0, 24.273], ["M6", 145.8, 24.273], ["M6", 156.6, 24.273], ["M6", 167.4, 24.273], ["M6", 178.2, 24.273], ["M6", 189.0, 24.273],
    ["M6", 5.4, 29.673], ["M6", 16.2, 29.673], ["M6", 27.0, 29.673], ["M6", 37.8, 29.673], ["M6", 48.6, 29.673], ["M6", 59.4, 29.673],
    ["M6", 70.2, 29.673], ["M6", 81.0, 29.673], ["M6", 91.8, 29.673], ["M6", 102.6, 29.673], ["M6", 113.4, 29.673], ["M6", 124.2, 29.673],
    ["M6", 135.0, 29.673], ["M6", 145.8, 29.673], ["M6", 156.6, 29.673], ["M6", 167.4, 29.673], ["M6", 178.2, 29.673], ["M6", 189.0, 29.673],
    ["M6", 5.4, 35.073], ["M6", 16.2, 35.073], ["M6", 27.0, 35.073], ["M6", 37.8, 35.073], ["M6", 48.6, 35.073], ["M6", 59.4, 35.073],
    ["M6", 70.2, 35.073], ["M6", 81.0, 35.073], ["M6", 91.8, 35.073], ["M6", 102.6, 35.073], ["M6", 113.4, 35.073], ["M6", 124.2, 35.073],
    ["M6", 135.0, 35.073], ["M6", 145.8, 35.073], ["M6", 156.6, 35.073], ["M6", 167.4, 35.073], ["M6", 178.2, 35.073], ["M6", 189.0, 35.073],
    ["M6", 5.4, 40.473], ["M6", 16.2, 40.473], ["M6", 27.0, 40.473], ["M6", 37.8, 40.473], ["M6", 48.6, 40.473], ["M6", 59.4, 40.473],
    ["M6", 70.2, 40.473], ["M6", 81.0, 40.473], ["M6", 91.8, 40.473], ["M6", 102.6, 40.473], ["M6", 113.4, 40.473], ["M6", 124.2, 40.473],
    ["M6", 135.0, 40.473], ["M6", 145.8, 40.473], ["M6", 156.6, 40.473], ["M6", 167.4, 40.473], ["M6", 178.2, 40.473], ["M6", 189.0, 40.473],
    ["M6", 5.4, 45.873], ["M6", 16.2, 45.873], ["M6", 27.0, 45.873], ["M6", 37.8, 45.873], ["M6", 48.6, 45.873], ["M6", 59.4, 45.873],
    ["M6", 70.2, 45.873], ["M6", 81.0, 45.873], ["M6", 91.8, 45.873], ["M6", 102.6, 45.873], ["M6", 113.4, 45.873], ["M6", 124.2, 45.873],
    ["M6", 135.0, 45.873], ["M6", 145.8, 45.873], ["M6", 156.6, 45.873], ["M6", 167.4, 45.873], ["M6", 178.2, 45.873], ["M6", 189.0, 45.873],
    ["M6", 5.4, 51.273], ["M6", 16.2, 51.273], ["M6", 27.0, 51.273], ["M6", 37.8, 51.273], ["M6", 48.6, 51.273], ["M6", 59.4, 51.273],
    ["M6", 70.2, 51.273], ["M6", 81.0, 51.273], ["M6", 91.8, 51.273], ["M6", 102.6, 51.273], ["M6", 113.4, 51.273], ["M6", 124.2, 51.273],
    ["M6", 135.0, 51.273], ["M6", 145.8, 51.273], ["M6", 156.6, 51.273], ["M6", 167.4, 51.273], ["M6", 178.2, 51.273], ["M6", 189.0, 51.273],
    ["M6", 5.4, 56.673], ["M6", 16.2, 56.673], ["M6", 27.0, 56.673], ["M6", 37.8, 56.673], ["M6", 48.6, 56.673], ["M6", 59.4, 56.673],
    ["M6", 70.2, 56.673], ["M6", 81.0, 56.673], ["M6", 91.8, 56.673], ["M6", 102.6, 56.673], ["M6", 113.4, 56.673], ["M6", 124.2, 56.673],
    ["M6", 135.0, 56.673], ["M6", 145.8, 56.673], ["M6", 156.6, 56.673], ["M6", 167.4, 56.673], ["M6", 178.2, 56.673], ["M6", 189.0, 56.673],
    ["M6", 5.4, 62.073], ["M6", 16.2, 62.073], ["M6", 27.0, 62.073], ["M6", 37.8, 62.073], ["M6", 48.6, 62.073], ["M6", 59.4, 62.073],
    ["M6", 70.2, 62.073], ["M6", 81.0, 62.073], ["M6", 91.8, 62.073], ["M6", 102.6, 62.073], ["M6", 113.4, 62.073], ["M6", 124.2, 62.073],
    ["M6", 135.0, 62.073], ["M6", 145.8, 62.073], ["M6", 156.6, 62.073], ["M6", 167.4, 62.073], ["M6", 178.2, 62.073], ["M6", 189.0, 62.073],
    ["M6", 5.4, 67.473], ["M6", 16.2, 67.473], ["M6", 27.0, 67.473], ["M6", 37.8, 67.473], ["M6", 48.6, 67.473], ["M6", 59.4, 67.473],
    ["M6", 70.2, 67.473], ["M6", 81.0, 67.473], ["M6", 91.8, 67.473], ["M6", 102.6, 67.473], ["M6", 113.4, 67.473], ["M6", 124.2, 67.473],
    ["M6", 135.0, 67.473], ["M6", 145.8, 67.473], ["M6", 156.6, 67.473], ["M6", 167.4, 67.473], ["M6", 178.2, 67.473], ["M6", 189.0, 67.473],
    ["M6", 5.4, 72.873], ["M6", 16.2, 72.873], ["M6", 27.0, 72.873], ["M6", 37.8, 72.873], ["M6", 48.6, 72.873], ["M6", 59.4, 72.873],
    ["M6", 70.2, 72.873], ["M6", 81.0, 72.873], ["M6", 91.8, 72.873], ["M6", 102.6, 72.873], ["M6", 113.4, 72.873], ["M6", 124.2, 72.873],
    ["M6", 135.0, 72.873], ["M6", 145.8, 72.873], ["M6", 156.6, 72.873], ["M6", 167.4, 72.873], ["M6", 178.2, 72.873], ["M6", 189.0, 72.873],
    ["M6", 5.4, 78.273], ["M6", 16.2, 78.273], ["M6", 27.0, 78.273], ["M6", 37.8, 78.273], ["M6", 48.6, 78.273], ["M6", 59.4, 78.273],
    ["M6", 70.2, 78.273], ["M6", 81.0, 78.273], ["M6", 91.8, 78.273], ["M6", 102.6, 78.273], ["M6", 113.4, 78.273], ["M6", 124.2, 78.273],
    ["M6", 135.0, 78.273], ["M6", 145.8, 78.273], ["M6", 156.6, 78.273], ["M6", 167.4, 78.273], ["M6", 178.2, 78.273], ["M6", 189.0, 78.273],
    ["M6", 5.4, 83.673], ["M6", 16.2, 83.673], ["M6", 27.0, 83.673], ["M6", 37.8, 83.673], ["M6", 48.6, 83.673], ["M6", 59.4, 83.673],
    ["M6", 70.2, 83.673], ["M6", 81.0, 83.673], ["M6", 91.8, 83.673], ["M6", 102.6, 83.673], ["M6", 113.4, 83.673], ["M6", 124.2, 83.673],
    ["M6", 135.0, 83.673], ["M6", 145.8, 83.673], ["M6", 156.6, 83.673], ["M6", 167.4, 83.673], ["M6", 178.2, 83.673], ["M6", 189.0, 83.673],
    ["M6", 5.4, 89.073], ["M6", 16.2, 89.073], ["M6", 27.0, 89.073], ["M6", 37.8, 89.073], ["M6", 48.6, 89.073], ["M6", 59.4, 89.073],
    ["M6", 70.2, 89.073], ["M6", 81.0, 89.073], ["M6", 91.8, 89.073], ["M6", 102.6, 89.073], ["M6", 113.4, 89.073], ["M6", 124.2, 89.073],
    ["M6", 135.0, 89.073], ["M6", 145.8, 89.073], ["M6", 156.6, 89.073], ["M6", 167.4, 89.073], ["M6", 178.2, 89.073], ["M6", 189.0, 89.073],
    ["M6", 5.4, 94.473], ["M6", 16.2, 94.473], ["M6", 27.0, 94.473], ["M6", 37.8, 94.473], ["M6", 48.6, 94.473], ["M6", 59.4, 94.473],
    ["M6", 70.2, 94.473], ["M6", 81.0, 94.473], ["M6", 91.8, 94.473], ["M6", 102.6, 94.473], ["M6", 113.4, 94.473], ["M6", 124.2, 94.473],
    ["M6", 135.0, 94.473], ["M6", 145.8, 94.473], ["M6", 156.6, 94.473], ["M6", 167.4, 94.473], ["M6", 178.2, 94.473], ["M6", 189.0, 94.473],
    ["M6", 5.4, 99.873], ["M6", 16.2, 99.873], ["M6", 27.0, 99.873], ["M6", 37.8, 99.873], ["M6", 48.6, 99.873], ["M6", 59.4, 99.873],
    ["M6", 70.2, 99.873], ["M6", 81.0, 99.873], ["M6", 91.8, 99.873], ["M6", 102.6, 99.873], ["M6", 113.4, 99.873], ["M6", 124.2, 99.873],
    ["M6", 135.0, 99.873], ["M6", 145.8, 99.873], ["M6", 156.6, 99.873], ["M6", 167.4, 99.873], ["M6", 178.2, 99.873], ["M6", 189.0, 99.873],
    ["M6", 5.4, 105.273], ["M6", 16.2, 105.273], ["M6", 27.0, 105.273], ["M6", 37.8, 105.273], ["M6", 48.6, 105.273], ["M6", 59.4, 105.273],
    ["M6", 70.2, 105.273], ["M6", 81.0, 105.273], ["M6", 91.8, 105.273], ["M6", 102.6, 105.273], ["M6", 113.4, 105.273], ["M6", 124.2, 105.273],
    ["M6", 135.0, 105.273], ["M6", 145.8, 105.273], ["M6", 156.6, 105.273], ["M6", 167.4, 105.273], ["M6", 178.2, 105.273], ["M6", 189.0, 105.273],
    ["M6", 5.4, 110.673], ["M6", 16.2, 110.673], ["M6", 27.0, 110.673], ["M6", 37.8, 110.673], ["M6", 48.6, 110.673], ["M6", 59.4, 110.673],
    ["M6", 70.2, 110.673], ["M6", 81.0, 110.673], ["M6", 91.8, 110.673], ["M6", 102.6, 110.673], ["M6", 113.4, 110.673], ["M6", 124.2, 110.673],
    ["M6", 135.0, 110.673], ["M6", 145.8, 110.673], ["M6", 156.6, 110.673], ["M6", 167.4, 110.673], ["M6", 178.2, 110.673], ["M6", 189.0, 110.673],
    ["M6", 5.4, 116.073], ["M6", 16.2, 116.073], ["M6", 27.0, 116.073], ["M6", 37.8, 116.073], ["M6", 48.6, 116.073], ["M6", 59.4, 116.073],
    ["M6", 70.2, 116.073], ["M6", 81.0, 116.073], ["M6", 91.8, 116.073], ["M6", 102.6, 116.073], ["M6", 113.4, 116.073], ["M6", 124.2, 116.073],
    ["M6", 135.0, 116.073], ["M6", 145.8, 116.073], ["M6", 156.6, 116.073], ["M6", 167.4, 116.073], ["M6", 178.2, 116.073], ["M6", 189.0, 116.073],
    ["M6", 5.4, 121.473], ["M6", 16.2, 121.473], ["M6", 27.0, 121.473], ["M6", 37.8, 121.473], ["M6", 48.6, 121.473], ["M6", 59.4, 121.473],
    ["M6", 70.2, 121.473], ["M6", 81.0, 121.473], ["M6", 91.8, 121.473], ["M6", 102.6, 121.473], ["M6", 113.4, 121.473], ["M6", 124.2, 121.473],
    ["M6", 135.0, 121.473], ["M6", 145.8, 121.473], ["M6", 156.6, 121.473], ["M6", 167.4, 121.473], ["M6", 178.2, 121.473], ["M6", 189.0, 121.473],
    ["M6", 5.4, 126.873], ["M6", 16.2, 126.873], ["M6", 27.0, 126.873], ["M6", 37.8, 126.873], ["M6", 48.6, 126.873], ["M6", 59.4, 126.873],
    ["M6", 70.2, 126.873], ["M6", 81.0, 126.873], ["M6", 91.8, 126.873], ["M6", 102.6, 126.873], ["M6", 113.4, 126.873], ["M6", 124.2, 126.873],
    ["M6", 135.0, 126.873], ["M6", 145.8, 126.873], ["M6", 156.6, 126.873], ["M6", 167.4, 126.873], ["M6", 178.2, 126.873], ["M6", 189.0, 126.873],
    ["M6", 5.4, 132.273], ["M6", 16.2, 132.273], ["M6", 27.0, 132.273], ["M6", 37.8, 132.273], ["M6", 48.6, 132.273], ["M6", 59.4, 132.273],
    ["M6", 70.2, 132.273], ["M6", 81.0, 132.273], ["M6", 91.8, 132.273], ["M6", 102.6, 132.273], ["M6", 113.4, 132.273], ["M6", 124.2, 132.273],
    ["M6", 135.0, 132.273], ["M6", 145.8, 132.273], ["M6", 156.6, 132.273], ["M6", 167.4, 132.273], ["M6", 178.2, 132.273], ["M6", 189.0, 132.273],
    ["M6", 5.4, 137.673], ["M6", 16.2, 137.673], ["M6", 27.0, 137.673], ["M6", 37.8, 137.673], ["M6", 48.6, 137.673], ["M6", 59.4, 137.673],
    ["M6", 70.2, 137.673], ["M6", 81.0, 137.673], ["M6", 91.8, 137.673], ["M6", 102.6, 137.673], ["M6", 113.4, 137.673], ["M6", 124.2, 137.673],
    ["M6", 135.0, 137.673], ["M6", 145.8, 137.673], ["M6", 156.6, 137.673], ["M6", 167.4, 137.673], ["M6", 178.2, 137.673], ["M6", 189.0, 137.673],
    ["M6", 5.4, 143.073], ["M6", 16.2, 143.073], ["M6", 27.0, 143.073], ["M6", 37.8, 143.073], ["M6", 48.6, 143.073], ["M6", 59.4, 143.073],
    ["M6", 70.2, 143.073], ["M6", 81.0, 143.073], ["M6", 91.8, 143.073], ["M6", 102.6, 143.073], ["M6", 113.4, 143.073], ["M6", 124.2, 143.073],
    ["M6", 135.0, 143.073], ["M6", 145.8, 143.073], ["M6", 156.6, 143.073], ["M6", 167.4, 143.073], ["M6", 178.2, 143.073], ["M6", 189.0, 143.073],
    ["M6", 5.4, 148.473], ["M6", 16.2, 148.473], ["M6", 27.0, 148.473], ["M6", 37.8, 148.473], ["M6", 48.6, 148.473], ["M6", 59.4, 148.473],
    ["M6", 70.2, 148.473], ["M6", 81.0, 148.473], ["M6", 91.8, 148.473], ["M6", 102.6, 148.473], ["M6", 113.4, 148.473], ["M6", 124.2, 148.473],
    ["M6", 135.0, 148.473], ["M6", 145.8, 148.473], ["M6", 156.6, 148.473], ["M6", 167.4, 148.473], ["M6", 178.2, 148.473], ["M6", 189.0, 148.473],
    ["M6", 5.4, 153.873], ["M6", 16.2, 153.873], ["M6", 27.0, 153.873], ["M6", 37.8, 153.873], ["M6", 48.6, 153.873], ["M6", 59.4, 153.873],
    ["M6", 70.2, 153.873], ["M6", 81.0, 153.873], ["M6", 91.8, 153.873], ["M6", 102.6, 153.873], ["M6", 113.4, 153.873], ["M6", 124.2, 153.873],
    ["M6", 135.0, 153.873], ["M6", 145.8, 153.873], ["M6", 156.6, 153.873], ["M6", 167.4, 153.873], ["M6", 178.2, 153.873], ["M6", 189.0, 153.873],
    ["M6", 5.4, 159.273], ["M6", 16.2, 159.273], ["M6", 27.0, 159.273], ["M6", 37.8, 159.273], ["M6", 48.6, 159.273], ["M6", 59.4, 159.273],
    ["M6", 70.2, 159.273], ["M6", 81.0, 159.273], ["M6", 91.8, 159.273], ["M6", 102.6, 159.273], ["M6", 113.4, 159.273], ["M6", 124.2, 159.273],
    ["M6", 135.0, 159.273], ["M6", 145.8, 159.273], ["M6", 156.6, 159.273], ["M6", 167.4, 159.273], ["M6", 178.2, 159.273], ["M6", 189.0, 159.273],
    ["M6", 5.4, 164.673], ["M6", 16.2, 164.673], ["M6", 27.0, 164.673], ["M6", 37.8, 164.673], ["M6", 48.6, 164.673], ["M6", 59.4, 164.673],
    ["M6", 70.2, 164.673], ["M6", 81.0, 164.673], ["M6", 91.8, 164.673], ["M6", 102.6, 164.673], ["M6", 113.4, 164.673], ["M6", 124.2, 164.673],
    ["M6", 135.0, 164.673], ["M6", 145.8, 164.673], ["M6", 156.6, 164.673], ["M6", 167.4, 164.673], ["M6", 178.2, 164.673], ["M6", 189.0, 164.673],
    ["M6", 5.4, 170.073], ["M6", 16.2, 170.073], ["M6", 27.0, 170.073], ["M6", 37.8, 170.073], ["M6", 48.6, 170.073], ["M6", 59.4, 170.073],
    ["M6", 70.2, 170.073], ["M6", 81.0, 170.073], ["M6", 91.8, 170.073], ["M6", 102.6, 170.073], ["M6", 113.4, 170.073], ["M6", 124.2, 170.073],
    ["M6", 135.0, 170.073], ["M6", 145.8, 170.073], ["M6", 156.6, 170.073], ["M6", 167.4, 170.073], ["M6", 178.2, 170.073], ["M6", 189.0, 170.073],
    ["M6", 5.4, 175.473], ["M6", 16.2, 175.473], ["M6", 27.0, 175.473], ["M6", 37.8, 175.473], ["M6", 48.6, 175.473], ["M6", 59.4, 175.473],
    ["M6", 70.2, 175.473], ["M6", 81.0, 175.473], ["M6", 91.8, 175.473], ["M6", 102.6, 175.473], ["M6", 113.4, 175.473], ["M6", 124.2, 175.473],
    ["M6", 135.0, 175.473], ["M6", 145.8, 175.473], ["M6", 156.6, 175.473], ["M6", 167.4, 175.473], ["M6", 178.2, 175.473], ["M6", 189.0, 175.473],
    ["M6", 5.4, 180.873], ["M6", 16.2, 180.873], ["M6", 27.0, 180.873], ["M6", 37.8, 180.873], ["M6", 48.6, 180.873], ["M6", 59.4, 180.873],
    ["M6", 70.2, 180.873], ["M6", 81.0, 180.873], ["M6", 91.8, 180.873], ["M6", 102.6, 180.873], ["M6", 113.4, 180.873], ["M6", 124.2, 180.873],
    ["M6", 135.0, 180.873], ["M6", 145.8, 180.873], ["M6", 156.6, 180.873], ["M6", 167.4, 180.873], ["M6", 178.2, 180.873], ["M6", 189.0, 180.873],
    ["M6", 5.4, 186.273], ["M6", 16.2, 186.273], ["M6", 27.0, 186.273], ["M6", 37.8, 186.273], ["M6", 48.6, 186.273], ["M6", 59.4, 186.273],
    ["M6", 70.2, 186.273], ["M6", 81.0, 186.273], ["M6", 91.8, 186.273], ["M6", 102.6, 186.273], ["M6", 113.4, 186.273], ["M6", 124.2, 186.273],
    ["M6", 135.0, 186.273], ["M6", 145.8, 186.273], ["M6", 156.6, 186.273], ["M6", 167.4, 186.273], ["M6", 178.2, 186.273], ["M6", 189.0, 186.273],
]
