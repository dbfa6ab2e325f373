# ============================================================================
# flat.mk : flat timing of the top with its lanes
# ============================================================================

FLAT              := $(BUILD)/flat_timing
TOP_NETLIST       ?= $(BUILD)/signoff/sgw/layout/final.v
LANE_NETLIST      ?= $(BUILD)/signoff/sgw_lane/layout/final.v
TOP_SPEF_DIR      ?= $(BUILD)/signoff/sgw/parasitics
LANE_SPEF_DIR     ?= $(BUILD)/signoff/sgw_lane/parasitics
FLAT_NO_SPEF      ?= 0
FLAT_IDEAL_CLOCKS ?= 0
FLAT_JOBS         ?= 2

FLAT_STA := env KIT_TCL=$(KIT_TCL) TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) \
  TOP_SPEF_DIR=$(TOP_SPEF_DIR) LANE_SPEF_DIR=$(LANE_SPEF_DIR) FLAT_NO_SPEF=$(FLAT_NO_SPEF) \
  FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) FLAT_JOBS=$(FLAT_JOBS)
FLAT_RUN := sta -no_init -no_splash -exit flow/flat_timing.tcl

.PHONY: flat-timing flat-timing-bad

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Six sessions, two at a time. Reports go to build/flat_timing/run/MODE/CORNER.
flat-timing: $(KIT)/kit.tcl
	@mkdir -p $(FLAT)
	$(FLAT_STA) OUT_DIR=$(FLAT)/run $(FLAT_RUN)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A lane netlist with one cell renamed must fail on the unlinked instance, and
# an empty lane SPEF folder on the missing files. One session is enough for
# the first.
flat-timing-bad: $(KIT)/kit.tcl
	@mkdir -p $(FLAT)/bad/empty
	sed '0,/\(_ASAP7_75t_[A-Z]*\) /s//\1_missing /' $(LANE_NETLIST) > $(FLAT)/bad/lane_missing_cell.v
	grep -q '_ASAP7_75t_[A-Z]*_missing ' $(FLAT)/bad/lane_missing_cell.v
	! $(FLAT_STA) LANE_NETLIST=$(FLAT)/bad/lane_missing_cell.v FLAT_MODES=func FLAT_CORNERS=TT \
	  OUT_DIR=$(FLAT)/bad/cell $(FLAT_RUN) > $(FLAT)/bad/cell.txt
	grep "FAIL (.*unlinked instances" $(FLAT)/bad/cell.txt
	grep "^FAIL flat timing" $(FLAT)/bad/cell.txt
	! $(FLAT_STA) FLAT_NO_SPEF=0 LANE_SPEF_DIR=$(FLAT)/bad/empty \
	  OUT_DIR=$(FLAT)/bad/spef $(FLAT_RUN) > $(FLAT)/bad/spef.txt
	grep "^FAIL missing file $(FLAT)/bad/empty/SS.spef" $(FLAT)/bad/spef.txt
	grep "^FAIL flat timing" $(FLAT)/bad/spef.txt
