# cfg_clk is clk divided by two on the chip, and the constraints time the two as one family.
related_clocks = [["cfg_clk", "clk"]]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MODES
# Each configuration names its own, since the speed grade's functional
# constraints differ from the block's.

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain ones after the floorplan and the chains are stitched after placement, so the RTL ties scan_out low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer on its own clock"

# PORTS WITHOUT LOGIC
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the AXI4-Lite responses are always OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "byte address bits 1:0 are ignored, and no register has a field in these data bits"
