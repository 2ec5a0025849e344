# ---------------------------------------------------------------------------
# Makefile : Appleby-MAPS kit, flow and check targets
# ---------------------------------------------------------------------------
SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON     ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
export PDK_ROOT FLOW_HOME

BUILD      := build
KIT_DIR    := $(BUILD)/kit
FLOW_DIR   := $(BUILD)/flow

# The flow runs on eight cores, pinned.
NUM_CORES  ?= 8
FLOW_CPUS  ?= 7-14
PIN        := taskset -c $(FLOW_CPUS)

.PHONY: all kit synth floorplan place cts grt route finish flow-clean \
        check-cells check-cells-selftest check-floorplan check-floorplan-selftest \
        check-place check-place-selftest congestion ci-place selftest unit-cells

all: place

# ---------------------------------------------------------------------------
# RTL and testbench
# ---------------------------------------------------------------------------
# The RTL file list is read from design.json; override RTL_FILES to run the
# flow on other sources.
RTL_FILES  ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# FLOW_VARIANT names a second results folder, for a trial beside the main run.
FLOW_VARIANT ?= base

include mk/bench.mk
include mk/checks.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Each signoff run gets its own folder, since a run empties it first.
SIGNOFF     := signoff run signoff/appleby_maps.toml
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff-function signoff-early ci

signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function -j $(NUM_CORES)

signoff-early:
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out $(SIGNOFF_DIR)/early -j $(NUM_CORES)

# The whole sign-off: every stage to GDS, the clock balance on the routed
# block (mk/eco.mk), four rounds of the ECO stage on its result, the
# command, then the project's own checks on the final layout. It takes
# hours, so it is not part of CI. Each later ECO round repairs what the
# round before it timed on estimates and shows once extracted (run
# r13eco2: 5 pins over the slew limit; run r15: 29, 2 and 8 pins over it
# after rounds one to three, by at most 10 ps). The final block is in the
# results folder FINAL_VARIANT.
FINAL_VARIANT ?= eco
ECO_FIRST     := eco_1
ECO_SECOND    := eco_2
ECO_THIRD     := eco_3
FINAL_DB       = $(RESULTS)/6_final.odb

.PHONY: signoff signoff-eco signoff-run signoff-own

# A failing check does not stop the later ones; the target fails at the end.
# The chain report and the placed database of the own checks are the flow's.
signoff: kit
	$(MAKE) --no-print-directory finish
	@status=0; \
	$(MAKE) --no-print-directory clock-balance || status=1; \
	test -s $(BALANCE_RESULT) || exit 1; \
	$(MAKE) --no-print-directory signoff-eco ECO_START=$$(cat $(BALANCE_RESULT)) || exit 1; \
	$(MAKE) --no-print-directory signoff-run FLOW_VARIANT=$(FINAL_VARIANT) || status=1; \
	$(MAKE) --no-print-directory signoff-reports FLOW_VARIANT=$(FINAL_VARIANT) || status=1; \
	$(MAKE) --no-print-directory -k signoff-own FLOW_VARIANT=$(FINAL_VARIANT) \
	  SCAN_CHAINS=$(REPORTS)/scan_chains.txt CLOCK_NO_TREE_DB=$(RESULTS)/3_5_place_dp.odb || status=1; \
	exit $$status

ECO_START ?= $(FLOW_VARIANT)

signoff-eco: kit
	$(MAKE) --no-print-directory eco-parasitics ECO_FROM=$(ECO_START) ECO_EXTRACTION=$(BUILD)/eco_extraction/$(ECO_START)
	$(MAKE) --no-print-directory eco ECO_FROM=$(ECO_START) ECO_VARIANT=$(ECO_FIRST) \
	  ECO_PARASITICS=$(BUILD)/eco_extraction/$(ECO_START)
	$(MAKE) --no-print-directory eco-parasitics ECO_FROM=$(ECO_FIRST) ECO_EXTRACTION=$(BUILD)/eco_extraction/$(ECO_FIRST)
	$(MAKE) --no-print-directory eco ECO_FROM=$(ECO_FIRST) ECO_VARIANT=$(ECO_SECOND) \
	  ECO_PARASITICS=$(BUILD)/eco_extraction/$(ECO_FIRST)
	$(MAKE) --no-print-directory eco-parasitics ECO_FROM=$(ECO_SECOND) ECO_EXTRACTION=$(BUILD)/eco_extraction/$(ECO_SECOND)
	$(MAKE) --no-print-directory eco ECO_FROM=$(ECO_SECOND) ECO_VARIANT=$(ECO_THIRD) \
	  ECO_PARASITICS=$(BUILD)/eco_extraction/$(ECO_SECOND)
	$(MAKE) --no-print-directory eco-parasitics ECO_FROM=$(ECO_THIRD) ECO_EXTRACTION=$(BUILD)/eco_extraction/$(ECO_THIRD)
	$(MAKE) --no-print-directory eco ECO_FROM=$(ECO_THIRD) ECO_VARIANT=$(FINAL_VARIANT) \
	  ECO_PARASITICS=$(BUILD)/eco_extraction/$(ECO_THIRD)

