kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.0

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rx0_*", "rx1_*"]
modes = ["func"]
input_ns = [0.110, 0.390]
against = "pin"
both_edges = true

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.040, -0.040]
against = "pin"
both_edges = true

[[timing.port]]
name = ["rp*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_req_per_kcycle"
min = 1000

[[goal]]
figure = "bench_wline_per_kcycle"
min = 500

[[goal]]
figure = "bench_max_req_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_snoop_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 57316
