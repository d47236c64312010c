# Tucuman-HME 1.2 GHz speed grade with the metal-only change, sign-off limits from the specification's targets; the
# same block, outline, pins and limits as the 1.2 GHz grade on whose routed layout the change is made

kind = "block"
kit = "asap7"

# ceiling: twice the requirements' 50,000 cells, as at 1.125 GHz (the 1.125 GHz netlist has about 75,000)
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for static IR drop: 2.0, 1.5 and 1.0 mW at 1.125 GHz, scaled by the clock to 1.2 GHz
[power]
macro_mw = { fakeram7_64x256 = 2.14, fakeram_256x64 = 1.60, fakeregfile_64x64 = 1.07 }

# crossings between clk and pclk are bounded by one core period
[timing]
max_delay_ns = 0.8333

# core clock, 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# APB clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# scan shift, 200 MHz on both clock pins
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ingress, the filter stage abuts; budgets in ns as at 1.125 GHz
[[timing.port]]
name = ["in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.355]

# egress, the MAC is farther
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports carry data only while shifting
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# line rate within the envelope, from the workload run
[[goal]]
figure = "bench_carried_pct"
min = 100

# fixed latency of at most 40 cycles, the same for every packet
[[goal]]
figure = "bench_max_latency_cycles"
max = 40

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# outline of the 1.125 GHz levels, so that the grade drops into their place: 335.232 um wide and 209.520 um tall
[[goal]]
figure = "die_width_um"
min = 335.231
max = 335.233

[[goal]]
figure = "die_height_um"
min = 209.519
max = 209.521
