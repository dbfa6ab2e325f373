# ============================================================================
# top_back.mk : top clock trees, global and detailed routing
# ============================================================================

# Mean register arrival inside a lane, ps a corner, as the lane's views
# session measures it on the database that the views come from, else as the
# lane's tree stage reports it
INSERTION_FILES = $(wildcard $(LANE_VIEWS)/sgw_lane_insertion_*.txt)
LANE_INSERTION ?= $(shell awk '/^insertion delay/ { printf "%s %s ", $$3, $$4 }' \
  $(if $(INSERTION_FILES),$(INSERTION_FILES),$(LANE)/5_cts_timing.txt))

# The fourth pass's detailed route fell by 2 to 3% an iteration from its
# fifth on (9,417, 9,194, 8,951), and was run again to stop after four. With
# the FIFO column's pins freed, build D's route stopped at its limit of
# eight with 154 markers. Route R1 of the same guides went on from 153
# markers after nine iterations to 21 after eighteen, in about 15 minutes
# more, so the router gets twenty; it stops by itself at no violation.
DROUTE_END_ITER ?= 20

.PHONY: top-cts top-groute top-route

top-cts: $(TOP)/5_cts.odb
top-groute: $(TOP)/6_groute.odb
top-route: $(TOP)/7_route.odb

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
$(TOP)/5_cts.odb: $(TOP)/5_cts.stamp $(KIT)/kit.tcl
	$(call run,$(TOP)/logs/5_cts.log,env OUT_DIR=$(TOP) LANE_VIEWS=$(LANE_VIEWS) CORNERS="SS FF" \
	  LANE_INSERTION="$(LANE_INSERTION)" $(OPENROAD) flow/top_cts.tcl)
	@head -n 18 $(TOP)/reports/5_cts.txt

$(TOP)/5_cts.stamp: $(TOP)/4_place.odb $(LANE_VIEWS)/sgw_lane.lef flow/top_cts.tcl flow/top_bands.tcl flow/setup.tcl \
                    constraints/sgw.sdc constraints/sgw_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(wildcard $(LANE_VIEWS)/sgw_lane_*.lib) "LANE_INSERTION=$(LANE_INSERTION)"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Detailed routing follows global routing only when the router's overflow is
# nil and setup at SS, the lane chains' scan outputs aside, is no worse than
# -100 ps (from -30 to -100 ps with warning FLW-0227). Each stage is then timed one corner a session, setup at SS and
# hold at FF.
$(TOP)/6_groute.odb: $(TOP)/6_groute.stamp $(KIT)/kit.tcl
	$(call run,$(TOP)/logs/6_groute.log,env OUT_DIR=$(TOP) CORNERS="SS FF" STAGE=groute \
	  $(OPENROAD) flow/top_route.tcl)
	$(call run,$(TOP)/logs/6_groute_repair.log,env OUT_DIR=$(TOP) CORNERS="SS FF" STAGE=groute_repair \
	  $(OPENROAD) flow/top_route.tcl)
	$(call run,$(TOP)/logs/6_groute_clear.log,env OUT_DIR=$(TOP) CORNERS="SS FF" STAGE=groute_clear \
	  $(OPENROAD) flow/top_route.tcl)
	$(call run,$(TOP)/logs/6_groute_SS.log,env OUT_DIR=$(TOP) CORNERS=SS STAGE=groute_timing \
	  $(OPENROAD) flow/top_route.tcl)
	$(call run,$(TOP)/logs/6_groute_FF.log,env OUT_DIR=$(TOP) CORNERS=FF STAGE=groute_timing \
	  $(OPENROAD) flow/top_route.tcl)
	@head -n 11 $(TOP)/reports/6_groute.txt
	@head -n 2 $(TOP)/reports/6_groute_SS.txt $(TOP)/reports/6_groute_FF.txt

$(TOP)/6_groute.stamp: $(TOP)/5_cts.odb flow/top_route.tcl flow/top_common.tcl flow/top_bands.tcl flow/setup.tcl constraints/sgw.sdc \
                       constraints/sgw_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/7_route.odb: $(TOP)/7_route.stamp $(KIT)/kit.tcl
	$(call run,$(TOP)/logs/7_route.log,env OUT_DIR=$(TOP) CORNERS="SS FF" STAGE=route \
	  DROUTE_END_ITER=$(DROUTE_END_ITER) $(OPENROAD) flow/top_route.tcl)
	$(call run,$(TOP)/logs/7_route_SS.log,env OUT_DIR=$(TOP) CORNERS=SS STAGE=route_timing \
	  $(OPENROAD) flow/top_route.tcl)
	$(call run,$(TOP)/logs/7_route_FF.log,env OUT_DIR=$(TOP) CORNERS=FF STAGE=route_timing \
	  $(OPENROAD) flow/top_route.tcl)
	@head -n 8 $(TOP)/reports/7_route.txt
	@head -n 2 $(TOP)/reports/7_route_SS.txt $(TOP)/reports/7_route_FF.txt

$(TOP)/7_route.stamp: $(TOP)/6_groute.odb flow/top_route.tcl flow/top_common.tcl flow/setup.tcl constraints/sgw.sdc \
                      constraints/sgw_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "DROUTE_END_ITER=$(DROUTE_END_ITER)"

# Setup and hold repaired on the routed top with its extracted wires, by
# threshold-voltage swaps alone: no wire changes
.PHONY: top-eco
top-eco: $(TOP)/7_eco.odb

