# ============================================================================
# canary_tsa.toml : sign-off of the top level
# ============================================================================

include = "signoff/canary_tsa.limits.toml"
design  = "design.json"
# The top's layout holds the four partitions' layouts, so its decks take
# several times as long as the partition's.
patience = 4

[files]
synth = "build/canary_tsa/1_synth.v"
odb   = "build/canary_tsa/9_touchup.odb"
gds   = "build/canary_tsa/touchup.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/canary_tsa.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/canary_tsa.shift.sdc"]

# ============================================================================
# Macros and the hardened partition
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "tsa_ingress"
lef  = "build/tsa_ingress/views/tsa_ingress.lef"
gds  = "build/tsa_ingress/views/tsa_ingress.gds"
lib  = { slow = "build/tsa_ingress/views/tsa_ingress_slow.lib", typical = "build/tsa_ingress/views/tsa_ingress_typ.lib", fast = "build/tsa_ingress/views/tsa_ingress_fast.lib" }

# ============================================================================
# Unread inputs
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the bridge decodes apb_paddr[11:2] and the two byte-address bits stay on the port list for a standard APB slave"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
          "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
          "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
          "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the 3-bit map entries are the only writable registers, so synthesis drops the bridge's held write data above bit 2 and the port keeps the standard 32-bit APB width"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop by a scan flop and stitches the top's four chains after placement, so the RTL only declares the scan ports"

# ============================================================================
# Clock and reset crossings
# ============================================================================

# Reset pins in the functional mode
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asserted at any time and released through u_reset_dist.u_core_sync"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset pin, asserted at any time and released through u_reset_dist.u_apb_sync"

# Reset pins in the shift mode
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode the reset muxes carry both pins straight to every flop, and the tester holds them steady while it shifts"

# Handshake bits
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request_reg"]
to     = ["u_apb_bridge.u_request_sync.first_stage_reg"]
reason = "request of the four-phase handshake, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.acknowledge_reg"]
to     = ["u_apb_bridge.u_acknowledge_sync.first_stage_reg"]
reason = "acknowledge of the four-phase handshake, clk to pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.core_armed_reg"]
to     = ["u_apb_bridge.u_armed_sync.first_stage_reg"]
reason = "core side armed after its reset, clk to pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.unarmed_seen_reg"]
to     = ["u_apb_bridge.u_unarmed_sync.first_stage_reg"]
reason = "APB side has seen the core side unarmed after its reset, pclk to clk"

