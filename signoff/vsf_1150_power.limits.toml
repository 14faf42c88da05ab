kind = "block"
kit = "asap7"
cells = 170000  # ceiling, twice the planned 85,000

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock, 1.15 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.868
uncertainty_ns = [0.008, 0.030]

# apb clock, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# points from the input dma
[[timing.port]]
name = ["s_pts_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# voxels to the occupancy coder
[[timing.port]]
name = ["m_vox_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# spill to the dma across the die
[[timing.port]]
name = ["m_spl_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
load_ff = 15.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every port during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of the neighbours
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_points_per_cycle"
min = 3.0

# outline of release 1.0: the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 34450.0

# power recovery: 10% under release 1.4's 123.4 mW on the same workload
[[goal]]
figure = "power_mw"
max = 111.0
