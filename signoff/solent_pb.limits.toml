# Block top solent_pb: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000 cells of top logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Fabric links, both directions
[[timing.port]]
name = ["fab*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Adjacent MACs, both directions
[[timing.port]]
name = ["mac*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Telemetry to ingress admission
[[timing.port]]
name = ["tel*"]
modes = ["func"]
output_ns = [0.0, 0.50]
load_ff = 10

# Register port, against reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and scan pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port during scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_egress_cells_per_kcycle"
min = 1000

# Outline at RTL freeze: six partitions at 53% utilization, 12 um channels, the strip above
[[goal]]
figure = "die_area_um2"
max = 435710
