# Brenta-FVE top level with four engine partitions
kind = "block"
kit = "asap7"
cells = 60000                    # twice the top's own estimate of 30,000 cells

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 0.8    # estimate for each 256x64 SRAM

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714                # 1.4 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0                  # APB at 200 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "depth_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "pose_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_pixel"        # sustained workload
max = 20.0

[[goal]]
figure = "die_area_um2"                  # four 63% engines, spine and channels, 586.44 um square
max = 344000.0

[[goal]]
figure = "power_mw"                      # 15% under release 1.2's 760.0 mW, four engines included
max = 646.0
