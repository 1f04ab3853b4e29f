# Port partition pb_port: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]               # SRAM power for IR analysis
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.2

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: core sized for 53% utilization
[[goal]]
figure = "die_area_um2"
max = 37120
