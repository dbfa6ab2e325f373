# ============================================================================
# sgw.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/sgw.limits.toml"
design  = "designs/sgw.json"
patience = 4

[files]
synth = "build/sgw/1_synth.v"
odb   = "build/sgw/8_final.odb"
gds   = "build/sgw/sgw.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sgw.sdc", "constraints/sgw_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgw.sdc", "constraints/sgw_scan.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened lane
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "sgw_lane"
lef  = "build/sgw_lane/views/sgw_lane.lef"
gds  = "build/sgw_lane/sgw_lane.gds"
lib  = { slow = "build/sgw_lane/views/sgw_lane_SS.lib", typical = "build/sgw_lane/views/sgw_lane_TT.lib", fast = "build/sgw_lane/views/sgw_lane_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched after global placement; the RTL ties those scan_out bits low"
