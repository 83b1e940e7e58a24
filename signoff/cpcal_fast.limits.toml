# Coupler-path calibration estimator, 160 MHz speed grade: sign-off limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized cells, twice the planned 30,500
cells = 61000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 160 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

# Register port clock, 50 MHz, asynchronous to clk_core
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Scan shift, 25 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Port budgets in ns, as at 137.5 MHz

# Beam bus in, west
[[timing.port]]
name = "beam_in*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# Coupled sum, west, driven from across the die
[[timing.port]]
name = "sum_*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# Beam bus out to the framer, east
[[timing.port]]
name = "beam_out*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Chip bus to the front ends, north
[[timing.port]]
name = "chip_*"
modes = ["func"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# Correction bus, north
[[timing.port]]
name = "corr_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Register port, south, on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Solve and result pass within one segment
[[goal]]
figure = "bench_solve_cycles"
max = 1600

# The base revision's outline, die 2,053.44 x 1,372.80 um, with its pins
[[goal]]
figure = "die_area_um2"
max = 2819000