signoff-run: supply-points
	$(SIGNOFF) --out $(SIGNOFF_DIR)/appleby_maps -j $(NUM_CORES)

# Reports on the final block that judge nothing: the clock network's power
# by level on the sign-off's tt extraction and workload activity, and the
# antenna diodes by net class.
.PHONY: signoff-reports
signoff-reports:
	$(MAKE) --no-print-directory clock-power
	$(MAKE) --no-print-directory antenna-diodes DB=$(FINAL_DB)

# Each own check is a target of its own, so that make -k runs them all.
OWN_CHECKS := own-cells-netlist own-cells-gds own-scan own-xprop own-sram-slew own-clocks own-selftest
.PHONY: $(OWN_CHECKS)

signoff-own: $(OWN_CHECKS)

own-cells-netlist:
	$(MAKE) --no-print-directory check-cells NETLIST=$(RESULTS)/6_final.v
own-cells-gds:
	$(MAKE) --no-print-directory check-cells NETLIST=$(RESULTS)/6_final.gds
own-scan:
	$(MAKE) --no-print-directory check-scan DB=$(FINAL_DB)
own-xprop:
	$(MAKE) --no-print-directory check-xprop
own-sram-slew:
	$(MAKE) --no-print-directory check-sram-slew DB=$(FINAL_DB)
own-clocks:
	$(MAKE) --no-print-directory check-clocks DB=$(FINAL_DB)
own-selftest:
	$(MAKE) --no-print-directory checks-selftest DB=$(FINAL_DB)

# The test command of the README, run by CI on a clean checkout. The
# function steps run on CI_CPUS beside the layout steps, whose flow is
# pinned to FLOW_CPUS, since global placement keeps fewer than two cores
# busy. Their logs are shown once both halves have ended.
CI_FUNCTION := signoff-function bench model-check model-cases directed directed-selftest check-xprop
CI_LAYOUT   := ci-place selftest signoff-early
CI_CPUS     ?= 0-6
CI_DIR      := $(BUILD)/ci

