# ============================================================================
# sgw_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/sgw_lane.limits.toml"
design  = "designs/sgw_lane.json"
patience = 3

# The final layout's folder; another one can be named with -D final=FOLDER
[vars]
final = "build/sgw_lane"

[files]
synth = "build/sgw_lane/1_synth.v"
odb   = "$final/8_final.odb"
gds   = "$final/sgw_lane.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sgw_lane.sdc", "constraints/sgw_lane_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgw_lane.sdc", "constraints/sgw_lane_scan.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Macros of the top, simulated around the lane by the top's bench
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["lev_seg_bytes[19]", "lev_seg_bytes[20]", "lev_seg_bytes[21]", "lev_seg_bytes[22]", "lev_seg_bytes[23]", "lev_seg_extents[7]"]
reason = "the event fields are as wide as the interface's; a segment holds under 2^19 bytes and at most 64 extents, so these bits are always 0"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane takes its reset already synchronized from the top, so it has no reset bypass to steer; the port keeps the scan interface the same at both levels"

# ----------------------------------------------------------------------------
# Port budgets of the lane boundary, flip-flop to flip-flop at both levels
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
