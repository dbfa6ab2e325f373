# ============================================================================
# kit_eco.mk : late kit release taken by ECO on the lane
# ============================================================================

KIT_UPDATE      := $(BUILD)/kit_update
LANE_KIT        := $(BUILD)/sgw_lane_kit
KIT_THREADS     ?= 6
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

$(LANE_KIT)/7_kit.stamp: flow/lane_kit_eco.tcl flow/kit_swap.tcl flow/slew_steps.tcl flow/setup.tcl constraints/sgw_lane.sdc \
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

# ============================================================================
# Top
# ============================================================================
# The top takes the release on its frozen routed database, the input of its
# finish stage, with the views of the lane after its own ECO. The top holds
# no banned cell, so its stage is the top's threshold-voltage ECO run with
# the release's extraction, estimation and banned list: no wire changes and
# no cell moves.
TOP_KIT          := $(BUILD)/sgw_kit
LANE_KIT_VIEWS   := $(LANE_KIT)/views
FROZEN_TOP_ROUTE ?= $(TOP)/$(TOP_FINAL_INPUT).odb
FROZEN_TOP_FINAL ?= $(TOP)/8_final.odb
KIT_RULES        := $(abspath $(KIT_UPDATE)/rcx_patterns.rules)

.PHONY: lane-kit-views top-kit-eco top-kit-final top-eco-counts

# Lane views of the ECO lane, one corner a session, with the release's rules
lane-kit-views: $(LANE_KIT_VIEWS)/sgw_lane.lef

$(LANE_KIT_VIEWS)/sgw_lane.lef: $(LANE_KIT_VIEWS)/views.stamp $(LANE_KIT)/8_final.odb
	$(call run,$(LANE_KIT_VIEWS)/logs/views_SS.log,env CORNERS=SS LANE_DB=$(LANE_KIT)/8_final.odb \
	  LANE_VIEWS=$(LANE_KIT_VIEWS) RCX_RULES=$(KIT_RULES) $(KIT_OPENROAD) flow/lane_views.tcl)
	$(call run,$(LANE_KIT_VIEWS)/logs/views_TT.log,env CORNERS=TT LANE_DB=$(LANE_KIT)/8_final.odb \
	  LANE_VIEWS=$(LANE_KIT_VIEWS) RCX_RULES=$(KIT_RULES) $(KIT_OPENROAD) flow/lane_views.tcl)
	$(call run,$(LANE_KIT_VIEWS)/logs/views_FF.log,env CORNERS=FF LANE_DB=$(LANE_KIT)/8_final.odb \
	  LANE_VIEWS=$(LANE_KIT_VIEWS) RCX_RULES=$(KIT_RULES) $(KIT_OPENROAD) flow/lane_views.tcl)

$(LANE_KIT_VIEWS)/views.stamp: $(LANE_KIT)/8_final.odb flow/lane_views.tcl flow/setup.tcl constraints/sgw_lane.sdc \
                               constraints/sgw_lane_scan.sdc $(KIT_UPDATE)/kit_update.stamp FORCE
	@mkdir -p $(LANE_KIT_VIEWS)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(KIT)/kit.tcl

# The ECO lane's views for the top's sessions, as the tree stage lists its own
$(TOP_KIT)/lane_views.tcl: $(LANE_KIT_VIEWS)/sgw_lane.lef
	@mkdir -p $(TOP_KIT)
	@for corner in SS FF; do \
	  echo "read_liberty -corner $$corner $(abspath $(LANE_KIT_VIEWS))/sgw_lane_$$corner.lib"; \
	  awk -v corner=$$corner '$$3 == corner { printf "set lane_insertion(%s) %s\n", corner, $$4 }' \
	    $(LANE_KIT_VIEWS)/sgw_lane_insertion_$$corner.txt; \
	done > $@

# ECO on the routed top
top-kit-eco: $(TOP_KIT)/7_kit.odb

$(TOP_KIT)/7_kit_start.spef: $(TOP_KIT)/7_kit_start.stamp $(KIT_UPDATE)/kit_update.tcl
	$(call run,$(TOP_KIT)/logs/7_kit_start.log,env OUT_DIR=$(TOP_KIT) IN_DB=$(FROZEN_TOP_ROUTE) \
	  KIT_UPDATE_TCL=$(abspath $(KIT_UPDATE)/kit_update.tcl) $(KIT_OPENROAD) flow/top_kit_rc.tcl)

$(TOP_KIT)/7_kit_start.stamp: flow/top_kit_rc.tcl flow/setup.tcl $(KIT_UPDATE)/kit_update.stamp FORCE
	@mkdir -p $(TOP_KIT)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(FROZEN_TOP_ROUTE) $(KIT)/kit.tcl