ci: kit
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/*
	@( for step in $(CI_FUNCTION); do \
	    if taskset -c $(CI_CPUS) $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; \
	    then touch $(CI_DIR)/$$step.passed; else touch $(CI_DIR)/$$step.failed; break; fi; \
	  done ) & function=$$!; \
	for step in $(CI_LAYOUT); do \
	  if $(MAKE) --no-print-directory $$step; \
	  then touch $(CI_DIR)/$$step.passed; else touch $(CI_DIR)/$$step.failed; break; fi; \
	done; \
	wait $$function; \
	for step in $(CI_FUNCTION); do \
	  test -f $(CI_DIR)/$$step.log && { echo "ci: log of $$step"; cat $(CI_DIR)/$$step.log; }; \
	done; \
	passed=0; failed=0; \
	for step in kit $(CI_FUNCTION) $(CI_LAYOUT); do \
	  if [ $$step = kit ] || [ -f $(CI_DIR)/$$step.passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: step $$step failed or did not run"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Restricted view
# ---------------------------------------------------------------------------
KIT_STAMP  := $(KIT_DIR)/.built

kit: $(KIT_STAMP)

$(KIT_STAMP): scripts/restricted_view.py
	$(PYTHON) scripts/restricted_view.py $(KIT_DIR)
	touch $@

# ---------------------------------------------------------------------------
# Flow (OpenROAD-flow-scripts)
# ---------------------------------------------------------------------------
RESULTS    := $(FLOW_DIR)/results/sky130hd/appleby_maps/$(FLOW_VARIANT)
REPORTS    := $(FLOW_DIR)/reports/sky130hd/appleby_maps/$(FLOW_VARIANT)
LOGS       := $(FLOW_DIR)/logs/sky130hd/appleby_maps/$(FLOW_VARIANT)

# The platform assigns LIB_FILES, SC_LEF and DONT_USE_CELLS itself, so the
# restricted view is given on the command line, where it wins.
FLOW_MAKE   = $(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
              PROJECT_DIR=$(CURDIR) \
              KIT_DIR=$(CURDIR)/$(KIT_DIR) \
              RTL_FILES="$(abspath $(RTL_FILES))" \
              NUM_CORES=$(NUM_CORES) \
              FLOW_VARIANT=$(FLOW_VARIANT) \
              LIB_FILES="$(CURDIR)/$(KIT_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(CURDIR)/$(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
              SC_LEF=$(CURDIR)/$(KIT_DIR)/sky130_fd_sc_hd_merged.lef \
              DONT_USE_CELLS="$$(tr '\n' ' ' < $(CURDIR)/$(KIT_DIR)/dont_use.txt)"

FLOW_INPUTS = source-times $(KIT_STAMP) rtl-files

# Unchanged sources take their commit time, so that kept results are reused.
.PHONY: source-times rtl-files
source-times:
	@scripts/source_times.sh

rtl-files:
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL files: design.json has no \"files\" and RTL_FILES is empty"; exit 1; }

synth floorplan place cts grt route finish: $(FLOW_INPUTS)
	$(FLOW_MAKE) $@

# One stage again from the database before it. The flow's own targets
# remake every earlier stage once a hook or the SDC is newer than them.
# do-drt is detailed routing and fill cells alone, on the saved global route.
.PHONY: do-floorplan do-place do-cts do-grt do-route do-drt do-finish do-gds
do-floorplan do-place do-cts do-grt do-route do-finish: $(FLOW_INPUTS)
	$(FLOW_MAKE) $@

do-drt: $(FLOW_INPUTS)
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

do-gds: $(FLOW_INPUTS)
	$(FLOW_MAKE) do-gds

# Slack, clock arrival, cells and SRAM pin slew of one stage, in every mode
# at both corners, one session each. STAGE is the database's stem (4_cts,
# 5_1_grt, 6_final). The final stage is timed on the flow's extraction.
STAGE      ?= 4_cts
STAGE_SPEF  = $(if $(filter 6_final,$(STAGE)),$(CURDIR)/$(RESULTS)/6_final.spef)

.PHONY: stage-report supply-points picture
stage-report: $(KIT_STAMP)
	@for mode in flow func shift; do for corner in slow fast; do \
	  $(FLOW_ENV) FLOW_HOME=$(FLOW_HOME) STAGE_LABEL=$(STAGE) STAGE_ODB=$(CURDIR)/$(RESULTS)/$(STAGE).odb \
	    STAGE_SDC=$(CURDIR)/constraints/appleby_maps_$$mode.sdc STAGE_CORNER=$$corner STAGE_SPEF=$(STAGE_SPEF) \
	    $(PIN) openroad -no_init -exit -threads 1 flow/stage_report.tcl 2>&1 | grep -E '^stage_report|Error' || exit 1; \
	done; done | tee $(REPORTS)/stage_$(STAGE).txt
	@! grep -q Error $(REPORTS)/stage_$(STAGE).txt

# Feed points of the supply, for the sign-off configuration's [power] sources
# The IR analysis is fed only at the met5 strap ends. The committed copy in
# signoff/ must equal this one, which the sign-off command compares.
SUPPLY_ODB  ?= $(RESULTS)/6_final.odb
SUPPLY_TOML := $(BUILD)/supply/appleby_maps.supply.toml

supply-points: $(KIT_STAMP)
	mkdir -p $(dir $(SUPPLY_TOML))
	SUPPLY_ODB=$(CURDIR)/$(SUPPLY_ODB) $(PIN) openroad -no_init -exit -threads 1 flow/supply_points.tcl \
	  > $(SUPPLY_TOML).log 2>&1
	{ echo "# Generated by flow/supply_points.tcl (make supply-points) from the routed"; \
	  echo "# database. Supply feed points of the IR analysis, in um."; \
	  echo "[power]"; \
	  sed -n '/^# V/,/^\]/p' $(SUPPLY_TOML).log; } > $(SUPPLY_TOML)
	grep -q '^sources.VDD' $(SUPPLY_TOML) && grep -q '^sources.VSS' $(SUPPLY_TOML)

# Layout picture of the final GDS, 1200 px wide
picture:
	klayout -zz -rd gds=$(RESULTS)/6_final.gds -rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
	  -rd png=$(FLOW_DIR)/appleby_maps.png -rd width=1200 -r flow/layout_picture.py

flow-clean:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
CELL_LEFS  := --lef $(KIT_DIR)/sky130_fd_sc_hd_merged.lef --lef $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
NETLIST    ?= $(RESULTS)/1_2_yosys.v

check-cells: $(KIT_STAMP)
	$(PYTHON) scripts/cell_check.py $(NETLIST) $(CELL_LEFS)

# Each selftest must see its check fail on a bad input.
check-cells-selftest: $(KIT_STAMP)
	mkdir -p $(FLOW_DIR)/selftest
	! $(PYTHON) scripts/cell_check.py tests/cases/cell_check_bad.v $(CELL_LEFS) | tee $(FLOW_DIR)/selftest/cell_check_netlist.log
	grep -q 'OFF-LIST sky130_fd_sc_hd__buf_12' $(FLOW_DIR)/selftest/cell_check_netlist.log
	grep -q 'OFF-LIST sky130_fd_sc_hd__fa_1' $(FLOW_DIR)/selftest/cell_check_netlist.log
	$(PYTHON) tests/cases/cell_check_bad_layout.py $(FLOW_DIR)/selftest/cell_check_bad.gds
	! $(PYTHON) scripts/cell_check.py $(FLOW_DIR)/selftest/cell_check_bad.gds $(CELL_LEFS) | tee $(FLOW_DIR)/selftest/cell_check_layout.log
	grep -q 'OFF-LIST sky130_fd_sc_hd__fa_1' $(FLOW_DIR)/selftest/cell_check_layout.log
	@echo "check-cells-selftest: both bad inputs were rejected"

OPENROAD   := openroad -no_init -exit -threads $(NUM_CORES)
FLOW_ENV    = RESULTS_DIR=$(CURDIR)/$(RESULTS) REPORTS_DIR=$(CURDIR)/$(REPORTS) PROJECT_DIR=$(CURDIR) KIT_DIR=$(CURDIR)/$(KIT_DIR)

check-place: $(KIT_STAMP)
	$(FLOW_ENV) $(PIN) $(OPENROAD) flow/place_check.tcl 2>&1 | tee $(REPORTS)/place_check.log

congestion: $(KIT_STAMP)
	$(FLOW_ENV) $(PIN) $(OPENROAD) flow/congestion.tcl 2>&1 | tee $(REPORTS)/congestion.log

check-floorplan: $(KIT_STAMP)
	$(FLOW_ENV) $(PIN) $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | tee $(REPORTS)/floorplan_check.log

check-floorplan-selftest: $(KIT_STAMP)
	mkdir -p $(FLOW_DIR)/selftest
	$(FLOW_ENV) BROKEN_ODB=$(CURDIR)/$(FLOW_DIR)/selftest/floorplan_broken.odb $(OPENROAD) tests/cases/floorplan_check_break.tcl
	! $(FLOW_ENV) FLOORPLAN_CHECK_ODB=$(CURDIR)/$(FLOW_DIR)/selftest/floorplan_broken.odb $(PIN) $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | tee $(FLOW_DIR)/selftest/floorplan_check.log
	grep -q '^FAIL map store 0 is R0, not MX' $(FLOW_DIR)/selftest/floorplan_check.log
	grep -q '^FAIL pin req_data\[0\] (request) is on the east edge' $(FLOW_DIR)/selftest/floorplan_check.log
	grep -q '^FAIL chain 0: after scan_in' $(FLOW_DIR)/selftest/floorplan_check.log
	grep -q '^FAIL request pin req_data\[1\] is not east of req_data\[0\]' $(FLOW_DIR)/selftest/floorplan_check.log
	@echo "check-floorplan-selftest: the broken floorplan was rejected"

check-place-selftest: check-floorplan-selftest
	! $(FLOW_ENV) PLACE_CHECK_ODB=$(CURDIR)/$(FLOW_DIR)/selftest/floorplan_broken.odb PLACE_CHECK_SDC=$(CURDIR)/tests/cases/place_check_bad.sdc \
	  REPORTS_DIR=$(CURDIR)/$(FLOW_DIR)/selftest $(PIN) $(OPENROAD) flow/place_check.tcl 2>&1 | tee $(FLOW_DIR)/selftest/place_check.log
	grep -q '^FAIL constraint matches nothing: get_ports no_such_port' $(FLOW_DIR)/selftest/place_check.log
	grep -q '^FAIL [0-9]* unconstrained endpoints' $(FLOW_DIR)/selftest/place_check.log
	grep -q '^FAIL macro .* is PLACED, not fixed' $(FLOW_DIR)/selftest/place_check.log
	grep -q '^FAIL 1 supply pins on no net' $(FLOW_DIR)/selftest/place_check.log
	@echo "check-place-selftest: the broken design and constraints were rejected"

selftest: check-cells-selftest check-floorplan-selftest check-place-selftest

unit-cells:
	$(PYTHON) flow/unit_cells.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/unit_cells.txt

# CI: the flow through placement, then the placed design against its
# constraints, the floorplan and the scan targets.
ci-place: place check-place check-floorplan
	$(MAKE) --no-print-directory check-cells NETLIST=$(RESULTS)/3_place.v

# ---------------------------------------------------------------------------
# ECO stage and hand-off views
# ---------------------------------------------------------------------------
include mk/eco.mk
include mk/views.mk
include mk/power.mk
include mk/antennas.mk
