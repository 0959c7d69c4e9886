kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "halo_*"
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [-0.035, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.423]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.423]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

[[goal]]
figure = "column_cycles_per_pair"
value = "bench_block_cycles * bench_columns / bench_block_pairs"
max = 34

[[goal]]
figure = "die_area_um2"
max = 30100
