# ============================================================================
# top.mk : lane views and the top level through placement
# ============================================================================

LANE_VIEWS   := $(LANE)/views
# The views come from the finished lane. Views of the lane's tree stage let
# the top start early, but their clock latency differs from the routed
# lane's, and a top balanced to them misses hold on the final views.
LANE_VIEW_DB ?= $(LANE)/8_final.odb
CHECK        := openroad -no_init -no_splash -exit -python flow/check_floorplan.py
LANE_INPUTS  := --lane $(LANE)/4_place.odb --lane-start $(LANE)/2_floorplan.odb

.PHONY: lane-views top-floorplan top-pdn top-place check-floorplan check-floorplan-bad

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------
# One session a corner, the abstract from the SS session
lane-views: $(LANE_VIEWS)/sgw_lane.lef

$(LANE_VIEWS)/sgw_lane.lef: $(LANE_VIEWS)/views.stamp $(KIT)/kit.tcl
	$(call run,$(LANE_VIEWS)/logs/views_SS.log,env CORNERS=SS LANE_DB=$(LANE_VIEW_DB) LANE_VIEWS=$(LANE_VIEWS) \
	  $(OPENROAD) flow/lane_views.tcl)
	$(call run,$(LANE_VIEWS)/logs/views_TT.log,env CORNERS=TT LANE_DB=$(LANE_VIEW_DB) LANE_VIEWS=$(LANE_VIEWS) \
	  $(OPENROAD) flow/lane_views.tcl)
	$(call run,$(LANE_VIEWS)/logs/views_FF.log,env CORNERS=FF LANE_DB=$(LANE_VIEW_DB) LANE_VIEWS=$(LANE_VIEWS) \
	  $(OPENROAD) flow/lane_views.tcl)

$(LANE_VIEWS)/views.stamp: $(LANE_VIEW_DB) flow/lane_views.tcl flow/setup.tcl constraints/sgw_lane.sdc \
                           constraints/sgw_lane_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp $(KIT)/kit.tcl
	$(call run,$(TOP)/logs/2_floorplan.log,env OUT_DIR=$(TOP) LANE_VIEWS=$(LANE_VIEWS) \
	  $(OPENROAD) flow/top_floorplan.tcl)
	@grep FLW- $(TOP)/logs/2_floorplan.log

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(LANE_VIEWS)/sgw_lane.lef flow/top_floorplan.tcl flow/setup.tcl \
                          $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp $(KIT)/kit.tcl
	$(call run,$(TOP)/logs/3_pdn.log,env OUT_DIR=$(TOP) $(OPENROAD) flow/top_pdn.tcl)
	@grep FLW- $(TOP)/logs/3_pdn.log

$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.odb flow/top_pdn.tcl flow/setup.tcl $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/4_place.odb: $(TOP)/4_place.stamp $(KIT)/kit.tcl
	$(call run,$(TOP)/logs/4_place.log,env OUT_DIR=$(TOP) LANE_VIEWS=$(LANE_VIEWS) \
	  $(OPENROAD) flow/top_place.tcl)
	@head -n 12 $(TOP)/reports/4_place.txt

$(TOP)/4_place.stamp: $(TOP)/3_pdn.odb $(LANE_VIEWS)/sgw_lane.lef flow/top_place.tcl flow/setup.tcl \
                      flow/scan.tcl constraints/sgw.sdc constraints/sgw_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
check-floorplan: $(TOP)/4_place.odb $(LANE)/4_place.odb $(LANE)/2_floorplan.odb
	$(CHECK) --top $(TOP)/4_place.odb $(LANE_INPUTS)

# A copy with a lane moved by 0.1 um and one with an extent pin on the east
# edge must each fail on that item
check-floorplan-bad: $(TOP)/4_place.odb $(LANE)/4_place.odb $(LANE)/2_floorplan.odb
	@mkdir -p $(TOP)/check
	$(call run,$(TOP)/logs/bad_lane.log,env OUT_DIR=$(TOP) DEFECT=lane $(OPENROAD) flow/top_defect.tcl)
	$(call run,$(TOP)/logs/bad_pin.log,env OUT_DIR=$(TOP) DEFECT=pin $(OPENROAD) flow/top_defect.tcl)
	! $(CHECK) --top $(TOP)/check/bad_lane.odb $(LANE_INPUTS) > $(TOP)/check/bad_lane.txt
	grep "^FAIL lane channels" $(TOP)/check/bad_lane.txt
	! $(CHECK) --top $(TOP)/check/bad_pin.odb $(LANE_INPUTS) > $(TOP)/check/bad_pin.txt
	grep "^FAIL top pin sides" $(TOP)/check/bad_pin.txt
-include flow/top_back.mk
