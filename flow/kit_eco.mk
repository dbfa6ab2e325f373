# ============================================================================
# kit_eco.mk : late kit release taken by ECO on the lane
# ============================================================================

KIT_UPDATE      := $(BUILD)/kit_update
LANE_KIT        := $(BUILD)/sgw_lane_kit
KIT_THREADS     ?= 3
KIT_OPENROAD    := env THREADS=$(KIT_THREADS) openroad -no_init -no_splash -exit -threads $(KIT_THREADS)
KIT_OPENROAD_PY := $(KIT_OPENROAD) -python

# The frozen lane's databases and the kit are hashed into the stamps, not
# made from here, so that the ECO never starts a rebuild of the frozen lane.
# FROZEN_ROUTE must be the input of the lane's finish stage, which made
# FROZEN_FINAL.
FROZEN_ROUTE ?= $(LANE)/7_vt.odb
FROZEN_FINAL ?= $(LANE)/8_final.odb

.PHONY: kit-update lane-kit-eco lane-kit-final eco-counts eco-counts-bad

# ----------------------------------------------------------------------------
# Kit release
# ----------------------------------------------------------------------------
kit-update: $(KIT_UPDATE)/kit_update.tcl

$(KIT_UPDATE)/kit_update.tcl: $(KIT_UPDATE)/kit_update.stamp
	$(call run,$(KIT_UPDATE)/logs/kit_update.log,$(PYTHON) flow/kit_update.py --out $(KIT_UPDATE))
	@tail -n 1 $(KIT_UPDATE)/logs/kit_update.log

$(KIT_UPDATE)/kit_update.stamp: flow/kit_update.py FORCE
	@mkdir -p $(KIT_UPDATE)
	@$(STAMP) $@ $(filter-out FORCE,$^) FLOW_HOME=$(FLOW_HOME)

# ----------------------------------------------------------------------------
# ECO on the routed lane
# ----------------------------------------------------------------------------
lane-kit-eco: $(LANE_KIT)/7_kit.odb

$(LANE_KIT)/7_kit_start.spef: $(LANE_KIT)/7_kit_start.stamp $(KIT_UPDATE)/kit_update.tcl
	$(call run,$(LANE_KIT)/logs/7_kit_start.log,env OUT_DIR=$(LANE_KIT) IN_DB=$(FROZEN_ROUTE) \
	  KIT_UPDATE_TCL=$(abspath $(KIT_UPDATE)/kit_update.tcl) $(KIT_OPENROAD) flow/lane_kit_rc.tcl)

$(LANE_KIT)/7_kit_start.stamp: flow/lane_kit_rc.tcl flow/setup.tcl $(KIT_UPDATE)/kit_update.stamp FORCE
	@mkdir -p $(LANE_KIT)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(FROZEN_ROUTE) $(KIT)/kit.tcl

$(LANE_KIT)/7_kit.odb: $(LANE_KIT)/7_kit.stamp $(LANE_KIT)/7_kit_start.spef $(KIT_UPDATE)/kit_update.tcl
	$(call run,$(LANE_KIT)/logs/7_kit.log,env OUT_DIR=$(LANE_KIT) IN_DB=$(FROZEN_ROUTE) CORNERS="SS FF" \
	  KIT_UPDATE_TCL=$(abspath $(KIT_UPDATE)/kit_update.tcl) $(KIT_OPENROAD) flow/lane_kit_eco.tcl)
	@head -n 17 $(LANE_KIT)/7_kit_timing.txt

$(LANE_KIT)/7_kit.stamp: flow/lane_kit_eco.tcl flow/kit_swap.tcl flow/setup.tcl constraints/sgw_lane.sdc \
                         constraints/sgw_lane_scan.sdc $(KIT_UPDATE)/kit_update.stamp FORCE
	@mkdir -p $(LANE_KIT)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(FROZEN_ROUTE) $(KIT)/kit.tcl

# ----------------------------------------------------------------------------
# Finish and GDS
# ----------------------------------------------------------------------------
# The lane's own finish stage and stream, with this folder as output
lane-kit-final: $(LANE_KIT)/sgw_lane.gds

$(LANE_KIT)/8_final.odb $(LANE_KIT)/8_final.def $(LANE_KIT)/8_final.v $(LANE_KIT)/8_final.lef &: \
    $(LANE_KIT)/8_final.stamp
	$(call run,$(LANE_KIT)/logs/8_final.log,env LEVEL=sgw_lane OUT_DIR=$(LANE_KIT) IN_DB=$(LANE_KIT)/7_kit.odb \
	  OUT_DB=$(LANE_KIT)/8_final.odb $(KIT_OPENROAD) flow/finish.tcl)
	@cat $(LANE_KIT)/reports/8_final.txt

$(LANE_KIT)/8_final.stamp: $(LANE_KIT)/7_kit.odb flow/finish.tcl flow/setup.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(KIT)/kit.tcl

$(LANE_KIT)/sgw_lane.gds: $(LANE_KIT)/8_stream.stamp
	$(call run,$(LANE_KIT)/logs/8_stream.log,$(STREAM) --def $(LANE_KIT)/8_final.def --out $@ \
	  --lef $(KIT_LEFS) --gds $(CELL_GDS))
	@tail -n 5 $(LANE_KIT)/logs/8_stream.log

$(LANE_KIT)/8_stream.stamp: $(LANE_KIT)/8_final.def flow/stream_gds.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(KIT)/kit.tcl

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
eco-counts:
	$(KIT_OPENROAD_PY) flow/eco_counts.py $(FROZEN_FINAL) $(LANE_KIT)/8_final.odb \
	  --banned $(KIT_UPDATE)/banned.txt

# The frozen lane against itself passes with the release's list, and fails
# with a list that bans one of its cells
eco-counts-bad:
	@mkdir -p $(KIT_UPDATE)/bad
	$(KIT_OPENROAD_PY) flow/eco_counts.py $(FROZEN_FINAL) $(FROZEN_FINAL) --banned $(KIT_UPDATE)/banned.txt
	! $(KIT_OPENROAD_PY) flow/eco_counts.py $(FROZEN_FINAL) $(FROZEN_FINAL) \
	  --banned tests/cases/kit_banned_bad.txt > $(KIT_UPDATE)/bad/result.txt
	cat $(KIT_UPDATE)/bad/result.txt
	grep -q "^eco_counts sgw_lane: FAIL [0-9,]* banned cells" $(KIT_UPDATE)/bad/result.txt
