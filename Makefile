SHELL := bash
.SHELLFLAGS := -eo pipefail -c

DESIGN := doorway_txs
THREADS ?= 8
BUILD ?= build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl
RTL_FILES = $(RTL_DIR)/txs_pkg.sv $(filter-out $(RTL_DIR)/txs_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
STAGE_ENV = BUILD_DIR=$(BUILD) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)
SETUP = flow/setup.tcl

# SYNTHESIS
# DFFHQx4 has no scan twin, and the platform's own list must be repeated here
# because the platform file overwrites it.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_ARGS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) RTL_DIR=$(abspath $(RTL_DIR)) \
            NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: all flow synth floorplan scan pdn place cts stitch route eco finish gds early check-floorplan check-chains chain-check congestion clean-flow

all: flow
flow: place

# A stage runs only when the sha256 of its inputs and settings differs from
# the one stored beside its result. Each run keeps its own log.
# $(1) stage, $(2) result, $(3) input files, $(4) settings, $(5) command
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@digest=$$( { echo '$(4)'; sha256sum $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(2) ] && [ -f $(BUILD)/$(1).sha256 ] && [ "$$(cat $(BUILD)/$(1).sha256)" = "$$digest" ]; then \
	  echo "$(1): up to date ($(2))"; \
	else \
	  rm -f $(BUILD)/$(1).sha256; \
	  log=$(BUILD)/logs/$(1)-$$(date +%Y%m%d-%H%M%S).log; \
	  echo "$(1): running, log $$log"; \
	  ( $(5) ) > $$log 2>&1 || { tail -40 $$log; echo "$(1): FAILED, see $$log"; exit 1; }; \
	  ln -sf $$(basename $$log) $(BUILD)/logs/$(1).log; \
	  echo $$digest > $(BUILD)/$(1).sha256; \
	  echo "$(1): done"; \
	fi
endef

synth:
	$(call stage,synth,$(BUILD)/synth.v,$(RTL_FILES) flow/config.mk constraints/func.sdc,$(DONT_USE_CELLS) $(THREADS),\
	  rm -rf $(ORFS_WORK) && \
	  TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_ARGS) synth && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v && \
	  cp $(ORFS_RESULTS)/1_2_yosys.sdc $(BUILD)/synth.sdc && \
	  cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt && \
	  $(STAGE_ENV) $(OPENROAD) flow/synth_report.tcl)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/floorplan.odb,$(BUILD)/synth.v $(SETUP) flow/floorplan.tcl constraints/func.sdc,$(THREADS),\
	  $(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call stage,scan,$(BUILD)/scan.odb,$(BUILD)/floorplan.odb $(SETUP) flow/scan_swap.tcl,$(THREADS),\
	  $(STAGE_ENV) $(OPENROAD) flow/scan_swap.tcl)

