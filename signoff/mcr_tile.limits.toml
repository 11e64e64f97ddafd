# Brezice-MCR tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                  # twice the 24,000-instance estimate

[limits]
ir_drop_pct = 0.8              # tile share of 2.4% (3% of 0.7 V at 1.25 times the virus power)

[timing]
max_delay_ns = 1.0             # crossings bounded by one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_flit_permille"           # virus run: flits per 1,000 cycles, slowest tile
min = 990

[[goal]]
figure = "bench_first_branch_cycles"     # header arrival to first branch, worst case
max = 12

[[goal]]
figure = "die_area_um2"                  # outline at 52% starting utilization, on the row grid (84.24 um square)
max = 7100
