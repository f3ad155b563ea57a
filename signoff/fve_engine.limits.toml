# Brenta-FVE tree engine, one hardened partition used four times
kind = "block"
kit = "asap7"
cells = 140000                   # twice the estimate of 70,000 cells

[limits]
ir_drop_pct = 1.0                # the engine's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.5   # estimate for each 256x128 SRAM

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714                # 1.4 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[[goal]]
figure = "bench_cycles_per_pixel"        # sustained workload
max = 20.0

[[goal]]
figure = "bench_ideal_cycles_per_pixel"  # a forest whose probes never meet on a bank
max = 12.0

[[goal]]
figure = "bench_loop_cycles"             # node read to next node address, without contention
max = 10.0

[[goal]]
figure = "die_area_um2"                  # outline at 63% starting utilization, 258.12 um square
max = 66700.0

[[goal]]
figure = "power_mw"                      # 15% under release 1.2's 172.2 mW on the workload
max = 146.0
