# ============================================================================
# sgw_eco.toml : sign-off configuration of the top's kit ECO
# ============================================================================

include = "signoff/sgw.limits.toml"
design  = "designs/sgw.json"
patience = 4

[files]
synth = "build/sgw/1_synth.v"
odb   = "build/sgw_kit/8_final.odb"
gds   = "build/sgw_kit/sgw.gds"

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
# The top holds no banned cell, and its ECO only swaps cells between
# threshold-voltage flavours of the same size in the same place
[frozen]
start  = "build/sgw/8_final.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = """The late kit release is taken by ECO on the frozen top's routed database. The top has no \
banned cell, and timing with the release's extraction is repaired by threshold-voltage swaps alone, \
so logic, placement, ports, clock tree, pins and outline stay as frozen. The lanes are the lane's own \
ECO layout."""

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# Share of standard cells changed against the start, as in the lane's ECO.
# The banned-cell count is flow/eco_counts.py's (make top-eco-counts).
[[goal]]
figure = "changed_cells_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 5.0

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
lef  = "build/sgw_lane_kit/views/sgw_lane.lef"
gds  = "build/sgw_lane_kit/sgw_lane.gds"
lib  = { slow = "build/sgw_lane_kit/views/sgw_lane_SS.lib", typical = "build/sgw_lane_kit/views/sgw_lane_TT.lib", fast = "build/sgw_lane_kit/views/sgw_lane_FF.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric_fifo.read_pointer_gray[*]_reg", "u_fabric_fifo.write_pointer_gray[*]_reg", "u_fabric_tx.segment_ends_gray[*]_reg"]
reason = "Gray-coded FIFO pointers and segment-end count, each bit into a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg", "u_core_reset_fabric.stage1_reg", "u_core_reset_fabric.stage2_reg"]
modes  = ["func"]
reason = "asynchronous core reset into its reset synchronizers in both domains"

[[crossing]]
scheme = "reset"
from   = ["rst_fabric_n"]
to     = ["u_fabric_reset.stage1_reg", "u_fabric_reset.stage2_reg", "u_fabric_reset_core.stage1_reg", "u_fabric_reset_core.stage2_reg"]
modes  = ["func"]
reason = "asynchronous fabric reset into its reset synchronizers in both domains"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched after global placement; the RTL ties those scan_out bits low"