pdn: scan
	$(call stage,pdn,$(BUILD)/pdn.odb,$(BUILD)/scan.odb $(SETUP) flow/pdn.tcl,$(THREADS),\
	  $(STAGE_ENV) $(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(BUILD)/place.odb,$(BUILD)/pdn.odb $(SETUP) flow/place.tcl constraints/func.sdc,$(THREADS),\
	  $(STAGE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl)

cts: place
	$(call stage,cts,$(BUILD)/cts.odb,$(BUILD)/place.odb $(SETUP) flow/cts.tcl constraints/func.sdc,$(THREADS),\
	  $(STAGE_ENV) $(OPENROAD) flow/cts.tcl)

# The chains are stitched after the tree, so that each takes a leaf's flops
# one after another.
stitch: cts
	$(call stage,stitch,$(BUILD)/stitch.odb,$(BUILD)/cts.odb $(SETUP) flow/scan_stitch.tcl constraints/func.sdc,$(THREADS),\
	  $(STAGE_ENV) $(OPENROAD) flow/scan_stitch.tcl)

route: stitch
	$(call stage,route,$(BUILD)/route.odb,$(BUILD)/stitch.odb $(SETUP) flow/route.tcl constraints/func.sdc,$(THREADS),\
	  $(STAGE_ENV) $(OPENROAD) flow/route.tcl)

# ECO
# The last violations after extraction are repaired on the routed database.
# Only new and resized cells move, only the nets whose pins changed are
# routed again, and the result is extracted. finish takes its database.
eco: route
	$(call stage,eco,$(BUILD)/eco.odb,$(BUILD)/route.odb $(BUILD)/route.spef $(SETUP) flow/eco.tcl constraints/func.sdc,$(THREADS),\
	  $(STAGE_ENV) $(OPENROAD) flow/eco.tcl)

finish: eco
	$(call stage,finish,$(BUILD)/final.odb,$(BUILD)/eco.odb $(SETUP) flow/finish.tcl,$(THREADS),\
	  $(STAGE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl)

# GDS
# The kit ships no layout of the three SRAMs, so each stays an empty cell, as
# the platform's GDS_ALLOW_EMPTY lets its fake memories do.
PYTHON_EXE ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_THRESHOLDS = L R SL
GDS_MEMORIES = fakeram7_256x32 fakeregfile_64x64 fakeram7_64x21
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,$(GDS_THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach memory,$(GDS_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
GDS_LIBRARIES = $(foreach vt,$(GDS_THRESHOLDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram7_256x32|fakeregfile_64x64|fakeram7_64x21

gds: finish
	$(call stage,gds,$(BUILD)/final.gds,$(BUILD)/final.def flow/stream_gds.py,$(GDS_ALLOW_EMPTY),\
	  $(PYTHON_EXE) flow/stream_gds.py --def $(BUILD)/final.def --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_LIBRARIES) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(BUILD)/final.gds)

# CHECKS
early: place
	@test -f signoff/$(DESIGN).toml || { echo "early: signoff/$(DESIGN).toml is missing"; exit 1; }
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.odb --out build/signoff-early -j $(THREADS) \
	  2>&1 | tee $(BUILD)/logs/early-$$(date +%Y%m%d-%H%M%S).log

check-floorplan: place
	$(STAGE_ENV) FLOORPLAN_DB=$(BUILD)/floorplan.odb PLACE_DB=$(BUILD)/place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check-floorplan-$$(date +%Y%m%d-%H%M%S).log

check-chains: stitch
	$(MAKE) --no-print-directory chain-check THREADS=$(THREADS) BUILD=$(BUILD)

CHAIN_DB ?= $(BUILD)/stitch.odb
chain-check:
	$(STAGE_ENV) STITCH_DB=$(CHAIN_DB) \
	  $(OPENROAD) scripts/check_chains.tcl 2>&1 | tee $(BUILD)/logs/check-chains-$$(date +%Y%m%d-%H%M%S).log

congestion: place
	$(STAGE_ENV) $(OPENROAD) flow/congestion.tcl 2>&1 | tee $(BUILD)/logs/congestion-$$(date +%Y%m%d-%H%M%S).log

clean-flow:
	rm -rf $(BUILD)

# FUNCTION
.PHONY: model function ci
model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff-function -j $(THREADS)

# TAG COMPARE PROOF
# The compare tree is proved equal to the package's modulo compare for every
# pair of tags. The self-test sticks bit 4 of its propagate run at 1 and
# passes only when the same proof finds a counterexample there.
.PHONY: compare-proof
compare-proof:
	@mkdir -p $(BUILD)/formal
	yosys -q -l $(BUILD)/formal/tag_compare.log -s formal/tag_compare.ys
	yosys -q -l $(BUILD)/formal/tag_compare_fault.log -s formal/tag_compare_fault.ys

# COMPARE COPIES
# The bench runs of design.json again, on the RTL with a check bound into the
# selector: each copy of a broadcast tag equals its original where the finish
# list reads it. A run passes on BENCH PASS with no BENCH FAIL, and only when
# the check has compared tags in it.
COPIES_DIR = $(BUILD)/copies_check
.PHONY: copies-check
copies-check:
	@mkdir -p $(COPIES_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module doorway_txs_tb \
	  --Mdir $(COPIES_DIR)/obj -o bench $(RTL_FILES) sim/*.sv tb/doorway_txs_tb.sv tb/doorway_txs_copies_check.sv \
	  > $(COPIES_DIR)/build.log 2>&1 || { tail -40 $(COPIES_DIR)/build.log; exit 1; }
	@runs=$$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	test -n "$$runs"; \
	failed=0; \
	while read -r plusargs; do \
	  log=$(COPIES_DIR)/$$(echo $$plusargs | tr -d + | tr ' =' '_-').log; \
	  $(COPIES_DIR)/obj/bench $$plusargs > $$log 2>&1 || true; \
	  if ! grep -q '^BENCH FAIL' $$log && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] \
	     && grep -q '^COPIES CHECKED [1-9]' $$log; then \
	    echo "copies-check: $$plusargs passed, $$(grep -h '^COPIES CHECKED' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "copies-check: $$plusargs FAILED, see $$log"; \
	  fi; \
	done <<< "$$runs"; \
	test $$failed -eq 0

# CI
# The flow to the placed database runs beside the checks that need no layout,
# in two lanes: the frozen design's checks, and the ECO level's (which share
# its patched copy, so they run one after another). The flow runs with
# THREADS and each lane of checks with CI_CHECK_THREADS, so a run uses at
# most THREADS and twice CI_CHECK_THREADS. Each step writes its own log, which is printed
# when the step ends. Every step runs, and the summary line counts them. The
# steps after place fail without running when place fails, because make would
# otherwise build the placement again for each of them. CI_FLOW_ENV is put
# in the environment of the flow's stages only, never of signoff.
# The flow lane is the longest: about 1,050 s for the whole run when the
# checks were lighter (a landing of 1,085 s). Since the ECO level's checks
# joined (about 300 s and 750 s of steps in the two lanes, each lane done
# well before the flow), landings took 1,440 and 1,395 s, so the flow
# most likely waits on cores that the checks hold; this was inferred from
# those totals, not measured step by step. The checks' lanes therefore run
# at a lower priority (CI_CHECK_NICENESS), so that they take the cores that
# the flow leaves.
CI_CHECKS_FROZEN = model compare-proof copies-check four-state function
CI_CHECKS_ECO = eco-function eco-increment-check eco-early
CI_CHECKS = $(CI_CHECKS_FROZEN) $(CI_CHECKS_ECO)
CI_FLOW = place early check-floorplan
CI_STEPS = $(CI_CHECKS) $(CI_FLOW)
CI_CHECK_THREADS ?= 3
CI_CHECK_NICENESS ?= 10
CI_FLOW_ENV ?=
CI_LOGS = $(BUILD)/logs/ci
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	run_step() { \
	  local step=$$1 threads=$$2 needed=$$3 environment=$$4 niceness=$${5:-0} begun=$$(date +%s) result=FAILED; \
	  if [ -n "$$needed" ] && ! grep -q '^passed' $(CI_LOGS)/$$needed.result; then \
	    echo "not run: $$needed failed" > $(CI_LOGS)/$$step.log; \
	  else \
	    echo "ci: $$step started, THREADS=$$threads$${environment:+ $$environment}" | flock $(CI_LOGS)/print.lock cat; \
	    nice -n $$niceness env $$environment $(MAKE) --no-print-directory $$step THREADS=$$threads > $(CI_LOGS)/$$step.log 2>&1 && result=passed; \
	  fi; \
	  echo "$$result $$(( $$(date +%s) - begun ))" > $(CI_LOGS)/$$step.result; \
	  { echo "ci: $$step"; cat $(CI_LOGS)/$$step.log; \
	    echo "ci: $$step $$result after $$(( $$(date +%s) - begun )) s"; } | flock $(CI_LOGS)/print.lock cat; \
	}; \
	{ for step in $(CI_CHECKS_FROZEN); do run_step $$step $(CI_CHECK_THREADS) "" "" $(CI_CHECK_NICENESS); done; } & \
	{ for step in $(CI_CHECKS_ECO); do run_step $$step $(CI_CHECK_THREADS) "" "" $(CI_CHECK_NICENESS); done; } & \
	{ run_step place $(THREADS) "" "$(CI_FLOW_ENV)"; for step in $(filter-out place,$(CI_FLOW)); do run_step $$step $(THREADS) place; done; } & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=FAILED; seconds=0; \
	  [ -f $(CI_LOGS)/$$step.result ] && read -r result seconds < $(CI_LOGS)/$$step.result; \
	  printf 'ci: %-16s %-7s %5d s\n' $$step $$result $$seconds; \
	  if [ $$result = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ECO LEVEL IN CI
# The ECO level's patched copy and its synthesis need no layout, so CI runs
# its bench, coverage and mutants on the copy and its early check on the
# patched netlist.
.PHONY: eco-function eco-early
eco-function:
	$(MAKE) --no-print-directory eco-source BUILD=$(ECO_BUILD)
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco-function \
	  -j $(THREADS)

# The fifth patch's increment of a wire length of 2^14 or more against the
# expression that it replaced, for every input (eco/top_increment_check.*).
.PHONY: eco-increment-check
eco-increment-check:
	$(MAKE) --no-print-directory eco-source BUILD=$(ECO_BUILD)
	rm -rf $(ECO_BUILD)/increment_check
	verilator --cc --exe --build -j $(THREADS) -O2 -Wno-fatal --Mdir $(ECO_BUILD)/increment_check \
	  --top-module top_increment_check $(ECO_BUILD)/src/rtl/txs_pkg.sv $(ECO_BUILD)/src/rtl/txs_tag_unit.sv \
	  eco/top_increment_check.sv eco/top_increment_check.cpp -o check > $(ECO_BUILD)/increment_check.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/increment_check.log; exit 1; }
	$(ECO_BUILD)/increment_check/check

# Each fault of eco/faults in its own patched copy must fail one of the two
# overhead runs, the register run or the case run, which all pass without it.
FAULT_TRIALS ?= $(ECO_BUILD)/fault_trials
.PHONY: eco-fault-trials
eco-fault-trials:
	python3 eco/fault_trials.py -j $(THREADS) $(FAULT_TRIALS)

eco-early:
	$(MAKE) --no-print-directory eco-synth BUILD=$(ECO_BUILD) THREADS=$(THREADS)
	signoff run signoff/$(DESIGN)_eco.toml --early $(ECO_BUILD)/patched/synth.v --out build/signoff-eco-early -j $(THREADS)

# FOUR-STATE RESET
# Icarus with the RTL, the SRAM models and behavioural models of the two kit
# cells the RTL instantiates. Every control output must be known after reset.
.PHONY: four-state
four-state:
	@mkdir -p $(BUILD)/four_state
	iverilog -g2012 -o $(BUILD)/four_state/four_state.vvp -s four_state_tb \
	  $(RTL_FILES) sim/*.sv tb/four_state_tb.sv 2> $(BUILD)/four_state/compile.log || { cat $(BUILD)/four_state/compile.log; exit 1; }
	vvp -n $(BUILD)/four_state/four_state.vvp | tee $(BUILD)/four_state/run.log
	grep -q '^FOUR-STATE PASS$$' $(BUILD)/four_state/run.log

# SCAN FLUSH
# Every chain of the final netlist is shifted in Icarus from an unknown state.
# The self-test breaks two links in a copy and passes only when the flush
# fails on exactly those two chains.
.PHONY: scan-flush scan-flush-self-test
scan-flush:
	@mkdir -p $(BUILD)/logs
	python3 scripts/scan_flush.py --flow-home $(FLOW_HOME) $(BUILD)/final.v $(BUILD)/reports/scan_chains.txt \
	  $(BUILD)/scan_flush 2>&1 | tee $(BUILD)/logs/scan-flush-$$(date +%Y%m%d-%H%M%S).log

scan-flush-self-test:
	@mkdir -p $(BUILD)/logs
	python3 scripts/scan_flush.py --flow-home $(FLOW_HOME) --self-test $(BUILD)/final.v $(BUILD)/reports/scan_chains.txt \
	  $(BUILD)/scan_flush 2>&1 | tee $(BUILD)/logs/scan-flush-self-test-$$(date +%Y%m%d-%H%M%S).log

# CLOCK TREE, SLVT SHARE AND UTILIZATION
# The clock tree is measured at both corners, one corner a session, and both
# reports are written before the target fails.
CLOCK_TREE_DB ?= $(BUILD)/final.odb
CLOCK_TREE_SPEF ?= $(FINAL_SPEF)
.PHONY: clock-tree slvt-share utilization
clock-tree:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@failed=0; \
	for corner in ss ff; do \
	  $(STAGE_ENV) CORNER=$$corner DB=$(CLOCK_TREE_DB) SPEF=$(CLOCK_TREE_SPEF) REPORT=$(BUILD)/reports/clock_tree_$$corner.txt \
	    $(OPENROAD) scripts/clock_tree.tcl 2>&1 | tee $(BUILD)/logs/clock-tree-$$corner-$$(date +%Y%m%d-%H%M%S).log || failed=1; \
	done; \
	test $$failed -eq 0

SLVT_DB ?= $(BUILD)/final.odb
slvt-share:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	DB=$(SLVT_DB) REPORT=$(BUILD)/reports/slvt_share.txt $(OPENROAD) scripts/slvt_share.tcl \
	  2>&1 | tee $(BUILD)/logs/slvt-share-$$(date +%Y%m%d-%H%M%S).log

UTILIZATION_DB ?= $(BUILD)/final.odb
UTILIZATION_FLOORPLAN ?= $(BUILD)/floorplan.odb
utilization:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	DB=$(UTILIZATION_DB) FLOORPLAN_DB=$(UTILIZATION_FLOORPLAN) REPORT=$(BUILD)/reports/utilization.txt \
	  $(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(BUILD)/logs/utilization-$$(date +%Y%m%d-%H%M%S).log

# UNMOVED SHARE
# The share of a start database's standard cells that a later database keeps
# at the same location and orientation, at least 97% for an ECO. Both
# databases are named: START_DB=... DB=...
.PHONY: unmoved-share
unmoved-share:
	@test -n "$(START_DB)" && test -n "$(DB)" || { echo "unmoved-share: give START_DB and DB"; exit 1; }
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	START_DB=$(START_DB) DB=$(DB) REPORT=$(BUILD)/reports/unmoved_share.txt $(OPENROAD) scripts/unmoved_share.tcl \
	  2>&1 | tee $(BUILD)/logs/unmoved-share-$$(date +%Y%m%d-%H%M%S).log
	@if [ -f $(SIGNOFF_OUT)/report.json ]; then \
	  python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print("\n".join("%-19s %s (sign-off, frozen)" % (name, figures.get(name, "not reported")) \
	    for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")))' \
	    $(SIGNOFF_OUT)/report.json | tee -a $(BUILD)/reports/unmoved_share.txt; \
	else echo "unmoved-share: no sign-off report in $(SIGNOFF_OUT), so its frozen figures are not beside this one"; fi

# ECO LEVEL
# The per-packet overhead, made on the frozen database. The patches in eco/
# go to a copy of the sources, the copy is synthesized, and the changed
# registers' cones of that netlist are copied into the frozen final database
# and into the frozen synthesis netlist (the ECO level's reference). The edit
# stage places and repairs the new cells and takes the wires off every net
# that it changed; the ECO stage of the frozen flow then repairs and routes
# them, and its finish and GDS stages follow, on the ECO level's own folder.
# make eco-level builds it; the targets below run with BUILD set to the ECO
# level's folder and FROZEN to the frozen design's.
ECO_BUILD ?= build/$(DESIGN)_eco
# The ECO level's stages run at a thread count of their own, pinned like the
# frozen level's so that its runs repeat: its one router run opens the whole
# die (about 30 GB at 8 threads), and 12 threads leave room on a machine of
# 15 cores and 48 GB.
ECO_THREADS ?= 12
FROZEN ?= build/$(DESIGN)
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.mem)) $(sort $(wildcard eco/*.patch))
# The netlist edit lists some of its commands in the order of Python's sets,
# so its hash seed is fixed (PYTHONHASHSEED=0) for the edit to repeat byte
# for byte; with a random seed only the order of the cell removals changed.
ECO_NETLIST_FILES = eco/eco_netlist.py eco/points.txt eco/dump_netlist.tcl eco/synth_netlist.tcl $(SETUP)
ECO_DUMP = $(STAGE_ENV) $(OPENROAD) eco/dump_netlist.tcl

.PHONY: eco-level eco-source eco-synth eco-netlist eco-edit eco-repair eco-post eco-balance eco-finish eco-gds
eco-level:
	$(MAKE) --no-print-directory eco-gds BUILD=$(ECO_BUILD) FROZEN=$(BUILD) THREADS=$(ECO_THREADS)

eco-source:
	$(call stage,source,$(BUILD)/src/rtl/doorway_txs.sv,$(ECO_SOURCES),eco-source,\
	  rm -rf $(BUILD)/src && mkdir -p $(BUILD)/src && cp -r rtl tb model tests $(BUILD)/src/ && \
	  for patch in $(sort $(wildcard eco/*.patch)); do patch -p1 -d $(BUILD)/src --no-backup-if-mismatch < $$patch; done && \
	  cd $(BUILD)/src && python3 model/gen_cases.py)

eco-synth: eco-source
	$(MAKE) --no-print-directory synth BUILD=$(BUILD)/patched RTL_DIR=$(BUILD)/src/rtl THREADS=$(THREADS)

eco-netlist: eco-synth
	$(call stage,netlist,$(BUILD)/synth.v,$(FROZEN)/final.odb $(FROZEN)/synth.v $(FROZEN)/reports/scan_chains.txt \
	  $(BUILD)/patched/synth.v $(ECO_NETLIST_FILES),$(THREADS),\
	  $(STAGE_ENV) DB=$(FROZEN)/final.odb DUMP=$(BUILD)/final_dump.txt $(ECO_DUMP) && \
	  $(STAGE_ENV) NETLIST=$(FROZEN)/synth.v DUMP=$(BUILD)/synth_dump.txt $(ECO_DUMP) && \
	  $(STAGE_ENV) NETLIST=$(BUILD)/patched/synth.v DUMP=$(BUILD)/patched_dump.txt $(ECO_DUMP) && \
	  PYTHONHASHSEED=0 python3 eco/eco_netlist.py --mode synthesis --frozen $(BUILD)/synth_dump.txt --patched $(BUILD)/patched_dump.txt \
	    --points eco/points.txt --tcl $(BUILD)/edit_synthesis.tcl --report $(BUILD)/reports/eco_netlist_synthesis.txt && \
	  PYTHONHASHSEED=0 python3 eco/eco_netlist.py --mode layout --frozen $(BUILD)/final_dump.txt --patched $(BUILD)/patched_dump.txt \
	    --points eco/points.txt --chains $(FROZEN)/reports/scan_chains.txt --chains-out $(BUILD)/reports/scan_chains.txt \
	    --tcl $(BUILD)/edit_layout.tcl --report $(BUILD)/reports/eco_netlist_layout.txt && \
	  $(STAGE_ENV) NETLIST=$(FROZEN)/synth.v EDIT_TCL=$(BUILD)/edit_synthesis.tcl OUT=$(BUILD)/synth.v \
	    $(OPENROAD) eco/synth_netlist.tcl)

# A frozen wire with a point on a detailed-route worker's edge inside a pin
# can stop the ECO stage's router (DRT-1231); such nets lose their wires too.
# The edit stage's last repairs read the frozen database's extracted
# parasitics for the nets that keep their wires (eco/merge_spef.py).
eco-edit: eco-netlist
	$(call stage,edit,$(BUILD)/route.spef,$(FROZEN)/final.odb $(FROZEN)/eco.spef $(BUILD)/edit_layout.tcl eco/edit.tcl \
	  eco/merge_spef.py eco/boundary_contacts.py $(SETUP) constraints/func.sdc,$(THREADS),\
	  $(STAGE_ENV) START_DB=$(FROZEN)/final.odb FROZEN_SPEF=$(FROZEN)/eco.spef EDIT_TCL=$(BUILD)/edit_layout.tcl \
	  $(OPENROAD) eco/edit.tcl && \
	  $(STAGE_ENV) $(OPENROAD) -python eco/boundary_contacts.py)

eco-repair: eco-edit
	$(call stage,eco,$(BUILD)/eco.odb,$(BUILD)/route.odb $(BUILD)/route.spef $(SETUP) flow/eco.tcl constraints/func.sdc,$(THREADS),\
	  $(STAGE_ENV) $(OPENROAD) flow/eco.tcl)

# The repairs that the ECO stage's extraction calls for, on its routed
# database, in a folder of their own (eco/post_route.tcl): new flops on the
# clock leaf nearest them, slew, setup and hold on the extracted wires, and
# the changed nets routed among the wires that stay.
ECO_POST = $(BUILD)/post
eco-post: eco-repair
	$(call stage,post,$(ECO_POST)/eco.spef,$(BUILD)/eco.odb $(BUILD)/eco.spef $(BUILD)/edit_layout.tcl eco/post_route.tcl \
	  eco/merge_spef.py $(SETUP) constraints/func.sdc,$(THREADS),\
	  mkdir -p $(ECO_POST)/reports && \
	  $(STAGE_ENV) BUILD_DIR=$(ECO_POST) START_DB=$(BUILD)/eco.odb START_SPEF=$(BUILD)/eco.spef \
	    EDIT_TCL=$(BUILD)/edit_layout.tcl $(OPENROAD) eco/post_route.tcl)

# The new clock branches and leaves take the RVT cell of the same layout, so
# that their flops' clock arrives no earlier than their neighbours' (the
# skew target); the wires and the post-route extraction stay as they are
# (eco/clock_balance.tcl, in a folder of its own).
ECO_BALANCE = $(BUILD)/balance
eco-balance: eco-post
	$(call stage,balance,$(ECO_BALANCE)/eco.spef,$(ECO_POST)/eco.odb $(ECO_POST)/eco.spef eco/clock_balance.tcl $(SETUP),$(THREADS),\
	  mkdir -p $(ECO_BALANCE)/reports && \
	  $(STAGE_ENV) BUILD_DIR=$(ECO_BALANCE) START_DB=$(ECO_POST)/eco.odb $(OPENROAD) eco/clock_balance.tcl && \
	  cp $(ECO_POST)/eco.spef $(ECO_BALANCE)/eco.spef)

# The frozen flow's finish stage runs in that folder; its database, views and
# reports, and the last extraction as final.spef, are copied to the level's.
eco-finish: eco-balance
	$(call stage,finish,$(BUILD)/final.odb,$(ECO_BALANCE)/eco.odb $(ECO_BALANCE)/eco.spef $(SETUP) flow/finish.tcl,$(THREADS),\
	  $(STAGE_ENV) BUILD_DIR=$(ECO_BALANCE) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl && \
	  cp $(ECO_BALANCE)/final.odb $(ECO_BALANCE)/final.def $(ECO_BALANCE)/final.v $(BUILD)/ && \
	  cp $(ECO_BALANCE)/eco.spef $(BUILD)/final.spef && \
	  cp $(ECO_BALANCE)/reports/final_cells.txt $(ECO_BALANCE)/reports/final.png $(BUILD)/reports/)

eco-gds: eco-finish
	$(call stage,gds,$(BUILD)/final.gds,$(BUILD)/final.def flow/stream_gds.py,$(GDS_ALLOW_EMPTY),\
	  $(PYTHON_EXE) flow/stream_gds.py --def $(BUILD)/final.def --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_LIBRARIES) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(BUILD)/final.gds)

# SIGN-OFF
# The whole flow to GDS, the sign-off command on its results, and the
# project's own scripts, for the frozen design and then for the ECO level,
# whose database starts from the frozen one. Every step runs, and the summary
# line counts them.
SIGNOFF_OUT ?= build/signoff
# The final database's extraction: eco.spef of the frozen flow's ECO stage,
# or final.spef where the ECO level's finish stage wrote one (that of its
# post-route repairs).
FINAL_SPEF ?= $(if $(wildcard $(BUILD)/final.spef),$(BUILD)/final.spef,$(BUILD)/eco.spef)
ECO_SIGNOFF_OUT ?= build/signoff-eco
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_ARGS ?=
SIGNOFF_STEPS = signoff-run four-state check-chains scan-flush scan-flush-self-test clock-tree slvt-share utilization
ECO_SIGNOFF_STEPS = signoff-run four-state chain-check scan-flush scan-flush-self-test clock-tree slvt-share utilization \
                    unmoved-share
ECO_SIGNOFF_VARS = BUILD=$(ECO_BUILD) FROZEN=$(BUILD) SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
                   RTL_DIR=$(ECO_BUILD)/src/rtl CHAIN_DB=$(ECO_BUILD)/final.odb UTILIZATION_FLOORPLAN=$(BUILD)/floorplan.odb \
                   START_DB=$(BUILD)/final.odb DB=$(ECO_BUILD)/final.odb
.PHONY: signoff signoff-run signoff-eco
signoff: gds
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) BUILD=$(BUILD); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: ECO level"; \
	if $(MAKE) --no-print-directory signoff-eco THREADS=$(THREADS); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "signoff: ECO level FAILED"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-eco: eco-level
	@passed=0; failed=0; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "signoff-eco: $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) $(ECO_SIGNOFF_VARS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff-eco: $$step FAILED"; fi; \
	done; \
	echo "ECO level: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) \
	  2>&1 | tee $(BUILD)/logs/signoff-$$(date +%Y%m%d-%H%M%S).log

# HAND-OFF VIEWS
# The views of the final database for chip integration, each view or corner
# in an OpenROAD session of its own. The IR-drop report is copied from the
# sign-off run, which must have read the same database: SIGNOFF_OUT names its
# output folder. A session also fails on a constraint query that matches
# nothing. Every session runs, and the summary line counts them.
HANDOFF = $(BUILD)/handoff
HANDOFF_SESSIONS = physical sdc-func sdc-shift \
                   timing-func-ss timing-func-tt timing-func-ff timing-shift-ss timing-shift-tt timing-shift-ff \
                   liberty-func-ss liberty-func-tt liberty-func-ff index
.PHONY: handoff handoff-views
handoff:
	@failed=0; \
	$(MAKE) --no-print-directory handoff-views THREADS=$(THREADS) BUILD=$(BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT) || failed=1; \
	$(MAKE) --no-print-directory handoff-views THREADS=$(THREADS) BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) || failed=1; \
	test $$failed -eq 0

handoff-views:
	@mkdir -p $(BUILD)/logs $(HANDOFF)
	@passed=0; failed=0; \
	for session in $(HANDOFF_SESSIONS); do \
	  log=$(BUILD)/logs/handoff-$$session-$$(date +%Y%m%d-%H%M%S).log; \
	  start=$$(date +%s); \
	  if $(STAGE_ENV) SESSION=$$session HANDOFF=$(HANDOFF) DESIGN=$(DESIGN) DB=$(BUILD)/final.odb GDS=$(BUILD)/final.gds \
	       NETLIST=$(BUILD)/final.v SPEF=$(FINAL_SPEF) IR=$(SIGNOFF_OUT)/ir \
	       $(OPENROAD) scripts/handoff.tcl 2>&1 | tee $$log \
	     && ! grep -E '^\[WARNING STA-[0-9]+\] .*not found' $$log; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=FAILED; failed=$$((failed + 1)); \
	  fi; \
	  echo "handoff: $$session $$result in $$(( $$(date +%s) - start )) s, log $$log"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