$(TOP)/7_eco.odb: $(TOP)/7_eco.stamp $(KIT)/kit.tcl
	$(call run,$(TOP)/logs/7_eco.log,env OUT_DIR=$(TOP) CORNERS="SS FF" $(OPENROAD) flow/top_eco.tcl)
	$(call run,$(TOP)/logs/7_eco_SS.log,env OUT_DIR=$(TOP) CORNERS=SS STAGE=eco_timing \
	  $(OPENROAD) flow/top_route.tcl)
	$(call run,$(TOP)/logs/7_eco_FF.log,env OUT_DIR=$(TOP) CORNERS=FF STAGE=eco_timing \
	  $(OPENROAD) flow/top_route.tcl)
	@head -n 8 $(TOP)/reports/7_eco.txt
	@head -n 2 $(TOP)/reports/7_eco_SS.txt $(TOP)/reports/7_eco_FF.txt

$(TOP)/7_eco.stamp: $(TOP)/7_route.odb flow/top_eco.tcl flow/top_route.tcl flow/top_common.tcl \
                    flow/top_bands.tcl flow/setup.tcl constraints/sgw.sdc \
                    constraints/sgw_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Hold buffers that the routed wires no longer need are taken off failing
# setup paths, the last hold misses get slower flavours, and the whole top
# is routed again from its guides (REPAIR_ROUTE = full), up to
# REPAIR_DROUTE_END_ITER iterations: build D's route stopped at its limit of
# eight with its markers falling by a quarter an iteration (154 left).
# REPAIR_ROUTE = steps keeps the wires and works on the markers one step at
# a time (REPAIR_STEPS), which stopped on DRT-1231 at the top.
REPAIR_ROUTE ?= full
REPAIR_DROUTE_END_ITER ?= 20
REPAIR_STEPS ?= 16

.PHONY: top-repair
top-repair: $(TOP)/7_repair.odb

$(TOP)/7_repair.odb: $(TOP)/7_repair.stamp $(KIT)/kit.tcl
	$(call run,$(TOP)/logs/7_repair_edit.log,env OUT_DIR=$(TOP) CORNERS="SS FF" STAGE=edit \
	  $(OPENROAD) flow/top_repair.tcl)
	$(call run,$(TOP)/logs/7_repair.log,env OUT_DIR=$(TOP) CORNERS=SS STAGE=route REPAIR_STEPS=$(REPAIR_STEPS) \
	  REPAIR_ROUTE=$(REPAIR_ROUTE) DROUTE_END_ITER=$(REPAIR_DROUTE_END_ITER) \
	  $(OPENROAD) flow/top_repair.tcl)
	@cat $(TOP)/reports/7_repair_edit.txt
	$(call run,$(TOP)/logs/7_repair_SS.log,env OUT_DIR=$(TOP) CORNERS=SS STAGE=repair_timing \
	  $(OPENROAD) flow/top_route.tcl)
	$(call run,$(TOP)/logs/7_repair_FF.log,env OUT_DIR=$(TOP) CORNERS=FF STAGE=repair_timing \
	  $(OPENROAD) flow/top_route.tcl)
	@head -n 12 $(TOP)/reports/7_repair.txt
	@head -n 2 $(TOP)/reports/7_repair_SS.txt $(TOP)/reports/7_repair_FF.txt

$(TOP)/7_repair.stamp: $(TOP)/7_eco.odb flow/top_repair.tcl flow/route_steps.tcl flow/top_route.tcl flow/top_common.tcl \
                       flow/setup.tcl constraints/sgw.sdc constraints/sgw_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "REPAIR_STEPS=$(REPAIR_STEPS)" "REPAIR_ROUTE=$(REPAIR_ROUTE)" "REPAIR_DROUTE_END_ITER=$(REPAIR_DROUTE_END_ITER)"


# The threshold-voltage ECO of top_eco.tcl again, on the routed repair:
# swaps only, no wire changes, timed one corner a session
.PHONY: top-repair-eco
top-repair-eco: $(TOP)/7_repair_eco.odb

$(TOP)/7_repair_eco.odb: $(TOP)/7_repair_eco.stamp $(KIT)/kit.tcl
	$(call run,$(TOP)/logs/7_repair_eco.log,env OUT_DIR=$(TOP) IN_DB=$(TOP)/7_repair.odb \
	  ECO_SPEF=$(TOP)/7_repair_SS.spef ECO_STAGE=7_repair_eco CORNERS="SS FF" $(OPENROAD) flow/top_eco.tcl)
	$(call run,$(TOP)/logs/7_repair_eco_SS.log,env OUT_DIR=$(TOP) CORNERS=SS STAGE=repair_eco_timing \
	  $(OPENROAD) flow/top_route.tcl)
	$(call run,$(TOP)/logs/7_repair_eco_FF.log,env OUT_DIR=$(TOP) CORNERS=FF STAGE=repair_eco_timing \
	  $(OPENROAD) flow/top_route.tcl)
	@head -n 12 $(TOP)/reports/7_repair_eco.txt
	@head -n 2 $(TOP)/reports/7_repair_eco_SS.txt $(TOP)/reports/7_repair_eco_FF.txt

$(TOP)/7_repair_eco.stamp: $(TOP)/7_repair.odb flow/top_eco.tcl flow/top_route.tcl flow/top_common.tcl \
                           flow/setup.tcl constraints/sgw.sdc constraints/sgw_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
