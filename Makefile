# ============================================================================
# Makefile : Twinflower-SGW implementation flow
# ============================================================================
#
# A stage reruns when the content of its inputs changes. Each output depends
# on a stamp (flow/stamp.py) that is rewritten only when the hash of the
# inputs moves. Outputs go to build/<level>/ and logs to build/<level>/logs/.

THREADS  ?= 4
PYTHON   ?= python3
BUILD    := build
KIT      := $(BUILD)/kit
LANE     := $(BUILD)/sgw_lane
TOP      := $(BUILD)/sgw

KIT_TCL  := $(abspath $(KIT)/kit.tcl)
STAMP    := $(PYTHON) flow/stamp.py
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
RTL      := $(sort $(wildcard rtl/*.sv))
# The lane's hierarchy; its synthesis reads these alone (flow/lane_modules.py
# checks the netlist against the list)
LANE_RTL := $(addprefix rtl/,sgw_pkg.sv sgw_lane.sv sgw_lane_bank.sv sgw_lane_input.sv sgw_lane_output.sv \
              sgw_lane_pack.sv sgw_lane_stripe.sv sgw_clock_gate.sv sgw_gf_mul.sv sgw_ram_64x256.sv \
              sgw_select_copy.sv)

# The platform's place on this machine, where the environment does not say
FLOW_HOME ?= /opt/orfs/flow

export THREADS KIT_TCL FLOW_HOME
export TMPDIR := /tmp

.DELETE_ON_ERROR:
.PHONY: kit lane-synth lane-floorplan lane-pdn lane-place top-synth FORCE

# Run a stage with its log; on failure show the end of the log
# $(1) log file, $(2) command
define run
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(1:.log=)): $(2)"
	@$(2) > $(1) 2>&1 || { tail -n 30 $(1); echo "failed, see $(1)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
kit: $(KIT)/kit.tcl

$(KIT)/kit.tcl: $(KIT)/kit.stamp
	$(call run,$(KIT)/logs/kit.log,$(PYTHON) flow/kit.py --out $(KIT))

$(KIT)/kit.stamp: flow/kit.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) FLOW_HOME=$(FLOW_HOME)

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.odb

$(LANE)/1_synth.v: $(LANE)/1_synth.stamp $(KIT)/kit.tcl
	$(call run,$(LANE)/logs/1_synth.log,env DESIGN=sgw_lane RTL_DIR=rtl OUT_DIR=$(LANE) \
	  BLACKBOXES= CLOCK_PS=1000 yosys -c flow/synth.tcl)
	$(PYTHON) flow/cell_count.py $(LANE)/1_synth_stat.json sgw_lane | tee $(LANE)/1_synth_cells.txt
	$(PYTHON) flow/lane_modules.py $(LANE)/1_synth.v $(LANE_RTL)

$(LANE)/1_synth.stamp: $(LANE_RTL) flow/synth.tcl flow/cell_count.py flow/lane_modules.py $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.stamp $(KIT)/kit.tcl
	$(call run,$(LANE)/logs/2_floorplan.log,env OUT_DIR=$(LANE) $(OPENROAD) flow/lane_floorplan.tcl)
	@cat $(LANE)/2_floorplan.txt

$(LANE)/2_floorplan.stamp: $(LANE)/1_synth.v flow/lane_floorplan.tcl flow/setup.tcl flow/scan.tcl \
                           constraints/sgw_lane.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE)/3_pdn.odb: $(LANE)/3_pdn.stamp $(KIT)/kit.tcl
	$(call run,$(LANE)/logs/3_pdn.log,env OUT_DIR=$(LANE) $(OPENROAD) flow/lane_pdn.tcl)

$(LANE)/3_pdn.stamp: $(LANE)/2_floorplan.odb flow/lane_pdn.tcl flow/setup.tcl $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE)/4_place.odb: $(LANE)/4_place.stamp $(KIT)/kit.tcl
	$(call run,$(LANE)/logs/4_place.log,env OUT_DIR=$(LANE) $(OPENROAD) flow/lane_place.tcl)
	@head -n 4 $(LANE)/4_place_timing.txt

$(LANE)/4_place.stamp: $(LANE)/3_pdn.odb flow/lane_place.tcl flow/setup.tcl flow/scan.tcl \
                       constraints/sgw_lane.sdc constraints/sgw_lane_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Tree and routing read SS and FF, setup is repaired at SS and hold at FF
.PHONY: lane-cts lane-groute
lane-cts: $(LANE)/5_cts.odb
lane-groute: $(LANE)/6_groute.odb

$(LANE)/5_cts.odb: $(LANE)/5_cts.stamp $(KIT)/kit.tcl
	$(call run,$(LANE)/logs/5_cts.log,env OUT_DIR=$(LANE) CORNERS="SS FF" $(OPENROAD) flow/lane_cts.tcl)
	@head -n 9 $(LANE)/5_cts_timing.txt

$(LANE)/5_cts.stamp: $(LANE)/4_place.odb flow/lane_cts.tcl flow/setup.tcl constraints/sgw_lane.sdc \
                     constraints/sgw_lane_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE)/6_groute.odb: $(LANE)/6_groute.stamp $(KIT)/kit.tcl
	$(call run,$(LANE)/logs/6_groute.log,env OUT_DIR=$(LANE) CORNERS="SS FF" $(OPENROAD) flow/lane_route.tcl)
	@head -n 6 $(LANE)/6_groute_timing.txt

$(LANE)/6_groute.stamp: $(LANE)/5_cts.odb flow/lane_route.tcl flow/setup.tcl constraints/sgw_lane.sdc \
                        constraints/sgw_lane_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

.PHONY: lane-route
lane-route: $(LANE)/7_route.odb

$(LANE)/7_route.odb: $(LANE)/7_route.stamp $(KIT)/kit.tcl
	$(call run,$(LANE)/logs/7_route.log,env OUT_DIR=$(LANE) CORNERS="SS FF" $(OPENROAD) flow/lane_droute.tcl)
	@head -n 5 $(LANE)/7_route_timing.txt

$(LANE)/7_route.stamp: $(LANE)/6_groute.odb flow/lane_droute.tcl flow/setup.tcl constraints/sgw_lane.sdc \
                       constraints/sgw_lane_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Slew, setup and hold repaired on the routed lane, with its extracted
# parasitics, and the touched nets routed again
.PHONY: lane-eco
lane-eco: $(LANE)/7_vt.odb

$(LANE)/7_eco.odb: $(LANE)/7_eco.stamp $(KIT)/kit.tcl
	$(call run,$(LANE)/logs/7_eco.log,env OUT_DIR=$(LANE) CORNERS="SS FF" $(OPENROAD) flow/lane_eco.tcl)
	@head -n 10 $(LANE)/7_eco_timing.txt

$(LANE)/7_eco.stamp: $(LANE)/7_route.odb flow/lane_eco.tcl flow/slew_steps.tcl flow/setup.tcl constraints/sgw_lane.sdc \
                     constraints/sgw_lane_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# A second round for hold alone, on the first round's layout and extraction
$(LANE)/7_hold.odb: $(LANE)/7_hold.stamp $(KIT)/kit.tcl
	$(call run,$(LANE)/logs/7_hold.log,env OUT_DIR=$(LANE) CORNERS="SS FF" ECO_INPUT=7_eco ECO_OUTPUT=7_hold \
	  $(OPENROAD) flow/lane_eco.tcl)
	@head -n 10 $(LANE)/7_hold_timing.txt

$(LANE)/7_hold.stamp: $(LANE)/7_eco.odb flow/lane_eco.tcl flow/slew_steps.tcl flow/setup.tcl constraints/sgw_lane.sdc \
                      constraints/sgw_lane_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# A third round for slew on the hold round's layout, clock pins at TT among
# them, then threshold swaps alone for setup, clock gate enables among the
# paths
$(LANE)/7_fix.odb: $(LANE)/7_fix.stamp $(KIT)/kit.tcl
	$(call run,$(LANE)/logs/7_fix.log,env OUT_DIR=$(LANE) CORNERS="SS TT FF" \
	  $(OPENROAD) flow/lane_fix.tcl)
	@head -n 10 $(LANE)/7_fix_timing.txt

$(LANE)/7_fix.stamp: $(LANE)/7_hold.odb flow/lane_fix.tcl flow/slew_steps.tcl flow/setup.tcl constraints/sgw_lane.sdc \
                     constraints/sgw_lane_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE)/7_vt.odb: $(LANE)/7_vt.stamp $(KIT)/kit.tcl
	$(call run,$(LANE)/logs/7_vt.log,env OUT_DIR=$(LANE) CORNERS="SS FF" $(OPENROAD) flow/lane_vt.tcl)
	@head -n 5 $(LANE)/7_vt_timing.txt

$(LANE)/7_vt.stamp: $(LANE)/7_fix.odb flow/lane_vt.tcl flow/setup.tcl constraints/sgw_lane.sdc \
                    constraints/sgw_lane_scan.sdc $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The lanes are black boxes here, and hardened blocks in the top's layout
top-synth: $(TOP)/1_synth.v

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp $(KIT)/kit.tcl
	$(call run,$(TOP)/logs/1_synth.log,env DESIGN=sgw RTL_DIR=rtl OUT_DIR=$(TOP) \
	  BLACKBOXES=sgw_lane KEEP_REGISTERS=1 CLOCK_PS=1000 yosys -c flow/synth.tcl)
	$(PYTHON) flow/cell_count.py $(TOP)/1_synth_stat.json sgw | tee $(TOP)/1_synth_cells.txt

$(TOP)/1_synth.stamp: $(RTL) flow/synth.tcl flow/cell_count.py $(KIT)/kit.stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# ci is the landing test: model tests, the four-state reset runs, the sign-off
# function checks at both levels, the lane through placement with the early
# sign-off checks, and the floorplan check. Function checks and the flow run
# side by side.
SIGNOFF   ?= signoff
SIGNOFF_J ?= 5
CI        := $(BUILD)/ci

.PHONY: ci ci-model ci-lane-function ci-top-function ci-flow latency throughput four-state

ci:
	$(MAKE) -j 4 ci-model ci-lane-function ci-top-function ci-flow
	@echo "ci: 8 passed, 0 failed"

ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) tests/four_state.py

ci-lane-function:
	$(SIGNOFF) run signoff/sgw_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(CI)/sgw_lane

ci-top-function:
	$(SIGNOFF) run signoff/sgw.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(CI)/sgw

ci-flow: lane-place top-synth
	$(SIGNOFF) run signoff/sgw_lane.toml --early $(LANE)/4_place.odb -j $(THREADS) --out $(CI)/sgw_lane_early
	$(SIGNOFF) run signoff/sgw.toml --early $(TOP)/1_synth.v -j $(THREADS) --out $(CI)/sgw_early
	$(MAKE) check-floorplan check-floorplan-bad LANE_VIEW_DB=$(LANE)/4_place.odb

four-state:
	$(PYTHON) tests/four_state.py

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from the checkout to GDS, then the late kit release at both
# levels by ECO. The sign-off command runs on the frozen design and on the
# ECO, and the project's own checks on each one's final databases. Every step
# runs, and the target fails at the end if any step failed. It runs outside CI.
FINAL_DBS := LANE_DB=$(LANE)/8_final.odb TOP_DB=$(TOP)/8_final.odb
ECO_DBS   := LANE_DB=$(BUILD)/sgw_lane_kit/8_final.odb TOP_DB=$(BUILD)/sgw_kit/8_final.odb \
             SHIFT=$(BUILD)/scan_shift_eco OWN=$(BUILD)/own_checks_eco
ECO_FLAT  := FLAT=$(BUILD)/flat_timing_eco \
             TOP_NETLIST=$(BUILD)/signoff/sgw_eco/layout/final.v \
             LANE_NETLIST=$(BUILD)/signoff/sgw_lane_eco/layout/final.v \
             TOP_SPEF_DIR=$(BUILD)/signoff/sgw_eco/parasitics \
             LANE_SPEF_DIR=$(BUILD)/signoff/sgw_lane_eco/parasitics

.PHONY: signoff
signoff:
	$(MAKE) lane-final
	$(MAKE) lane-views
	$(MAKE) top-final
	@status=0; \
	$(SIGNOFF) run signoff/sgw_lane.toml -j $(THREADS) --out $(BUILD)/signoff/sgw_lane || status=1; \
	$(SIGNOFF) run signoff/sgw.toml -j $(THREADS) --out $(BUILD)/signoff/sgw || status=1; \
	$(MAKE) scan-shift $(FINAL_DBS) || status=1; \
	$(MAKE) slvt-share $(FINAL_DBS) || status=1; \
	$(MAKE) ir-share $(FINAL_DBS) || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) check-floorplan || status=1; \
	if $(MAKE) lane-kit-eco lane-kit-final lane-kit-views top-kit-eco top-kit-final; then \
	  $(MAKE) eco-counts || status=1; \
	  $(MAKE) top-eco-counts || status=1; \
	  $(SIGNOFF) run signoff/sgw_lane_eco.toml -j $(THREADS) --out $(BUILD)/signoff/sgw_lane_eco || status=1; \
	  $(SIGNOFF) run signoff/sgw_eco.toml -j $(THREADS) --out $(BUILD)/signoff/sgw_eco || status=1; \
	  $(MAKE) scan-shift $(ECO_DBS) || status=1; \
	  $(MAKE) slvt-share $(ECO_DBS) || status=1; \
	  $(MAKE) ir-share $(ECO_DBS) || status=1; \
	  $(MAKE) flat-timing $(ECO_FLAT) || status=1; \
	else \
	  echo "signoff: the kit ECO did not build, so its sign-off and own checks did not run"; \
	  status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one step failed"; fi; \
	exit $$status

latency:
	$(PYTHON) tests/steering_latency.py

throughput:
	$(PYTHON) tests/throughput.py

FORCE:

ifneq ($(wildcard flow/top.mk),)
include flow/top.mk
endif

-include flow/finish.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/kit_eco.mk
