# Brezice-MCR block top: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own 16,000-instance estimate

[limits]
ir_drop_pct = 1.6              # top share of 2.4% (3% of 0.7 V at 1.25 times the virus power)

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

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "link_*"
modes = ["func", "shift"]
input_ns = [0.05, 0.50]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "credit_*"
modes = ["func", "shift"]
input_ns = [0.05, 0.40]

[[timing.port]]
name = "col_*"
modes = ["func", "shift"]
input_ns = [0.05, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.05, 4.0]
against = "pin"

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
against = "pin"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.05, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_flit_permille"           # virus run: flits per 1,000 cycles, slowest tile
min = 990

[[goal]]
figure = "bench_first_branch_cycles"     # block link to column bus, worst case
max = 12

[[goal]]
figure = "die_area_um2"                  # two rows of four tiles, channels at most 12 um wide
max = 76410
