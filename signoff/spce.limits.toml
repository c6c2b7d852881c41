# Poerava-SPCE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned size about 82,000 placed instances at 8 lanes; the bar is twice that
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop at the slow corner, each macro at its full access rate
[power]
mode = "func"
corner = "SS"
macro_mw = { fakeram7_128x64 = 2.5, fakeram_256x128 = 2.5, fakeram_256x64 = 2.5, fakeram7_64x21 = 2.5 }
# Power is measured on the whole run of the testbench's sustained workload
workload = "test=workload"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 200 MHz on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.300]

# Job in
[[timing.port]]
name = ["job_*"]
modes = ["func"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]

# Reference fill, whose cache sits across a channel
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Source fill
[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.306]
output_ns = [0.0, 0.306]

# Result out
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]

# APB3 on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in functional mode, at 40% of the core period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]

# Every port during scan shift, tester timing at 40% of the 5 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock spine drivers
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

# Drive and load of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: one 8K60 channel needs 47.3 cycles a job at 1.47 GHz; 8 lanes give 32
[[goal]]
figure = "bench_cycles_per_job"
max = 34.0

# Outline fixed at RTL freeze: die 267.948 x 192.24 um (core 263.628 x 187.92 um, 1.40:1, 61.5% at the floorplan)
[[goal]]
figure = "die_area_um2"
max = 51520.0

# Power and standard-cell area on the workload: at least 3% under 225.8 mW and 20,851.7 um2 in release 1.1
[[goal]]
figure = "power_mw"
max = 219.0

[[goal]]
figure = "cell_area_um2"
max = 20220.0
