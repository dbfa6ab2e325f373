# ============================================================================
# checks.mk : scan shift, SLVT share, activity and IR share checks
# ============================================================================

LANE_DB       ?= build/sgw_lane/4_place.odb
TOP_DB        ?= build/sgw/4_place.odb
TOP_FEED      ?= build/sgw/power_sources.toml
PYTHON        ?= python3
CHECK_THREADS ?= 3

SHIFT       := build/scan_shift
OWN         := build/own_checks
OPENROAD_PY := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) -python

.PHONY: scan-shift scan-shift-bad slvt-share slvt-share-bad workload-vcd ir-share ir-share-bad

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Both levels run, and the target fails if either does
scan-shift:
	@status=0; \
	$(PYTHON) tests/scan_shift.py $(LANE_DB) --out $(SHIFT)/sgw_lane || status=1; \
	$(PYTHON) tests/scan_shift.py $(TOP_DB) --lane $(LANE_DB) --out $(SHIFT)/sgw || status=1; \
	exit $$status

# The 200th scan input of each level's netlist is tied low, which breaks one
# chain. Both the trace and the simulation must then fail.
BREAK_CHAIN := awk '/\.SI\(/ && ++count == 200 { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") } { print }'

scan-shift-bad:
	$(PYTHON) tests/scan_shift.py $(LANE_DB) --out $(SHIFT)/sgw_lane_bad --write-netlists
	$(BREAK_CHAIN) $(SHIFT)/sgw_lane_bad/netlist.v > $(SHIFT)/sgw_lane_bad/broken.v
	! $(PYTHON) tests/scan_shift.py $(SHIFT)/sgw_lane_bad/broken.v --out $(SHIFT)/sgw_lane_bad \
	  > $(SHIFT)/sgw_lane_bad/result.txt
	cat $(SHIFT)/sgw_lane_bad/result.txt
	grep -q "^scan_shift sgw_lane: FAIL [0-9]* chains" $(SHIFT)/sgw_lane_bad/result.txt
	$(PYTHON) tests/scan_shift.py $(TOP_DB) --lane $(LANE_DB) --out $(SHIFT)/sgw_bad --write-netlists
	$(BREAK_CHAIN) $(SHIFT)/sgw_bad/netlist.v > $(SHIFT)/sgw_bad/broken.v
	! $(PYTHON) tests/scan_shift.py $(SHIFT)/sgw_bad/broken.v --lane $(SHIFT)/sgw_bad/lane.v \
	  --out $(SHIFT)/sgw_bad > $(SHIFT)/sgw_bad/result.txt
	cat $(SHIFT)/sgw_bad/result.txt
	grep -q "^scan_shift sgw: FAIL [0-9]* chains" $(SHIFT)/sgw_bad/result.txt

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
slvt-share:
	@status=0; \
	$(OPENROAD_PY) flow/slvt_share.py $(LANE_DB) || status=1; \
	$(OPENROAD_PY) flow/slvt_share.py $(TOP_DB) || status=1; \
	exit $$status

# Each level's netlist is read as it is, then with every RVT cell made SLVT
slvt-share-bad:
	$(PYTHON) tests/scan_shift.py $(LANE_DB) --out $(OWN)/slvt_sgw_lane --write-netlists
	$(PYTHON) tests/scan_shift.py $(TOP_DB) --lane $(LANE_DB) --out $(OWN)/slvt_sgw --write-netlists
	for level in sgw_lane sgw; do \
	  sed -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(OWN)/slvt_$$level/netlist.v > $(OWN)/slvt_$$level/all_slvt.v; \
	  $(PYTHON) flow/slvt_share.py $(OWN)/slvt_$$level/netlist.v || exit 1; \
	  ! $(PYTHON) flow/slvt_share.py $(OWN)/slvt_$$level/all_slvt.v > $(OWN)/slvt_$$level/result.txt || exit 1; \
	  cat $(OWN)/slvt_$$level/result.txt; \
	  grep -q "^slvt_share $$level: FAIL [0-9.]*% SLVT" $(OWN)/slvt_$$level/result.txt || exit 1; \
	done

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
# The lane's netlist in the top's testbench, dumped for a window of the
# workload run. The netlist beside the database is taken where there is one.
ACTIVITY   := $(OWN)/activity
LANE_VCD   := $(ACTIVITY)/sgw_lane_workload.vcd
LANE_SCOPE := sgw_tb/dut/u_lane0

