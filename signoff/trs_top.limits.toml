kind = "block"
kit = "asap7"
cells = 50000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "rx_in_*"
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = "rx_out_*"
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "drv_*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "ilk_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[limits]
ir_drop_pct = 1.95

[power]
macro_mw.fakeram_256x128 = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "reload_words_per_cycle"
value = "bench_reload_words / bench_reload_cycles"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 255400
