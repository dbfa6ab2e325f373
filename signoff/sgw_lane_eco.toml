# ============================================================================
# sgw_lane_eco.toml : sign-off configuration of the lane's kit ECO
# ============================================================================

include = "signoff/sgw_lane.limits.toml"
design  = "designs/sgw_lane.json"
patience = 3

[files]
synth = "build/sgw_lane/1_synth.v"
odb   = "build/sgw_lane_kit/8_final.odb"
gds   = "build/sgw_lane_kit/sgw_lane.gds"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Extraction rules of the late kit release, written by flow/kit_update.py
[[corner]]
name = "SS"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit_update/rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------
# Resized cells may be shifted by legalization, so placement is not kept
# whole. The changed-cell goal below counts those moves, and
# flow/eco_counts.py holds every macro to its place.
[frozen]
start  = "build/sgw_lane/8_final.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = """The late kit release is taken by ECO on the frozen lane's routed database. Banned cells \
are replaced by cells of the same function, and timing is repaired by threshold-voltage swaps, \
larger drives and hold buffers, so the logic, ports, clock tree, pins and outline stay as frozen."""

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# Share of standard cells changed against the start. A cell both resized and
# moved counts twice, and banned-cell replacements count too, so this is no
# looser than the target. The banned-cell count, which the command does not
# measure, is flow/eco_counts.py's (make eco-counts).
[[goal]]
figure = "changed_cells_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 5.0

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