# The database and its netlist must not be prerequisites, since their own
# rules would rebuild the layout. The shell compares their dates instead.
LANE_LAYOUT  := $(LANE_DB) $(wildcard $(LANE_DB:.odb=.v))
VCD_OUTDATED := $(shell for file in $(LANE_LAYOUT); do test $(LANE_VCD) -nt $$file || echo FORCE; done)

# The top's netlist, its lanes as RTL, dumped over the same window
TOP_VCD      := $(OWN)/activity_top/sgw_workload.vcd
TOP_LAYOUT   := $(TOP_DB) $(wildcard $(TOP_DB:.odb=.v))
TOP_VCD_OUTDATED := $(shell for file in $(TOP_LAYOUT); do test $(TOP_VCD) -nt $$file || echo FORCE; done)

workload-vcd: $(LANE_VCD) $(TOP_VCD)

$(TOP_VCD): $(sort $(TOP_VCD_OUTDATED)) flow/workload_vcd.py tests/scan_shift.py designs/sgw.json \
            $(wildcard rtl/*.sv tb/*.sv models/*.v tests/cases/workload.*)
	$(PYTHON) flow/workload_vcd.py $(TOP_DB) --design designs/sgw.json --instance dut.u_lane0 --trace dut \
	  --out $(OWN)/activity_top --threads $(CHECK_THREADS)

$(LANE_VCD): $(sort $(VCD_OUTDATED)) flow/workload_vcd.py tests/scan_shift.py designs/sgw_lane.json \
             $(wildcard rtl/*.sv tb/*.sv models/*.v tests/cases/workload.*)
	$(PYTHON) flow/workload_vcd.py $(LANE_DB) --out $(ACTIVITY) --threads $(CHECK_THREADS)

# ----------------------------------------------------------------------------
# IR share
# ----------------------------------------------------------------------------
# The lane runs first at the workload's activity, since the top draws each
# lane's power from its report. The top's own cells run at the workload's
# activity too.
ir-share: $(LANE_VCD) $(TOP_VCD)
	@status=0; \
	$(OPENROAD_PY) flow/ir_share.py $(LANE_DB) --vcd $(LANE_VCD) --scope $(LANE_SCOPE) \
	  --out $(OWN)/sgw_lane || status=1; \
	$(OPENROAD_PY) flow/ir_share.py $(TOP_DB) --sources $(TOP_FEED) --vcd $(TOP_VCD) --scope sgw_tb/dut \
	  --lane-report $(OWN)/sgw_lane/ir_share.json --out $(OWN)/sgw || status=1; \
	exit $$status

# Each level fed at one point a rail must fail on its drop. The top takes the
# lane power from the lane's own report, which ir-share writes. The lane's VCD
# read at the top's scope annotates no pin and must fail too.
ir-share-bad: $(LANE_VCD)
	test -f $(OWN)/sgw_lane/ir_share.json || { echo "run make ir-share first"; exit 1; }
	! $(OPENROAD_PY) flow/ir_share.py $(LANE_DB) --vcd $(LANE_VCD) --scope $(LANE_SCOPE) \
	  --sources tests/cases/ir_share_lane_one_point.toml --out $(OWN)/sgw_lane_bad > $(OWN)/sgw_lane_bad.txt
	cat $(OWN)/sgw_lane_bad.txt
	grep -q "^ir_share sgw_lane: FAIL .*drop over the limit" $(OWN)/sgw_lane_bad.txt
	! $(OPENROAD_PY) flow/ir_share.py $(LANE_DB) --vcd $(LANE_VCD) --scope sgw_tb/dut \
	  --out $(OWN)/sgw_lane_scope > $(OWN)/sgw_lane_scope.txt
	cat $(OWN)/sgw_lane_scope.txt
	grep -q "^ir_share sgw_lane: FAIL .*annotates [0-9]* of [0-9]* pins" $(OWN)/sgw_lane_scope.txt
	! $(OPENROAD_PY) flow/ir_share.py $(TOP_DB) --sources tests/cases/ir_share_top_one_point.toml \
	  --lane-report $(OWN)/sgw_lane/ir_share.json --out $(OWN)/sgw_bad > $(OWN)/sgw_bad.txt
	cat $(OWN)/sgw_bad.txt
	grep -q "^ir_share sgw: FAIL .*drop over the limit" $(OWN)/sgw_bad.txt