# Words held by the handshake. Synthesis names the held APB transfer after
# the bridge outputs that it drives (cmd_write, cmd_addr, cmd_wdata).
[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.cmd_write_reg", "u_apb_bridge.cmd_addr*", "u_apb_bridge.cmd_wdata*"]
reason = "the APB transfer stays stable while the request is up, and the core side takes it on cmd_valid, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.rsp_rdata*", "u_config.rsp_error*"]
reason = "the response stays stable from the acknowledge until the next request, and the APB side takes it on the synchronized acknowledge"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
# Feed points at both ends of every TopMetal2 strap, on the west and east
# die edges (scripts/power_sources.tcl)
sources.VDD = [
    ["TopMetal2", 4.00, 43.78], ["TopMetal2", 3540.32, 43.78], ["TopMetal2", 4.00, 103.78], ["TopMetal2", 3540.32, 103.78],
    ["TopMetal2", 4.00, 163.78], ["TopMetal2", 3540.32, 163.78], ["TopMetal2", 4.00, 223.78], ["TopMetal2", 3540.32, 223.78],
    ["TopMetal2", 4.00, 283.78], ["TopMetal2", 3540.32, 283.78], ["TopMetal2", 4.00, 343.78], ["TopMetal2", 3540.32, 343.78],
    ["TopMetal2", 4.00, 403.78], ["TopMetal2", 3540.32, 403.78], ["TopMetal2", 4.00, 463.78], ["TopMetal2", 3540.32, 463.78],
    ["TopMetal2", 4.00, 523.78], ["TopMetal2", 3540.32, 523.78], ["TopMetal2", 4.00, 583.78], ["TopMetal2", 3540.32, 583.78],
    ["TopMetal2", 4.00, 643.78], ["TopMetal2", 3540.32, 643.78], ["TopMetal2", 4.00, 703.78], ["TopMetal2", 3540.32, 703.78],
    ["TopMetal2", 4.00, 763.78], ["TopMetal2", 3540.32, 763.78], ["TopMetal2", 4.00, 823.78], ["TopMetal2", 3540.32, 823.78],
    ["TopMetal2", 4.00, 883.78], ["TopMetal2", 3540.32, 883.78], ["TopMetal2", 4.00, 943.78], ["TopMetal2", 3540.32, 943.78],
    ["TopMetal2", 4.00, 1003.78], ["TopMetal2", 3540.32, 1003.78], ["TopMetal2", 4.00, 1063.78], ["TopMetal2", 3540.32, 1063.78],
    ["TopMetal2", 4.00, 1123.78], ["TopMetal2", 3540.32, 1123.78], ["TopMetal2", 4.00, 1183.78], ["TopMetal2", 3540.32, 1183.78],
    ["TopMetal2", 4.00, 1243.78], ["TopMetal2", 3540.32, 1243.78], ["TopMetal2", 4.00, 1303.78], ["TopMetal2", 3540.32, 1303.78],
    ["TopMetal2", 4.00, 1363.78], ["TopMetal2", 3540.32, 1363.78], ["TopMetal2", 4.00, 1423.78], ["TopMetal2", 3540.32, 1423.78],
    ["TopMetal2", 4.00, 1483.78], ["TopMetal2", 3540.32, 1483.78], ["TopMetal2", 4.00, 1543.78], ["TopMetal2", 3540.32, 1543.78],
    ["TopMetal2", 4.00, 1603.78], ["TopMetal2", 3540.32, 1603.78], ["TopMetal2", 4.00, 1663.78], ["TopMetal2", 3540.32, 1663.78],
    ["TopMetal2", 4.00, 1723.78], ["TopMetal2", 3540.32, 1723.78], ["TopMetal2", 4.00, 1783.78], ["TopMetal2", 3540.32, 1783.78],
    ["TopMetal2", 4.00, 1843.78], ["TopMetal2", 3540.32, 1843.78], ["TopMetal2", 4.00, 1903.78], ["TopMetal2", 3540.32, 1903.78],
    ["TopMetal2", 4.00, 1963.78], ["TopMetal2", 3540.32, 1963.78], ["TopMetal2", 4.00, 2023.78], ["TopMetal2", 3540.32, 2023.78],
    ["TopMetal2", 4.00, 2083.78], ["TopMetal2", 3540.32, 2083.78]
]
sources.VSS = [
    ["TopMetal2", 4.00, 13.78], ["TopMetal2", 3540.32, 13.78], ["TopMetal2", 4.00, 73.78], ["TopMetal2", 3540.32, 73.78],
    ["TopMetal2", 4.00, 133.78], ["TopMetal2", 3540.32, 133.78], ["TopMetal2", 4.00, 193.78], ["TopMetal2", 3540.32, 193.78],
    ["TopMetal2", 4.00, 253.78], ["TopMetal2", 3540.32, 253.78], ["TopMetal2", 4.00, 313.78], ["TopMetal2", 3540.32, 313.78],
    ["TopMetal2", 4.00, 373.78], ["TopMetal2", 3540.32, 373.78], ["TopMetal2", 4.00, 433.78], ["TopMetal2", 3540.32, 433.78],
    ["TopMetal2", 4.00, 493.78], ["TopMetal2", 3540.32, 493.78], ["TopMetal2", 4.00, 553.78], ["TopMetal2", 3540.32, 553.78],
    ["TopMetal2", 4.00, 613.78], ["TopMetal2", 3540.32, 613.78], ["TopMetal2", 4.00, 673.78], ["TopMetal2", 3540.32, 673.78],
    ["TopMetal2", 4.00, 733.78], ["TopMetal2", 3540.32, 733.78], ["TopMetal2", 4.00, 793.78], ["TopMetal2", 3540.32, 793.78],
    ["TopMetal2", 4.00, 853.78], ["TopMetal2", 3540.32, 853.78], ["TopMetal2", 4.00, 913.78], ["TopMetal2", 3540.32, 913.78],
    ["TopMetal2", 4.00, 973.78], ["TopMetal2", 3540.32, 973.78], ["TopMetal2", 4.00, 1033.78], ["TopMetal2", 3540.32, 1033.78],
    ["TopMetal2", 4.00, 1093.78], ["TopMetal2", 3540.32, 1093.78], ["TopMetal2", 4.00, 1153.78], ["TopMetal2", 3540.32, 1153.78],
    ["TopMetal2", 4.00, 1213.78], ["TopMetal2", 3540.32, 1213.78], ["TopMetal2", 4.00, 1273.78], ["TopMetal2", 3540.32, 1273.78],
    ["TopMetal2", 4.00, 1333.78], ["TopMetal2", 3540.32, 1333.78], ["TopMetal2", 4.00, 1393.78], ["TopMetal2", 3540.32, 1393.78],
    ["TopMetal2", 4.00, 1453.78], ["TopMetal2", 3540.32, 1453.78], ["TopMetal2", 4.00, 1513.78], ["TopMetal2", 3540.32, 1513.78],
    ["TopMetal2", 4.00, 1573.78], ["TopMetal2", 3540.32, 1573.78], ["TopMetal2", 4.00, 1633.78], ["TopMetal2", 3540.32, 1633.78],
    ["TopMetal2", 4.00, 1693.78], ["TopMetal2", 3540.32, 1693.78], ["TopMetal2", 4.00, 1753.78], ["TopMetal2", 3540.32, 1753.78],
    ["TopMetal2", 4.00, 1813.78], ["TopMetal2", 3540.32, 1813.78], ["TopMetal2", 4.00, 1873.78], ["TopMetal2", 3540.32, 1873.78],
    ["TopMetal2", 4.00, 1933.78], ["TopMetal2", 3540.32, 1933.78], ["TopMetal2", 4.00, 1993.78], ["TopMetal2", 3540.32, 1993.78],
    ["TopMetal2", 4.00, 2053.78], ["TopMetal2", 3540.32, 2053.78]
]
