# Thornbill-ECC limits from the specification, for the compact outline
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 26,000 cells with 64 Chien positions, the top of the
# accepted range, from the first full synthesis; the ceiling is twice that
cells = 52000

[limits]
# 2% per rail at 1.25 times peak power, and static drop is linear in current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
# Crossings between clk and pclk, and the asynchronous resets
max_delay_ns = 7.5

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# Scan shift and scan capture run on the 25 MHz test clock
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# West row input, with in_ready held to the same interface budget
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# East corrected rows and page status
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

# North APB and interrupt
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# South scan ports, and every port in scan shift and scan capture
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# Chien positions a cycle, accepted from 16 to 64
[[goal]]
figure = "bench_chien_positions"
min = 16
max = 64

# One page each 1024 * (64 / P + 1) cycles: 5,120 at 16, 3,072 at 32, 2,048 at 64
[[goal]]
figure = "page_cycles_margin"
value = "1024 * (64 / bench_chien_positions + 1) - bench_page_cycles"
min = 0

# First row in to first row out: 5,450 at 16, 3,400 at 32, 2,380 at 64
[[goal]]
figure = "latency_margin"
value = "3400 + 1025 * (64 / bench_chien_positions - 2) + 5 * max(0, 2 - 64 / bench_chien_positions) - bench_latency_cycles"
min = 0