$(TOP_KIT)/7_kit.odb: $(TOP_KIT)/7_kit.stamp $(TOP_KIT)/7_kit_start.spef $(TOP_KIT)/lane_views.tcl
	$(call run,$(TOP_KIT)/logs/7_kit.log,env OUT_DIR=$(TOP_KIT) IN_DB=$(FROZEN_TOP_ROUTE) CORNERS="SS FF" \
	  LANE_VIEWS_TCL=$(TOP_KIT)/lane_views.tcl ECO_SPEF=$(TOP_KIT)/7_kit_start.spef ECO_STAGE=7_kit \
	  KIT_UPDATE_TCL=$(abspath $(KIT_UPDATE)/kit_update.tcl) $(KIT_OPENROAD) flow/top_eco.tcl)
	$(call run,$(TOP_KIT)/logs/7_kit_SS.log,env OUT_DIR=$(TOP_KIT) IN_DB=$(TOP_KIT)/7_kit.odb CORNERS=SS \
	  STAGE=kit_timing LANE_VIEWS_TCL=$(TOP_KIT)/lane_views.tcl RCX_RULES=$(KIT_RULES) \
	  $(KIT_OPENROAD) flow/top_route.tcl)
	$(call run,$(TOP_KIT)/logs/7_kit_FF.log,env OUT_DIR=$(TOP_KIT) IN_DB=$(TOP_KIT)/7_kit.odb CORNERS=FF \
	  STAGE=kit_timing LANE_VIEWS_TCL=$(TOP_KIT)/lane_views.tcl RCX_RULES=$(KIT_RULES) \
	  $(KIT_OPENROAD) flow/top_route.tcl)
	@head -n 8 $(TOP_KIT)/reports/7_kit.txt
	@head -n 2 $(TOP_KIT)/reports/7_kit_SS.txt $(TOP_KIT)/reports/7_kit_FF.txt

$(TOP_KIT)/7_kit.stamp: flow/top_eco.tcl flow/top_route.tcl flow/top_common.tcl flow/setup.tcl constraints/sgw.sdc \
                        constraints/sgw_scan.sdc $(KIT_UPDATE)/kit_update.stamp FORCE
	@mkdir -p $(TOP_KIT)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(FROZEN_TOP_ROUTE) $(KIT)/kit.tcl $(LANE_KIT_VIEWS)/sgw_lane.lef \
	  $(wildcard $(LANE_KIT_VIEWS)/sgw_lane_*.lib)

# Finish and GDS, with the ECO lane's layout merged in
top-kit-final: $(TOP_KIT)/sgw.gds

$(TOP_KIT)/8_final.odb $(TOP_KIT)/8_final.def $(TOP_KIT)/8_final.v $(TOP_KIT)/8_final.lef &: $(TOP_KIT)/8_final.stamp
	$(call run,$(TOP_KIT)/logs/8_final.log,env LEVEL=sgw OUT_DIR=$(TOP_KIT) IN_DB=$(TOP_KIT)/7_kit.odb \
	  OUT_DB=$(TOP_KIT)/8_final.odb LANE_VIEWS=$(LANE_KIT_VIEWS) $(KIT_OPENROAD) flow/finish.tcl)
	@cat $(TOP_KIT)/reports/8_final.txt

$(TOP_KIT)/8_final.stamp: $(TOP_KIT)/7_kit.odb $(LANE_KIT_VIEWS)/sgw_lane.lef flow/finish.tcl flow/setup.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(KIT)/kit.tcl

$(TOP_KIT)/sgw.gds: $(TOP_KIT)/8_stream.stamp
	$(call run,$(TOP_KIT)/logs/8_stream.log,$(STREAM) --def $(TOP_KIT)/8_final.def --out $@ \
	  --lef $(KIT_LEFS) $(LANE_KIT_VIEWS)/sgw_lane.lef --gds $(CELL_GDS) --block-gds $(LANE_KIT)/sgw_lane.gds)
	@tail -n 6 $(TOP_KIT)/logs/8_stream.log

$(TOP_KIT)/8_stream.stamp: $(TOP_KIT)/8_final.def $(LANE_KIT)/sgw_lane.gds $(LANE_KIT_VIEWS)/sgw_lane.lef \
                           flow/stream_gds.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(KIT)/kit.tcl

top-eco-counts:
	$(KIT_OPENROAD_PY) flow/eco_counts.py $(FROZEN_TOP_FINAL) $(TOP_KIT)/8_final.odb \
	  --banned $(KIT_UPDATE)/banned.txt
