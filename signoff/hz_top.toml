# ============================================================================
# hz_top.toml
# Top-level sign-off configuration
# ============================================================================

include = "signoff/hz_top.limits.toml"
design  = "designs/hz_top.json"

[files]
synth = "build/hz_top/1_synth.v"
odb   = "build/hz_top/6_final.odb"
gds   = "build/hz_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/hz_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/hz_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/hz_top.mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The raster ready leaves a register and the depth ready enters one, so they
# take the budgets of the data ports that face them
[[timing.port]]
name      = "rast*_ready"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.455]

[[timing.port]]
name     = "depth*_ready"
modes    = ["func", "mbist"]
input_ns = [0.0, 0.410]

# Test ports in every mode, and every port in scan shift, give the outside
# half the cycle each way
[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The hand-off views of the final slice. The top's own flow starts from the
# slice's views after its clock tree, so that it need not wait for routing.
[[macro]]
name = "hz_slice"
lef  = "build/hz_slice/final/hz_slice.lef"
gds  = "build/hz_slice/6_final.gds"
lib  = { slow = "build/hz_slice/final/hz_slice_ss.lib", typical = "build/hz_slice/final/hz_slice_tt.lib", fast = "build/hz_slice/final/hz_slice_ff.lib" }

# The kit's model of the table macro has other ports than its LEF and Liberty
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains to the scan ports after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the main reset pin is asynchronous and enters hz_sync in the clk domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the clk domain's reset directly"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
modes  = ["func", "mbist"]
reason = "the fabric reset pin is asynchronous and enters hz_sync in the hclk domain"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the hclk domain's reset directly"

[[crossing]]
scheme = "static"
from   = ["mbist_mode"]
modes  = ["shift"]
reason = "mbist_mode changes only while rst_n is low, and is free only in scan shift"

# AHB handshake: a four-phase request and acknowledge, each through hz_sync
[[crossing]]
scheme = "synchroniser"
from   = ["request_reg", "acknowledge_reg"]
reason = "the request from the AHB slave and the register block's acknowledge, two-stage hz_sync each"

[[crossing]]
scheme = "reset"
from   = ["main_reset_reg"]
reason = "the clk domain's reset state enters hz_sync in hclk, so that a transfer during a clk reset ends with ERROR"

[[crossing]]
scheme = "qualified"
from   = ["request_address[*]_reg", "request_write_reg", "request_wdata[*]_reg"]
reason = "the address, direction and write data hold still while the request is up, and clk samples them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["response_rdata[*]_reg", "response_error_reg"]
reason = "the read data and response hold still while the acknowledge is up, and hclk samples them only once the synchronized acknowledge is seen"

# Lockup latches
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the scan stitch puts a DLLx1 lockup latch on the launching clock wherever a chain passes from one gating domain to the next; it passes data only while that clock is low"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike, so only htrans[1] tells a transfer from IDLE or BUSY"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only CTRL.CLEAR and CTRL.CLEAR_FAR take written data, and a counter write clears the counter whatever the data"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The bump array's feed points wait for the top's final outline, so the grid
# is fed over its top straps until then.
[power]
workload = "test=sustained"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
