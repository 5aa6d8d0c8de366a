kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer = "M7"                # M1 to M7 carry signals
top_supply_layer = "M9"         # M8 and M9 carry power

# SRAM power scales with the clock: 4 mW and 1.5 mW at 1228.8 MHz, times 1.2
[power]
macro_mw.fakeram7_256x32 = 4.8  # width-map table copies
macro_mw.fakeram7_64x28 = 1.8   # converter INL tables

# CLOCKS
# Peak grade: clk_core 12 x 122.88 MHz, clk_dfe half of it. Setup uncertainty is 3% of each period, hold 8 ps.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.6781              # 1474.56 MHz (678.168 ps, rounded down)
uncertainty_ns = [0.008, 0.02035]

[[timing.clock]]
name = ["clk_dfe"]
modes = ["func"]
period_ns = 1.3562              # 737.28 MHz, edge-aligned with clk_core at the ports
uncertainty_ns = [0.008, 0.04069]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                # 100 MHz from the test controller
uncertainty_ns = [0.008, 0.3]

# PORTS
# The DFE, the radio timer and the converter array keep their own delays in ps at the faster clock.
[[timing.port]]
name = ["s_axis_*"]             # stream with the abutting DFE, on clk_dfe
modes = ["func"]
input_ns = [0.040, 0.650]
output_ns = [0.0, 0.650]        # TREADY gets the DFE's own share

[[timing.port]]
name = ["tx_on"]                # radio timer, on clk_core
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["edge_*"]               # edge word to the converter array, on clk_core
modes = ["func"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["*"]                    # other ports in functional mode, half a core cycle
modes = ["func"]
input_ns = [0.0, 0.33905]
output_ns = [0.0, 0.33905]

[[timing.port]]
name = ["*"]                    # every port in scan shift, 40% of the scan period
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["clk_core", "clk_dfe", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
# Three edge pairs per core cycle at 1474.56 MHz, from the workload run's FIGURE mpulse_per_s line.
[[goal]]
figure = "bench_mpulse_per_s"
min = 4423.68

# LATENCY
# West port to east port, in core cycles, from the workload run's FIGURE latency_cycles line.
[[goal]]
figure = "bench_latency_cycles"
max = 34

# OUTLINE
# The 1.0 die: the grade keeps the 1.0 outline, pins and abstract.
[[goal]]
figure = "die_area_um2"
max = 16062
