# Tile binner: the specification's limits for sign-off.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this ceiling is twice that, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.0

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets in functional mode
[[timing.port]]
name = ["prim_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Clock ports are driven by the GPU clock spine
[[timing.port]]
name = ["core_clk", "fabric_clk"]
modes = ["func", "scan_shift"]
driver = "BUFx8_ASAP7_75t_L"

# Every other port, and every port in scan shift: 40 % of its clock's period outside
[[timing.port]]
name = ["*"]
modes = ["func", "scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Throughput of the workload run
[[goal]]
figure = "bench_appends_per_kcycle"
min = 3000

[[goal]]
figure = "bench_prims_per_kcycle"
min = 1000

[[goal]]
figure = "bench_w_beats_per_kcycle"
min = 750

# Outline fixed at RTL freeze: a 1.6 : 1 core at 53 % utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 57366
max = 57367
