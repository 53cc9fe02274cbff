kind = "block"
kit = "ihp-sg13g2"
cells = 245000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["seg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["seg_data*", "seg_valid"]
modes = ["func"]
input_ns = [2.0, 9.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["head*_fine*"]
modes = ["func"]
output_ns = [1.5, -1.5]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "solve_rate_product"
value = "bench_solve_cycles * bench_multipliers"
max = 72

[[goal]]
figure = "latency_beyond_two_solves"
value = "bench_feedback_latency_cycles - 2 * bench_solve_cycles"
max = 16

[[goal]]
figure = "bench_multipliers"
min = 2
max = 4

[[goal]]
figure = "die_area_um2"
max = 9180900
