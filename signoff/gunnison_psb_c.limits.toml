# gunnison_psb_c sign-off limits, from the specification: the compact derivative
kind = "block"
kit = "asap7"

# Planned size: twice the corrected estimate of about 37,300 synthesized
# cells at the largest accepted table depth (20)
cells = 75000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

# MAC release, TSF, station events and SP notifications (east edge)
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Host DMA enqueue (west edge)
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# AHB-Lite on the fabric clock (north edge)
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

# Release latency and sustained rates, from the testbench's workload run
[[goal]]
figure = "bench_release_latency_cycles"
min = 5
max = 5

[[goal]]
figure = "bench_release_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_op_interval_cycles"
max = 2.0

# Compact outline: 1.3:1, 65% by the specification's utilization measure on
# release 1.3's netlist and spares, about 174.4 x 134.7 um
[[goal]]
figure = "die_area_um2"
min = 23000.0
max = 23600.0
