# Kiviuq-AMC sign-off limits, from the specification's targets.
kind = "block"
kit = "ihp-sg13g2"

# About 31,000 placed instances are planned; this is a ceiling at twice that.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0
max_delay_ns = 7.3

# Functional mode: core clock at the slow corner, ring clock asynchronous.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Scan shift: every clock at 25 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# West samples from the channelizer.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# East samples to the demodulator.
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Register ring, on the ring clock.
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency, from the bench's workload run.
[[goal]]
figure = "bench_classify_cycles"
max = 40000

[[goal]]
figure = "bench_frame_interval_cycles"
max = 256

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 4

# Outline at RTL freeze: 52% starting utilization of the frozen synthesis
# (1,218,170 um2 of cells and 628,089 um2 of macros) gives a die of
# 2,412.96 x 1,508.22 um at 1.6:1.
[[goal]]
figure = "die_area_um2"
max = 3640000
