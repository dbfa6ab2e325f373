# ============================================================================
# finish.mk : filler, GDS stream and hand-off views of both levels
# ============================================================================

PYTHON_EXE   ?= python3
PLATFORM     := $(FLOW_HOME)/platforms/asap7
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS     := $(addprefix $(KIT)/lef/,asap7_tech.lef asap7sc7p5t_R.lef asap7sc7p5t_L.lef \
                asap7sc7p5t_SL.lef fakeram7_64x256.lef fakeram_256x128.lef fakeregfile_64x64.lef)
STREAM       := $(PYTHON_EXE) flow/stream_gds.py
HANDOFF      ?= $(BUILD)/handoff
VIEW_CORNERS := SS TT FF

.PHONY: lane-final top-final handoff

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
lane-final: $(LANE)/sgw_lane.gds

$(LANE)/8_final.odb $(LANE)/8_final.def $(LANE)/8_final.v $(LANE)/8_final.lef &: $(LANE)/8_final.stamp $(KIT)/kit.tcl
	$(call run,$(LANE)/logs/8_final.log,env LEVEL=sgw_lane OUT_DIR=$(LANE) IN_DB=$(LANE)/7_vt.odb \
	  OUT_DB=$(LANE)/8_final.odb $(OPENROAD) flow/finish.tcl)
	@cat $(LANE)/reports/8_final.txt

$(LANE)/8_final.stamp: $(LANE)/7_vt.odb flow/finish.tcl flow/setup.tcl $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE)/sgw_lane.gds: $(LANE)/8_stream.stamp
	$(call run,$(LANE)/logs/8_stream.log,$(STREAM) --def $(LANE)/8_final.def --out $@ \
	  --lef $(KIT_LEFS) --gds $(CELL_GDS))
	@tail -n 5 $(LANE)/logs/8_stream.log

$(LANE)/8_stream.stamp: $(LANE)/8_final.def flow/stream_gds.py $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The lane enters as its own layout, over the abstract that the top was
# placed with
top-final: $(TOP)/sgw.gds

# The top finishes from its detailed route (build F). TOP_FINAL_INPUT=7_eco
# finishes the threshold-voltage ECO on that route, 7_repair_eco the same
# ECO on the repaired route (route R1). The stamp records which input was
# used.
TOP_FINAL_INPUT ?= 7_route

$(TOP)/8_final.odb $(TOP)/8_final.def $(TOP)/8_final.v $(TOP)/8_final.lef &: $(TOP)/8_final.stamp $(KIT)/kit.tcl
	$(call run,$(TOP)/logs/8_final.log,env LEVEL=sgw OUT_DIR=$(TOP) IN_DB=$(TOP)/$(TOP_FINAL_INPUT).odb \
	  OUT_DB=$(TOP)/8_final.odb LANE_VIEWS=$(LANE)/views $(OPENROAD) flow/finish.tcl)
	@cat $(TOP)/reports/8_final.txt

$(TOP)/8_final.stamp: $(TOP)/$(TOP_FINAL_INPUT).odb $(LANE)/views/sgw_lane.lef flow/finish.tcl flow/setup.tcl \
                      $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/sgw.gds: $(TOP)/8_stream.stamp
	$(call run,$(TOP)/logs/8_stream.log,$(STREAM) --def $(TOP)/8_final.def --out $@ \
	  --lef $(KIT_LEFS) $(LANE)/views/sgw_lane.lef --gds $(CELL_GDS) --block-gds $(LANE)/sgw_lane.gds)
	@tail -n 6 $(TOP)/logs/8_stream.log

$(TOP)/8_stream.stamp: $(TOP)/8_final.def $(LANE)/sgw_lane.gds $(LANE)/views/sgw_lane.lef \
                       flow/stream_gds.py $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# One session a corner for the top's Liberty view
TOP_VIEWS := $(TOP)/views

.PHONY: top-views
top-views: $(TOP_VIEWS)/sgw_FF.lib

TOP_VIEW_RUN = $(call run,$(TOP_VIEWS)/logs/views_$(1).log,env CORNERS=$(1) TOP_DB=$(TOP)/8_final.odb \
  TOP_VIEWS=$(TOP_VIEWS) LANE_VIEWS=$(LANE)/views $(OPENROAD) flow/top_views.tcl)

$(TOP_VIEWS)/sgw_FF.lib: $(TOP_VIEWS)/views.stamp $(KIT)/kit.tcl
	$(call TOP_VIEW_RUN,SS)
	$(call TOP_VIEW_RUN,TT)
	$(call TOP_VIEW_RUN,FF)

$(TOP_VIEWS)/views.stamp: $(TOP)/8_final.odb $(LANE)/views/sgw_lane.lef flow/top_views.tcl flow/setup.tcl \
                          constraints/sgw.sdc constraints/sgw_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each entry is SOURCE=NAME. The Liberty views are those in build/LEVEL/views,
# and the parasitics those that sign-off extracted from the final layout, so
# both must be rebuilt after a layout change. Nothing is replaced unless
# every view of the level is there.
SIGNOFF_OUT ?= $(BUILD)/signoff

