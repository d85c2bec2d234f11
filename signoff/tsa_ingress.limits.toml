# tsa_ingress: hardened ingress partition of Canary-TSA, placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the partition estimate of 16,000 cells

[limits]
ir_drop_pct = 1.5                  # the partition's share of 3%; the top keeps the other 1.5%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz core clock
uncertainty_ns = [0.05, 0.3]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz shift
uncertainty_ns = [0.05, 0.3]

# Outline at RTL freeze: 3,094.56 x 487.62 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1508970

# Release 1.1, power and area recovery. Cell area: not above release 1.0's
# 507,967 um2, rounded up to the next 100 um2
[[goal]]
figure = "cell_area_um2"
max = 508000
