# ============================================================================
# tsa_ingress.toml : sign-off of the ingress partition
# ============================================================================

include = "signoff/tsa_ingress.limits.toml"
design  = "designs/tsa_ingress.json"

[files]
synth = "build/tsa_ingress/1_synth.v"
odb   = "build/tsa_ingress/9_touchup.odb"
gds   = "build/tsa_ingress/touchup.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tsa_ingress.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsa_ingress.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Ingress port: 3.5 ns at the die pins plus at most 0.5 ns in the west margin
[[timing.port]]
name      = ["ig_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Buses to the top strip: the partition keeps 2.4 ns for clock-to-output
[[timing.port]]
name      = ["req_*", "dat_*", "cfg_rdata", "cfg_ack", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Buses from the top strip: the partition keeps 2.4 ns to its input register
[[timing.port]]
name     = ["gnt_*", "cfg_valid", "cfg_write", "cfg_bcast", "cfg_part", "cfg_addr", "cfg_wdata", "port_id", "scan_in"]
modes    = ["func"]
input_ns = [0.0, 6.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

# Core reset from the top's last distribution stage at the pin: 5.4 ns for
# the reset tree across the strip
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 3.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

# Drivers and loads of the clock and the static test ports. Every other
# port has its budget above.
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "sg13g2_buf_4"
load_ff   = 20

# A quarter of the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ============================================================================
# Macros, scan and power
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop by a scan flop and stitches the four chains after placement, so the RTL only declares the scan ports"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the test-mode reset bypass is at the top, and the partition keeps the port for the common test port list"

[power]
workload = "test=workload"
# Feed points where the top's TopMetal2 straps land on the partition's
# TopMetal1 pins, as placed in u_ingress0 (scripts/power_sources.tcl)
sources.VDD = [
    ["TopMetal1", 3080.20, 45.94], ["TopMetal1", 3080.20, 105.94], ["TopMetal1", 3080.20, 165.94], ["TopMetal1", 3080.20, 225.94],
    ["TopMetal1", 3080.20, 285.94], ["TopMetal1", 3080.20, 345.94], ["TopMetal1", 3080.20, 405.94], ["TopMetal1", 3080.20, 465.94],
    ["TopMetal1", 3004.60, 45.94], ["TopMetal1", 3004.60, 105.94], ["TopMetal1", 3004.60, 165.94], ["TopMetal1", 3004.60, 225.94],
    ["TopMetal1", 3004.60, 285.94], ["TopMetal1", 3004.60, 345.94], ["TopMetal1", 3004.60, 405.94], ["TopMetal1", 3004.60, 465.94],
    ["TopMetal1", 2929.00, 45.94], ["TopMetal1", 2929.00, 105.94], ["TopMetal1", 2929.00, 165.94], ["TopMetal1", 2929.00, 225.94],
    ["TopMetal1", 2929.00, 285.94], ["TopMetal1", 2929.00, 345.94], ["TopMetal1", 2929.00, 405.94], ["TopMetal1", 2929.00, 465.94],
    ["TopMetal1", 2853.40, 45.94], ["TopMetal1", 2853.40, 105.94], ["TopMetal1", 2853.40, 165.94], ["TopMetal1", 2853.40, 225.94],
    ["TopMetal1", 2853.40, 285.94], ["TopMetal1", 2853.40, 345.94], ["TopMetal1", 2853.40, 405.94], ["TopMetal1", 2853.40, 465.94],
    ["TopMetal1", 2777.80, 45.94], ["TopMetal1", 2777.80, 105.94], ["TopMetal1", 2777.80, 165.94], ["TopMetal1", 2777.80, 225.94],
    ["TopMetal1", 2777.80, 285.94], ["TopMetal1", 2777.80, 345.94], ["TopMetal1", 2777.80, 405.94], ["TopMetal1", 2777.80, 465.94],
    ["TopMetal1", 2702.20, 45.94], ["TopMetal1", 2702.20, 105.94], ["TopMetal1", 2702.20, 165.94], ["TopMetal1", 2702.20, 225.94],
    ["TopMetal1", 2702.20, 285.94], ["TopMetal1", 2702.20, 345.94], ["TopMetal1", 2702.20, 405.94], ["TopMetal1", 2702.20, 465.94],
    ["TopMetal1", 2626.60, 45.94], ["TopMetal1", 2626.60, 105.94], ["TopMetal1", 2626.60, 165.94], ["TopMetal1", 2626.60, 225.94],
    ["TopMetal1", 2626.60, 285.94], ["TopMetal1", 2626.60, 345.94], ["TopMetal1", 2626.60, 405.94], ["TopMetal1", 2626.60, 465.94],
    ["TopMetal1", 2551.00, 45.94], ["TopMetal1", 2551.00, 105.94], ["TopMetal1", 2551.00, 165.94], ["TopMetal1", 2551.00, 225.94],
    ["TopMetal1", 2551.00, 285.94], ["TopMetal1", 2551.00, 345.94], ["TopMetal1", 2551.00, 405.94], ["TopMetal1", 2551.00, 465.94],
    ["TopMetal1", 2475.40, 45.94], ["TopMetal1", 2475.40, 105.94], ["TopMetal1", 2475.40, 165.94], ["TopMetal1", 2475.40, 225.94],
    ["TopMetal1", 2475.40, 285.94], ["TopMetal1", 2475.40, 345.94], ["TopMetal1", 2475.40, 405.94], ["TopMetal1", 2475.40, 465.94],
    ["TopMetal1", 2399.80, 45.94], ["TopMetal1", 2399.80, 105.94], ["TopMetal1", 2399.80, 165.94], ["TopMetal1", 2399.80, 225.94],
    ["TopMetal1", 2399.80, 285.94], ["TopMetal1", 2399.80, 345.94], ["TopMetal1", 2399.80, 405.94], ["TopMetal1", 2399.80, 465.94],
    ["TopMetal1", 2324.20, 45.94], ["TopMetal1", 2324.20, 105.94], ["TopMetal1", 2324.20, 165.94], ["TopMetal1", 2324.20, 225.94],
    ["TopMetal1", 2324.20, 285.94], ["TopMetal1", 2324.20, 345.94], ["TopMetal1", 2324.20, 405.94], ["TopMetal1", 2324.20, 465.94],
    ["TopMetal1", 2248.60, 45.94], ["TopMetal1", 2248.60, 105.94], ["TopMetal1", 2248.60, 165.94], ["TopMetal1", 2248.60, 225.94],
    ["TopMetal1", 2248.60, 285.94], ["TopMetal1", 2248.60, 345.94], ["TopMetal1", 2248.60, 405.94], ["TopMetal1", 2248.60, 465.94],
    ["TopMetal1", 2173.00, 45.94], ["TopMetal1", 2173.00, 105.94], ["TopMetal1", 2173.00, 165.94], ["TopMetal1", 2173.00, 225.94],
    ["TopMetal1", 2173.00, 285.94], ["TopMetal1", 2173.00, 345.94], ["TopMetal1", 2173.00, 405.94], ["TopMetal1", 2173.00, 465.94],
    ["TopMetal1", 2097.40, 45.94], ["TopMetal1", 2097.40, 105.94], ["TopMetal1", 2097.40, 165.94], ["TopMetal1", 2097.40, 225.94],
    ["TopMetal1", 2097.40, 285.94], ["TopMetal1", 2097.40, 345.94], ["TopMetal1", 2097.40, 405.94], ["TopMetal1", 2097.40, 465.94],
    ["TopMetal1", 2021.80, 45.94], ["TopMetal1", 2021.80, 105.94], ["TopMetal1", 2021.80, 165.94], ["TopMetal1", 2021.80, 225.94],
    ["TopMetal1", 2021.80, 285.94], ["TopMetal1", 2021.80, 345.94], ["TopMetal1", 2021.80, 405.94], ["TopMetal1", 2021.80, 465.94],
    ["TopMetal1", 1946.20, 45.94], ["TopMetal1", 1946.20, 105.94], ["TopMetal1", 1946.20, 165.94], ["TopMetal1", 1946.20, 225.94],
    ["TopMetal1", 1946.20, 285.94], ["TopMetal1", 1946.20, 345.94], ["TopMetal1", 1946.20, 405.94], ["TopMetal1", 1946.20, 465.94],
    ["TopMetal1", 1870.60, 45.94], ["TopMetal1", 1870.60, 105.94], ["TopMetal1", 1870.60, 165.94], ["TopMetal1", 1870.60, 225.94],
    ["TopMetal1", 1870.60, 285.94], ["TopMetal1", 1870.60, 345.94], ["TopMetal1", 1870.60, 405.94], ["TopMetal1", 1870.60, 465.94],
    ["TopMetal1", 1795.00, 45.94], ["TopMetal1", 1795.00, 105.94], ["TopMetal1", 1795.00, 165.94], ["TopMetal1", 1795.00, 225.94],
    ["TopMetal1", 1795.00, 285.94], ["TopMetal1", 1795.00, 345.94], ["TopMetal1", 1795.00, 405.94], ["TopMetal1", 1795.00, 465.94],
    ["TopMetal1", 1719.40, 45.94], ["TopMetal1", 1719.40, 105.94], ["TopMetal1", 1719.40, 165.94], ["TopMetal1", 1719.40, 225.94],
    ["TopMetal1", 1719.40, 285.94], ["TopMetal1", 1719.40, 345.94], ["TopMetal1", 1719.40, 405.94], ["TopMetal1", 1719.40, 465.94],
    ["TopMetal1", 1643.80, 45.94], ["TopMetal1", 1643.80, 105.94], ["TopMetal1", 1643.80, 165.94], ["TopMetal1", 1643.80, 225.94],
    ["TopMetal1", 1643.80, 285.94], ["TopMetal1", 1643.80, 345.94], ["TopMetal1", 1643.80, 405.94], ["TopMetal1", 1643.80, 465.94],
    ["TopMetal1", 1568.20, 45.94], ["TopMetal1", 1568.20, 105.94], ["TopMetal1", 1568.20, 165.94], ["TopMetal1", 1568.20, 225.94],
    ["TopMetal1", 1568.20, 285.94], ["TopMetal1", 1568.20, 345.94], ["TopMetal1", 1568.20, 405.94], ["TopMetal1", 1568.20, 465.94],
    ["TopMetal1", 1492.60, 45.94], ["TopMetal1", 1492.60, 105.94], ["TopMetal1", 1492.60, 165.94], ["TopMetal1", 1492.60, 225.94],
    ["TopMetal1", 1492.60, 285.94], ["TopMetal1", 1492.60, 345.94], ["TopMetal1", 1492.60, 405.94], ["TopMetal1", 1492.60, 465.94],
    ["TopMetal1", 1417.00, 45.94], ["TopMetal1", 1417.00, 105.94], ["TopMetal1", 1417.00, 165.94], ["TopMetal1", 1417.00, 225.94],
    ["TopMetal1", 1417.00, 285.94], ["TopMetal1", 1417.00, 345.94], ["TopMetal1", 1417.00, 405.94], ["TopMetal1", 1417.00, 465.94],
    ["TopMetal1", 1341.40, 45.94], ["TopMetal1", 1341.40, 105.94], ["TopMetal1", 1341.40, 165.94], ["TopMetal1", 1341.40, 225.94],
    ["TopMetal1", 1341.40, 285.94], ["TopMetal1", 1341.40, 345.94], ["TopMetal1", 1341.40, 405.94], ["TopMetal1", 1341.40, 465.94],
    ["TopMetal1", 1265.80, 45.94], ["TopMetal1", 1265.80, 105.94], ["TopMetal1", 1265.80, 165.94], ["TopMetal1", 1265.80, 225.94],
    ["TopMetal1", 1265.80, 285.94], ["TopMetal1", 1265.80, 345.94], ["TopMetal1", 1265.80, 405.94], ["TopMetal1", 1265.80, 465.94],
    ["TopMetal1", 1190.20, 45.94], ["TopMetal1", 1190.20, 105.94], ["TopMetal1", 1190.20, 165.94], ["TopMetal1", 1190.20, 225.94],
    ["TopMetal1", 1190.20, 285.94], ["TopMetal1", 1190.20, 345.94], ["TopMetal1", 1190.20, 405.94], ["TopMetal1", 1190.20, 465.94],
    ["TopMetal1", 1114.60, 45.94], ["TopMetal1", 1114.60, 105.94], ["TopMetal1", 1114.60, 165.94], ["TopMetal1", 1114.60, 225.94],
    ["TopMetal1", 1114.60, 285.94], ["TopMetal1", 1114.60, 345.94], ["TopMetal1", 1114.60, 405.94], ["TopMetal1", 1114.60, 465.94],
    ["TopMetal1", 1039.00, 45.94], ["TopMetal1", 1039.00, 105.94], ["TopMetal1", 1039.00, 165.94], ["TopMetal1", 1039.00, 225.94],
    ["TopMetal1", 1039.00, 285.94], ["TopMetal1", 1039.00, 345.94], ["TopMetal1", 1039.00, 405.94], ["TopMetal1", 1039.00, 465.94],
    ["TopMetal1", 963.40, 45.94], ["TopMetal1", 963.40, 105.94], ["TopMetal1", 963.40, 165.94], ["TopMetal1", 963.40, 225.94],
    ["TopMetal1", 963.40, 285.94], ["TopMetal1", 963.40, 345.94], ["TopMetal1", 963.40, 405.94], ["TopMetal1", 963.40, 465.94],
    ["TopMetal1", 887.80, 45.94], ["TopMetal1", 887.80, 105.94], ["TopMetal1", 887.80, 165.94], ["TopMetal1", 887.80, 225.94],
    ["TopMetal1", 887.80, 285.94], ["TopMetal1", 887.80, 345.94], ["TopMetal1", 887.80, 405.94], ["TopMetal1", 887.80, 465.94],
    ["TopMetal1", 812.20, 45.94], ["TopMetal1", 812.20, 105.94], ["TopMetal1", 812.20, 165.94], ["TopMetal1", 812.20, 225.94],
    ["TopMetal1", 812.20, 285.94], ["TopMetal1", 812.20, 345.94], ["TopMetal1", 812.20, 405.94], ["TopMetal1", 812.20, 465.94],
    ["TopMetal1", 736.60, 45.94], ["TopMetal1", 736.60, 105.94], ["TopMetal1", 736.60, 165.94], ["TopMetal1", 736.60, 225.94],
    ["TopMetal1", 736.60, 285.94], ["TopMetal1", 736.60, 345.94], ["TopMetal1", 736.60, 405.94], ["TopMetal1", 736.60, 465.94],
    ["TopMetal1", 661.00, 45.94], ["TopMetal1", 661.00, 105.94], ["TopMetal1", 661.00, 165.94], ["TopMetal1", 661.00, 225.94],
    ["TopMetal1", 661.00, 285.94], ["TopMetal1", 661.00, 345.94], ["TopMetal1", 661.00, 405.94], ["TopMetal1", 661.00, 465.94],
    ["TopMetal1", 585.40, 45.94], ["TopMetal1", 585.40, 105.94], ["TopMetal1", 585.40, 165.94], ["TopMetal1", 585.40, 225.94],
    ["TopMetal1", 585.40, 285.94], ["TopMetal1", 585.40, 345.94], ["TopMetal1", 585.40, 405.94], ["TopMetal1", 585.40, 465.94],
    ["TopMetal1", 509.80, 45.94], ["TopMetal1", 509.80, 105.94], ["TopMetal1", 509.80, 165.94], ["TopMetal1", 509.80, 225.94],
    ["TopMetal1", 509.80, 285.94], ["TopMetal1", 509.80, 345.94], ["TopMetal1", 509.80, 405.94], ["TopMetal1", 509.80, 465.94],
    ["TopMetal1", 434.20, 45.94], ["TopMetal1", 434.20, 105.94], ["TopMetal1", 434.20, 165.94], ["TopMetal1", 434.20, 225.94],
    ["TopMetal1", 434.20, 285.94], ["TopMetal1", 434.20, 345.94], ["TopMetal1", 434.20, 405.94], ["TopMetal1", 434.20, 465.94],
    ["TopMetal1", 358.60, 45.94], ["TopMetal1", 358.60, 105.94], ["TopMetal1", 358.60, 165.94], ["TopMetal1", 358.60, 225.94],
    ["TopMetal1", 358.60, 285.94], ["TopMetal1", 358.60, 345.94], ["TopMetal1", 358.60, 405.94], ["TopMetal1", 358.60, 465.94],
    ["TopMetal1", 283.00, 45.94], ["TopMetal1", 283.00, 105.94], ["TopMetal1", 283.00, 165.94], ["TopMetal1", 283.00, 225.94],
    ["TopMetal1", 283.00, 285.94], ["TopMetal1", 283.00, 345.94], ["TopMetal1", 283.00, 405.94], ["TopMetal1", 283.00, 465.94],
    ["TopMetal1", 207.40, 45.94], ["TopMetal1", 207.40, 105.94], ["TopMetal1", 207.40, 165.94], ["TopMetal1", 207.40, 225.94],
    ["TopMetal1", 207.40, 285.94], ["TopMetal1", 207.40, 345.94], ["TopMetal1", 207.40, 405.94], ["TopMetal1", 207.40, 465.94],
    ["TopMetal1", 131.80, 45.94], ["TopMetal1", 131.80, 105.94], ["TopMetal1", 131.80, 165.94], ["TopMetal1", 131.80, 225.94],
    ["TopMetal1", 131.80, 285.94], ["TopMetal1", 131.80, 345.94], ["TopMetal1", 131.80, 405.94], ["TopMetal1", 131.80, 465.94],
    ["TopMetal1", 56.20, 45.94], ["TopMetal1", 56.20, 105.94], ["TopMetal1", 56.20, 165.94], ["TopMetal1", 56.20, 225.94],
    ["TopMetal1", 56.20, 285.94], ["TopMetal1", 56.20, 345.94], ["TopMetal1", 56.20, 405.94], ["TopMetal1", 56.20, 465.94]
]
sources.VSS = [
    ["TopMetal1", 3042.40, 15.94], ["TopMetal1", 3042.40, 75.94], ["TopMetal1", 3042.40, 135.94], ["TopMetal1", 3042.40, 195.94],
    ["TopMetal1", 3042.40, 255.94], ["TopMetal1", 3042.40, 315.94], ["TopMetal1", 3042.40, 375.94], ["TopMetal1", 3042.40, 435.94],
    ["TopMetal1", 2966.80, 15.94], ["TopMetal1", 2966.80, 75.94], ["TopMetal1", 2966.80, 135.94], ["TopMetal1", 2966.80, 195.94],
    ["TopMetal1", 2966.80, 255.94], ["TopMetal1", 2966.80, 315.94], ["TopMetal1", 2966.80, 375.94], ["TopMetal1", 2966.80, 435.94],
    ["TopMetal1", 2891.20, 15.94], ["TopMetal1", 2891.20, 75.94], ["TopMetal1", 2891.20, 135.94], ["TopMetal1", 2891.20, 195.94],
    ["TopMetal1", 2891.20, 255.94], ["TopMetal1", 2891.20, 315.94], ["TopMetal1", 2891.20, 375.94], ["TopMetal1", 2891.20, 435.94],
    ["TopMetal1", 2815.60, 15.94], ["TopMetal1", 2815.60, 75.94], ["TopMetal1", 2815.60, 135.94], ["TopMetal1", 2815.60, 195.94],
    ["TopMetal1", 2815.60, 255.94], ["TopMetal1", 2815.60, 315.94], ["TopMetal1", 2815.60, 375.94], ["TopMetal1", 2815.60, 435.94],
    ["TopMetal1", 2740.00, 15.94], ["TopMetal1", 2740.00, 75.94], ["TopMetal1", 2740.00, 135.94], ["TopMetal1", 2740.00, 195.94],
    ["TopMetal1", 2740.00, 255.94], ["TopMetal1", 2740.00, 315.94], ["TopMetal1", 2740.00, 375.94], ["TopMetal1", 2740.00, 435.94],
    ["TopMetal1", 2664.40, 15.94], ["TopMetal1", 2664.40, 75.94], ["TopMetal1", 2664.40, 135.94], ["TopMetal1", 2664.40, 195.94],
    ["TopMetal1", 2664.40, 255.94], ["TopMetal1", 2664.40, 315.94], ["TopMetal1", 2664.40, 375.94], ["TopMetal1", 2664.40, 435.94],
    ["TopMetal1", 2588.80, 15.94], ["TopMetal1", 2588.80, 75.94], ["TopMetal1", 2588.80, 135.94], ["TopMetal1", 2588.80, 195.94],
    ["TopMetal1", 2588.80, 255.94], ["TopMetal1", 2588.80, 315.94], ["TopMetal1", 2588.80, 375.94], ["TopMetal1", 2588.80, 435.94],
    ["TopMetal1", 2513.20, 15.94], ["TopMetal1", 2513.20, 75.94], ["TopMetal1", 2513.20, 135.94], ["TopMetal1", 2513.20, 195.94],
    ["TopMetal1", 2513.20, 255.94], ["TopMetal1", 2513.20, 315.94], ["TopMetal1", 2513.20, 375.94], ["TopMetal1", 2513.20, 435.94],
    ["TopMetal1", 2437.60, 15.94], ["TopMetal1", 2437.60, 75.94], ["TopMetal1", 2437.60, 135.94], ["TopMetal1", 2437.60, 195.94],
    ["TopMetal1", 2437.60, 255.94], ["TopMetal1", 2437.60, 315.94], ["TopMetal1", 2437.60, 375.94], ["TopMetal1", 2437.60, 435.94],
    ["TopMetal1", 2362.00, 15.94], ["TopMetal1", 2362.00, 75.94], ["TopMetal1", 2362.00, 135.94], ["TopMetal1", 2362.00, 195.94],
    ["TopMetal1", 2362.00, 255.94], ["TopMetal1", 2362.00, 315.94], ["TopMetal1", 2362.00, 375.94], ["TopMetal1", 2362.00, 435.94],
    ["TopMetal1", 2286.40, 15.94], ["TopMetal1", 2286.40, 75.94], ["TopMetal1", 2286.40, 135.94], ["TopMetal1", 2286.40, 195.94],
    ["TopMetal1", 2286.40, 255.94], ["TopMetal1", 2286.40, 315.94], ["TopMetal1", 2286.40, 375.94], ["TopMetal1", 2286.40, 435.94],
    ["TopMetal1", 2210.80, 15.94], ["TopMetal1", 2210.80, 75.94], ["TopMetal1", 2210.80, 135.94], ["TopMetal1", 2210.80, 195.94],
    ["TopMetal1", 2210.80, 255.94], ["TopMetal1", 2210.80, 315.94], ["TopMetal1", 2210.80, 375.94], ["TopMetal1", 2210.80, 435.94],
    ["TopMetal1", 2135.20, 15.94], ["TopMetal1", 2135.20, 75.94], ["TopMetal1", 2135.20, 135.94], ["TopMetal1", 2135.20, 195.94],
    ["TopMetal1", 2135.20, 255.94], ["TopMetal1", 2135.20, 315.94], ["TopMetal1", 2135.20, 375.94], ["TopMetal1", 2135.20, 435.94],
    ["TopMetal1", 2059.60, 15.94], ["TopMetal1", 2059.60, 75.94], ["TopMetal1", 2059.60, 135.94], ["TopMetal1", 2059.60, 195.94],
    ["TopMetal1", 2059.60, 255.94], ["TopMetal1", 2059.60, 315.94], ["TopMetal1", 2059.60, 375.94], ["TopMetal1", 2059.60, 435.94],
    ["TopMetal1", 1984.00, 15.94], ["TopMetal1", 1984.00, 75.94], ["TopMetal1", 1984.00, 135.94], ["TopMetal1", 1984.00, 195.94],
    ["TopMetal1", 1984.00, 255.94], ["TopMetal1", 1984.00, 315.94], ["TopMetal1", 1984.00, 375.94], ["TopMetal1", 1984.00, 435.94],
    ["TopMetal1", 1908.40, 15.94], ["TopMetal1", 1908.40, 75.94], ["TopMetal1", 1908.40, 135.94], ["TopMetal1", 1908.40, 195.94],
    ["TopMetal1", 1908.40, 255.94], ["TopMetal1", 1908.40, 315.94], ["TopMetal1", 1908.40, 375.94], ["TopMetal1", 1908.40, 435.94],
    ["TopMetal1", 1832.80, 15.94], ["TopMetal1", 1832.80, 75.94], ["TopMetal1", 1832.80, 135.94], ["TopMetal1", 1832.80, 195.94],
    ["TopMetal1", 1832.80, 255.94], ["TopMetal1", 1832.80, 315.94], ["TopMetal1", 1832.80, 375.94], ["TopMetal1", 1832.80, 435.94],
    ["TopMetal1", 1757.20, 15.94], ["TopMetal1", 1757.20, 75.94], ["TopMetal1", 1757.20, 135.94], ["TopMetal1", 1757.20, 195.94],
    ["TopMetal1", 1757.20, 255.94], ["TopMetal1", 1757.20, 315.94], ["TopMetal1", 1757.20, 375.94], ["TopMetal1", 1757.20, 435.94],
    ["TopMetal1", 1681.60, 15.94], ["TopMetal1", 1681.60, 75.94], ["TopMetal1", 1681.60, 135.94], ["TopMetal1", 1681.60, 195.94],
    ["TopMetal1", 1681.60, 255.94], ["TopMetal1", 1681.60, 315.94], ["TopMetal1", 1681.60, 375.94], ["TopMetal1", 1681.60, 435.94],
    ["TopMetal1", 1606.00, 15.94], ["TopMetal1", 1606.00, 75.94], ["TopMetal1", 1606.00, 135.94], ["TopMetal1", 1606.00, 195.94],
    ["TopMetal1", 1606.00, 255.94], ["TopMetal1", 1606.00, 315.94], ["TopMetal1", 1606.00, 375.94], ["TopMetal1", 1606.00, 435.94],
    ["TopMetal1", 1530.40, 15.94], ["TopMetal1", 1530.40, 75.94], ["TopMetal1", 1530.40, 135.94], ["TopMetal1", 1530.40, 195.94],
    ["TopMetal1", 1530.40, 255.94], ["TopMetal1", 1530.40, 315.94], ["TopMetal1", 1530.40, 375.94], ["TopMetal1", 1530.40, 435.94],
    ["TopMetal1", 1454.80, 15.94], ["TopMetal1", 1454.80, 75.94], ["TopMetal1", 1454.80, 135.94], ["TopMetal1", 1454.80, 195.94],
    ["TopMetal1", 1454.80, 255.94], ["TopMetal1", 1454.80, 315.94], ["TopMetal1", 1454.80, 375.94], ["TopMetal1", 1454.80, 435.94],
    ["TopMetal1", 1379.20, 15.94], ["TopMetal1", 1379.20, 75.94], ["TopMetal1", 1379.20, 135.94], ["TopMetal1", 1379.20, 195.94],
    ["TopMetal1", 1379.20, 255.94], ["TopMetal1", 1379.20, 315.94], ["TopMetal1", 1379.20, 375.94], ["TopMetal1", 1379.20, 435.94],
    ["TopMetal1", 1303.60, 15.94], ["TopMetal1", 1303.60, 75.94], ["TopMetal1", 1303.60, 135.94], ["TopMetal1", 1303.60, 195.94],
    ["TopMetal1", 1303.60, 255.94], ["TopMetal1", 1303.60, 315.94], ["TopMetal1", 1303.60, 375.94], ["TopMetal1", 1303.60, 435.94],
    ["TopMetal1", 1228.00, 15.94], ["TopMetal1", 1228.00, 75.94], ["TopMetal1", 1228.00, 135.94], ["TopMetal1", 1228.00, 195.94],
    ["TopMetal1", 1228.00, 255.94], ["TopMetal1", 1228.00, 315.94], ["TopMetal1", 1228.00, 375.94], ["TopMetal1", 1228.00, 435.94],
    ["TopMetal1", 1152.40, 15.94], ["TopMetal1", 1152.40, 75.94], ["TopMetal1", 1152.40, 135.94], ["TopMetal1", 1152.40, 195.94],
    ["TopMetal1", 1152.40, 255.94], ["TopMetal1", 1152.40, 315.94], ["TopMetal1", 1152.40, 375.94], ["TopMetal1", 1152.40, 435.94],
    ["TopMetal1", 1076.80, 15.94], ["TopMetal1", 1076.80, 75.94], ["TopMetal1", 1076.80, 135.94], ["TopMetal1", 1076.80, 195.94],
    ["TopMetal1", 1076.80, 255.94], ["TopMetal1", 1076.80, 315.94], ["TopMetal1", 1076.80, 375.94], ["TopMetal1", 1076.80, 435.94],
    ["TopMetal1", 1001.20, 15.94], ["TopMetal1", 1001.20, 75.94], ["TopMetal1", 1001.20, 135.94], ["TopMetal1", 1001.20, 195.94],
    ["TopMetal1", 1001.20, 255.94], ["TopMetal1", 1001.20, 315.94], ["TopMetal1", 1001.20, 375.94], ["TopMetal1", 1001.20, 435.94],
    ["TopMetal1", 925.60, 15.94], ["TopMetal1", 925.60, 75.94], ["TopMetal1", 925.60, 135.94], ["TopMetal1", 925.60, 195.94],
    ["TopMetal1", 925.60, 255.94], ["TopMetal1", 925.60, 315.94], ["TopMetal1", 925.60, 375.94], ["TopMetal1", 925.60, 435.94],
    ["TopMetal1", 850.00, 15.94], ["TopMetal1", 850.00, 75.94], ["TopMetal1", 850.00, 135.94], ["TopMetal1", 850.00, 195.94],
    ["TopMetal1", 850.00, 255.94], ["TopMetal1", 850.00, 315.94], ["TopMetal1", 850.00, 375.94], ["TopMetal1", 850.00, 435.94],
    ["TopMetal1", 774.40, 15.94], ["TopMetal1", 774.40, 75.94], ["TopMetal1", 774.40, 135.94], ["TopMetal1", 774.40, 195.94],
    ["TopMetal1", 774.40, 255.94], ["TopMetal1", 774.40, 315.94], ["TopMetal1", 774.40, 375.94], ["TopMetal1", 774.40, 435.94],
    ["TopMetal1", 698.80, 15.94], ["TopMetal1", 698.80, 75.94], ["TopMetal1", 698.80, 135.94], ["TopMetal1", 698.80, 195.94],
    ["TopMetal1", 698.80, 255.94], ["TopMetal1", 698.80, 315.94], ["TopMetal1", 698.80, 375.94], ["TopMetal1", 698.80, 435.94],
    ["TopMetal1", 623.20, 15.94], ["TopMetal1", 623.20, 75.94], ["TopMetal1", 623.20, 135.94], ["TopMetal1", 623.20, 195.94],
    ["TopMetal1", 623.20, 255.94], ["TopMetal1", 623.20, 315.94], ["TopMetal1", 623.20, 375.94], ["TopMetal1", 623.20, 435.94],
    ["TopMetal1", 547.60, 15.94], ["TopMetal1", 547.60, 75.94], ["TopMetal1", 547.60, 135.94], ["TopMetal1", 547.60, 195.94],
    ["TopMetal1", 547.60, 255.94], ["TopMetal1", 547.60, 315.94], ["TopMetal1", 547.60, 375.94], ["TopMetal1", 547.60, 435.94],
    ["TopMetal1", 472.00, 15.94], ["TopMetal1", 472.00, 75.94], ["TopMetal1", 472.00, 135.94], ["TopMetal1", 472.00, 195.94],
    ["TopMetal1", 472.00, 255.94], ["TopMetal1", 472.00, 315.94], ["TopMetal1", 472.00, 375.94], ["TopMetal1", 472.00, 435.94],
    ["TopMetal1", 396.40, 15.94], ["TopMetal1", 396.40, 75.94], ["TopMetal1", 396.40, 135.94], ["TopMetal1", 396.40, 195.94],
    ["TopMetal1", 396.40, 255.94], ["TopMetal1", 396.40, 315.94], ["TopMetal1", 396.40, 375.94], ["TopMetal1", 396.40, 435.94],
    ["TopMetal1", 320.80, 15.94], ["TopMetal1", 320.80, 75.94], ["TopMetal1", 320.80, 135.94], ["TopMetal1", 320.80, 195.94],
    ["TopMetal1", 320.80, 255.94], ["TopMetal1", 320.80, 315.94], ["TopMetal1", 320.80, 375.94], ["TopMetal1", 320.80, 435.94],
    ["TopMetal1", 245.20, 15.94], ["TopMetal1", 245.20, 75.94], ["TopMetal1", 245.20, 135.94], ["TopMetal1", 245.20, 195.94],
    ["TopMetal1", 245.20, 255.94], ["TopMetal1", 245.20, 315.94], ["TopMetal1", 245.20, 375.94], ["TopMetal1", 245.20, 435.94],
    ["TopMetal1", 169.60, 15.94], ["TopMetal1", 169.60, 75.94], ["TopMetal1", 169.60, 135.94], ["TopMetal1", 169.60, 195.94],
    ["TopMetal1", 169.60, 255.94], ["TopMetal1", 169.60, 315.94], ["TopMetal1", 169.60, 375.94], ["TopMetal1", 169.60, 435.94],
    ["TopMetal1", 94.00, 15.94], ["TopMetal1", 94.00, 75.94], ["TopMetal1", 94.00, 135.94], ["TopMetal1", 94.00, 195.94],
    ["TopMetal1", 94.00, 255.94], ["TopMetal1", 94.00, 315.94], ["TopMetal1", 94.00, 375.94], ["TopMetal1", 94.00, 435.94],
    ["TopMetal1", 18.40, 15.94], ["TopMetal1", 18.40, 75.94], ["TopMetal1", 18.40, 135.94], ["TopMetal1", 18.40, 195.94],
    ["TopMetal1", 18.40, 255.94], ["TopMetal1", 18.40, 315.94], ["TopMetal1", 18.40, 375.94], ["TopMetal1", 18.40, 435.94]
]
