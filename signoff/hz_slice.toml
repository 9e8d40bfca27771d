# ============================================================================
# hz_slice.toml
# Slice partition sign-off configuration
# ============================================================================

include = "signoff/hz_slice.limits.toml"
design  = "designs/hz_slice.json"

[files]
synth = "build/hz_slice/1_synth.v"
odb   = "build/hz_slice/6_final.odb"
gds   = "build/hz_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/hz_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/hz_slice.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/hz_slice.mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice input goes straight into a port register and every output
# leaves one, so the top gets 600 ps of the 909 ps cycle each way.
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

# Scan shift at 100 MHz gives the tester half the cycle each way
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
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
names  = ["in_data[0]", "in_data[1]", "in_data[6]", "in_data[103]", "in_data[104]", "in_data[105]", "in_data[106]", "in_data[107]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[112]", "in_data[113]", "in_data[114]", "in_data[115]", "in_data[116]", "in_data[117]", "in_data[118]", "in_data[119]", "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]"]
reason = "tile_x[1:0] and tile_y[0] only steer the fragment to its slice in the top, and bits 127:103 are reserved rasterizer sideband that the slice ignores"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The table macro's Liberty charges about 0.87 mW in the sustained run, and
# macro_mw adds the rest of the 3 mW per macro to the smallest macro figure
# of the sustained run, as the specification derives it.
[power]
workload = "test=sustained"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
macro_mw = { fakeregfile_128x64 = 2.383 }
