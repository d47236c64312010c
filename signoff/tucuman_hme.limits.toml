# Tucuman-HME sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for static IR drop
[power]
macro_mw = { fakeram7_64x256 = 2.0, fakeram_256x64 = 1.5, fakeregfile_64x64 = 1.0 }

# crossings between clk and pclk are bounded by one core period
[timing]
max_delay_ns = 0.8889

# core clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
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

# ingress, the filter stage abuts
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

# outline, fixed at RTL freeze: the die is 1.6 wide to 1 tall, and its area follows from 52% utilization of the
# frozen design's cells and macros with a core margin on each side
[[goal]]
figure = "die_area_um2"
min = 68500
max = 70500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.595
max = 1.605
