# canary_tsa: top level of the Canary-TSA time-slice aggregation switch
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the top logic estimate of 15,000 cells

[limits]
ir_drop_pct = 1.5                  # the top's share of 3%; the partition keeps the other 1.5%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz core clock
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz APB clock, asynchronous to clk
uncertainty_ns = [0.05, 0.3]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz shift on every clock port
uncertainty_ns = [0.05, 0.3]

# Ports, functional mode
[[timing.port]]
name = "ig*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "eg*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "snap_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Ports, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained throughput of the workload run
[[goal]]
figure = "bench_aggregate_words_per_cycle"
min = 3.6

# Outline at RTL freeze: 3,544.32 x 2,109.24 um, from 52% partition utilization
[[goal]]
figure = "die_area_um2"
max = 7475822

# Release 1.1, power and area recovery. Block power on the throughput workload
# at typical, the four partitions included: at most 90% of release 1.0's
# 116.54 mW.
[[goal]]
figure = "power_mw"
max = 104.9

# Cell area of the top's own cells: not above release 1.0's 506,816 um2,
# rounded up to the next 100 um2
[[goal]]
figure = "cell_area_um2"
max = 506900