# $(1) level, $(2) its build folder
handoff_files = $(2)/$(1).gds=$(1).gds $(2)/8_final.lef=$(1).lef $(2)/8_final.v=$(1).v \
  $(foreach mode,$(HANDOFF_MODES),$(2)/handoff_sdc/$(1)_$(mode).sdc=$(1)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(corner).lib=$(1)_$(corner).lib \
    $(SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef=$(1)_$(corner).spef)

define copy_handoff
	@missing=0; \
	for entry in $(call handoff_files,$(1),$(2)); do \
	  if [ ! -f $${entry%%=*} ]; then echo "handoff: $(1) has no $${entry%%=*}"; missing=1; fi; \
	done; \
	exit $$missing
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	@for entry in $(call handoff_files,$(1),$(2)); do \
	  cp $${entry%%=*} $(HANDOFF)/$(1)/$${entry#*=}; \
	done
	@echo "handoff: $(1) in $(HANDOFF)/$(1)"
endef

# Constraints of each mode written from the final layout by the timer, with
# the mode's case values and the port budgets resolved against the clock
# tree, so that a timer reads them with nothing else
HANDOFF_MODES := func shift
HANDOFF_SDC_RUN = $(call run,$(2)/handoff_sdc/logs/$(1)_$(3).log,env LEVEL=$(1) MODE=$(3) CORNERS="$(VIEW_CORNERS)" \
  IN_DB=$(2)/8_final.odb OUT_SDC=$(2)/handoff_sdc/$(1)_$(3).sdc LANE_VIEWS=$(LANE)/views \
  $(OPENROAD) flow/handoff_sdc.tcl)

$(LANE)/handoff_sdc/sgw_lane_func.sdc $(LANE)/handoff_sdc/sgw_lane_shift.sdc &: $(LANE)/handoff_sdc.stamp
	$(call HANDOFF_SDC_RUN,sgw_lane,$(LANE),func)
	$(call HANDOFF_SDC_RUN,sgw_lane,$(LANE),shift)

$(LANE)/handoff_sdc.stamp: $(LANE)/8_final.odb flow/handoff_sdc.tcl flow/setup.tcl constraints/sgw_lane.sdc \
                           constraints/sgw_lane_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/handoff_sdc/sgw_func.sdc $(TOP)/handoff_sdc/sgw_shift.sdc &: $(TOP)/handoff_sdc.stamp
	$(call HANDOFF_SDC_RUN,sgw,$(TOP),func)
	$(call HANDOFF_SDC_RUN,sgw,$(TOP),shift)

$(TOP)/handoff_sdc.stamp: $(TOP)/8_final.odb $(LANE)/views/sgw_lane.lef flow/handoff_sdc.tcl flow/setup.tcl \
                          constraints/sgw.sdc constraints/sgw_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(wildcard $(LANE)/views/sgw_lane_*.lib)

handoff: $(LANE)/sgw_lane.gds $(TOP)/sgw.gds $(TOP_VIEWS)/sgw_FF.lib \
         $(foreach mode,$(HANDOFF_MODES),$(LANE)/handoff_sdc/sgw_lane_$(mode).sdc $(TOP)/handoff_sdc/sgw_$(mode).sdc)
	$(call copy_handoff,sgw_lane,$(LANE))
	$(call copy_handoff,sgw,$(TOP))

# ----------------------------------------------------------------------------
# Hand-off constraints in a plain timer
# ----------------------------------------------------------------------------
# Each level and mode in an OpenSTA session that reads the hand-off folder
# and the kit's Liberty alone. The project's own SDC, which needs the mode and
# the sign-off command's procedures, must fail there.
SDC_ENV   := env KIT_TCL=$(KIT_TCL) HANDOFF_DIR=$(HANDOFF)
SDC_CHECK := sta -no_init -no_splash -exit flow/handoff_sdc_check.tcl

.PHONY: handoff-sdc-check handoff-sdc-check-bad
handoff-sdc-check:
	@status=0; \
	for level in sgw_lane sgw; do \
	  for mode in $(HANDOFF_MODES); do \
	    $(SDC_ENV) LEVEL=$$level MODE=$$mode $(SDC_CHECK) > $(HANDOFF)/$$level/sdc_check_$$mode.txt 2>&1; \
	    grep "^handoff_sdc $$level $$mode: PASS" $(HANDOFF)/$$level/sdc_check_$$mode.txt || \
	      { tail -n 5 $(HANDOFF)/$$level/sdc_check_$$mode.txt; status=1; }; \
	  done; \
	done; \
	exit $$status

handoff-sdc-check-bad:
	@mkdir -p $(HANDOFF)/sgw_lane
	! $(SDC_ENV) LEVEL=sgw_lane MODE=func SDC=constraints/sgw_lane.sdc $(SDC_CHECK) > $(HANDOFF)/sgw_lane/sdc_check_bad.txt 2>&1
	grep "^handoff_sdc sgw_lane func: FAIL read_sdc" $(HANDOFF)/sgw_lane/sdc_check_bad.txt
