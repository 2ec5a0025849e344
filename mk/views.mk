# ---------------------------------------------------------------------------
# views.mk : hand-off views of the routed block
# ---------------------------------------------------------------------------
VIEWS_DIR      := $(BUILD)/views
VIEWS_WORK     := $(BUILD)/views_build
VIEWS_SELFTEST := $(BUILD)/views_selftest

# Two cores, pinned, one thread a session and two sessions at a time. The
# whole build runs under taskset, so every tool it starts is pinned too.
VIEWS_CPUS     ?= 2-3
VIEWS_JOBS     ?= 2
VIEWS_PIN      := taskset -c $(VIEWS_CPUS)
VIEWS_OPENROAD := $(VIEWS_PIN) openroad -no_init -exit -threads 1
VIEWS_STA      := $(VIEWS_PIN) sta -no_init -exit -threads 1

VIEWS_RESULTS   = $(FLOW_DIR)/results/sky130hd/appleby_maps/$(FINAL_VARIANT)
VIEWS_ODB       = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS_SRAMS    := 10
VIEWS_KIT_GDS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(VIEWS_SRAM).gds
VIEWS_ENV       = PDK_ROOT=$(PDK_ROOT) VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) VIEWS_WORK=$(CURDIR)/$(VIEWS_WORK) \
                  VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_ROOT=$(CURDIR)

# ===========================================================================
# Corners, modes and pins
# ===========================================================================
# Corner, RC corner and role, as the sign-off's limits pair them
VIEWS_TRIPLES  := $(shell $(PYTHON) -c 'import tomllib; \
  print(" ".join(":".join((c["name"], c["rc"], c["role"])) for c in \
  tomllib.load(open("signoff/appleby_maps.limits.toml", "rb"))["corner"]))')
views_field     = $(word $(2),$(subst :, ,$(1)))
views_rc        = $(call views_field,$(filter $(1):%,$(VIEWS_TRIPLES)),2)
VIEWS_CORNERS  := $(foreach triple,$(VIEWS_TRIPLES),$(call views_field,$(triple),1))
VIEWS_RCS      := $(foreach triple,$(VIEWS_TRIPLES),$(call views_field,$(triple),2))
VIEWS_EDGES    := $(foreach triple,$(filter %:slow %:fast,$(VIEWS_TRIPLES)),$(call views_field,$(triple),1))

# func at every corner, shift at the slow and the fast corner
VIEWS_MODELS   := $(addprefix func:,$(VIEWS_CORNERS)) $(addprefix shift:,$(VIEWS_EDGES))

# South edge, west to east: the request stream, the core clock and reset,
# and the MAP stream (interface specification, section 2.1)
VIEWS_SOUTH    := $(shell echo 'source flow/pin_order.tcl; \
  puts [join [concat $$::pin_order_request core_rst_n core_clk $$::pin_order_map]]' | tclsh)

# Each step logs to its own file and shows the log's end when it fails.
views_run       = ($(2)) > $(CURDIR)/$(VIEWS_WORK)/$(1).log 2>&1 || \
                  { tail -n 30 $(CURDIR)/$(VIEWS_WORK)/$(1).log; echo "views: $(1) failed, see $(VIEWS_WORK)/$(1).log"; exit 1; }

.PHONY: views views-all views-selftest views-rc

views-rc:
	@echo $(call views_rc,$(VIEWS_RC_OF))

views: $(KIT_STAMP)
	@test -s $(VIEWS_ODB) || { echo "views: no routed database $(VIEWS_ODB)"; exit 1; }
	@test -n "$(VIEWS_CORNERS)" -a -n "$(VIEWS_EDGES)" || { echo "views: no corners in the sign-off limits"; exit 1; }
	@test $(words $(VIEWS_SOUTH)) -gt 100 || { echo "views: no south pin order from flow/pin_order.tcl"; exit 1; }
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	echo "$(abspath $(VIEWS_ODB))" > $(VIEWS_DIR)/SOURCE
	$(VIEWS_PIN) $(MAKE) --no-print-directory -j$(VIEWS_JOBS) views-all
	@cat $(VIEWS_WORK)/*.result
	@ls -l $(VIEWS_DIR)

views-all: $(addprefix $(VIEWS_WORK)/,gds.ok lef.ok netlist.ok model.ok scripts.ok \
             $(foreach mode,func shift,sdc_$(mode).ok reread_$(mode).ok))

# ===========================================================================
# Layout
# ===========================================================================
# The flow's GDS already merges the SRAMs; the check holds each of them to
# the kit's own layout of the macro, shape for shape.
$(VIEWS_WORK)/gds.ok:
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/appleby_maps.gds
	$(call views_run,gds_check,$(PYTHON) flow/views_check.py gds $(VIEWS_DIR)/appleby_maps.gds \
	  --kit-gds $(VIEWS_KIT_GDS) --cell $(VIEWS_SRAM) --count $(VIEWS_SRAMS))
	$(call views_run,gds_cells,$(MAKE) --no-print-directory check-cells NETLIST=$(VIEWS_DIR)/appleby_maps.gds)
	grep -h '^views_check\|^cell_check' $(VIEWS_WORK)/gds_check.log $(VIEWS_WORK)/gds_cells.log > $(VIEWS_WORK)/gds.result
	touch $@

$(VIEWS_WORK)/layout.ok:
	$(call views_run,layout,$(VIEWS_ENV) VIEWS_RAW_LEF=$(CURDIR)/$(VIEWS_WORK)/raw.lef $(VIEWS_OPENROAD) flow/views.tcl)
	touch $@

$(VIEWS_WORK)/lef.ok: $(VIEWS_WORK)/layout.ok
	$(call views_run,abstract,$(PYTHON) flow/views_abstract.py $(VIEWS_WORK)/raw.lef $(VIEWS_DIR)/appleby_maps.lef \
	  --layers li1 met1 met2 met3 met4)
	$(call views_run,lef_check,$(PYTHON) flow/views_check.py lef $(VIEWS_DIR)/appleby_maps.lef \
	  --netlist $(VIEWS_DIR)/appleby_maps.v --die-def $(VIEWS_RESULTS)/6_final.def --south "$(VIEWS_SOUTH)")
	grep -h '^views_check' $(VIEWS_WORK)/lef_check.log > $(VIEWS_WORK)/lef.result
	touch $@

# The netlist with supply pins is for the top's LVS.
$(VIEWS_WORK)/netlist.ok: $(VIEWS_WORK)/layout.ok
	$(call views_run,netlist_cells,$(MAKE) --no-print-directory check-cells NETLIST=$(VIEWS_DIR)/appleby_maps.v)
	$(call views_run,netlist_pg_cells,$(MAKE) --no-print-directory check-cells NETLIST=$(VIEWS_DIR)/appleby_maps.pg.v)
	grep -q '^ *inout VDD;' $(VIEWS_DIR)/appleby_maps.pg.v && grep -q '^ *inout VSS;' $(VIEWS_DIR)/appleby_maps.pg.v
	! grep -q '^ *inout V[DS][DS];' $(VIEWS_DIR)/appleby_maps.v
	grep -h '^cell_check' $(VIEWS_WORK)/netlist_cells.log $(VIEWS_WORK)/netlist_pg_cells.log > $(VIEWS_WORK)/netlist.result
	touch $@

# ===========================================================================
# Parasitics and constraints
# ===========================================================================
$(VIEWS_WORK)/spef_%.ok:
	$(call views_run,spef_$*,$(VIEWS_ENV) VIEWS_RC=$* VIEWS_SPEF=$(CURDIR)/$(VIEWS_DIR)/appleby_maps_$*.spef \
	  $(VIEWS_OPENROAD) flow/views_extract.tcl)
	grep -q '^\*D_NET' $(VIEWS_DIR)/appleby_maps_$*.spef
	touch $@

$(VIEWS_WORK)/sdc_%.ok: $(foreach rc,$(VIEWS_RCS),$(VIEWS_WORK)/spef_$(rc).ok)
	$(call views_run,sdc_$*,$(VIEWS_ENV) VIEWS_MODE=$* VIEWS_SDC=$(CURDIR)/$(VIEWS_DIR)/appleby_maps_$*.sdc \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl)
	$(call views_run,sdc_$*_text,$(PYTHON) flow/views_check.py sdc $(VIEWS_DIR)/appleby_maps_$*.sdc)
	touch $@

# The constraints read back in sta on the hand-off alone must give the
# slack that they gave as evaluated on the routed database.
$(VIEWS_WORK)/reread_%.ok: $(VIEWS_WORK)/sdc_%.ok $(VIEWS_WORK)/layout.ok
	$(call views_run,reread_$*,$(VIEWS_ENV) VIEWS_MODE=$* VIEWS_SDC=$(CURDIR)/$(VIEWS_DIR)/appleby_maps_$*.sdc \
	  $(VIEWS_STA) flow/views_sdc_check.tcl)
	$(call views_run,reread_$*_slack,$(PYTHON) flow/views_check.py sdc-slack $(VIEWS_WORK)/sdc_$*.log $(VIEWS_WORK)/reread_$*.log)
	grep -h '^views_check' $(VIEWS_WORK)/sdc_$*_text.log $(VIEWS_WORK)/reread_$*_slack.log > $(VIEWS_WORK)/sdc_$*.result
	touch $@

# ===========================================================================
# Timing models
# ===========================================================================
# One session a model, then the model and the block timed apart in sta.
define views_model
$(VIEWS_WORK)/model_$(1)_$(2).ok: $(VIEWS_WORK)/sdc_$(1).ok $(VIEWS_WORK)/spef_$(3).ok
	$$(call views_run,model_$(1)_$(2),$$(VIEWS_ENV) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_RC=$(3) \
	  $$(VIEWS_OPENROAD) flow/views_model.tcl)
	test -s $$(VIEWS_DIR)/appleby_maps_$(1)_$(2).lib
	touch $$@

$(VIEWS_WORK)/figures_$(1)_$(2)_%.ok: $(VIEWS_WORK)/model_$(1)_$(2).ok $(VIEWS_WORK)/layout.ok
	$$(call views_run,figures_$$*_$(1)_$(2),$$(VIEWS_ENV) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_RC=$(3) VIEWS_KIND=$$* \
	  $$(VIEWS_STA) flow/views_figures.tcl)
	touch $$@

VIEWS_FIGURES += $(VIEWS_WORK)/figures_$(1)_$(2)_model.ok $(VIEWS_WORK)/figures_$(1)_$(2)_block.ok
endef
$(foreach model,$(VIEWS_MODELS),$(eval $(call views_model,$(call views_field,$(model),1),$(call views_field,$(model),2),$(call views_rc,$(call views_field,$(model),2)))))

# The model must match the block timed without derates and port drivers.
$(VIEWS_WORK)/model.ok: $(VIEWS_FIGURES)
	$(call views_run,model_check,$(PYTHON) flow/views_check.py model $(VIEWS_WORK)/figures_*.tsv \
	  --table $(VIEWS_DIR)/appleby_maps_timing.txt)
	grep -h '^views_check' $(VIEWS_WORK)/model_check.log > $(VIEWS_WORK)/model.result
	touch $@

# ===========================================================================
# Restricted view and cell check
# ===========================================================================
# Both copies are run from the views folder: the view they build must equal
# the project's own, and the check must pass the views' netlist and GDS.
$(VIEWS_WORK)/scripts.ok: $(VIEWS_WORK)/gds.ok $(VIEWS_WORK)/layout.ok
	cp scripts/restricted_view.py scripts/cell_check.py $(VIEWS_DIR)/
	sh flow/views_readme.sh $(VIEWS_DIR)/README.txt
	$(call views_run,scripts_kit,cd $(VIEWS_DIR) && python3 restricted_view.py $(CURDIR)/$(VIEWS_WORK)/kit)
	for file in $(filter-out %.built,$(wildcard $(KIT_DIR)/*)); do \
	  cmp $$file $(VIEWS_WORK)/kit/$$(basename $$file) || exit 1; \
	done
	$(call views_run,scripts_cells,cd $(VIEWS_DIR) && for design in appleby_maps.v appleby_maps.gds; do \
	  $(PYTHON) cell_check.py $$design --lef $(CURDIR)/$(VIEWS_WORK)/kit/sky130_fd_sc_hd_merged.lef \
	    --lef $(CURDIR)/$(VIEWS_WORK)/kit/$(VIEWS_SRAM).lef || exit 1; done)
	{ echo "views: restricted_view.py from the views folder rebuilds $(KIT_DIR) file for file"; \
	  grep -h '^cell_check' $(VIEWS_WORK)/scripts_cells.log; } > $(VIEWS_WORK)/scripts.result
	touch $@

# ===========================================================================
# Selftest
# ===========================================================================
# Each check of the views must reject a broken copy. Needs a views build.
views-selftest:
	@test -s $(VIEWS_DIR)/appleby_maps.lef || { echo "views-selftest: run make views first"; exit 1; }
	rm -rf $(VIEWS_SELFTEST)
	$(VIEWS_PIN) $(PYTHON) flow/views_bad_inputs.py $(VIEWS_DIR) $(VIEWS_WORK) $(VIEWS_SELFTEST)
	! $(VIEWS_PIN) $(PYTHON) flow/views_check.py lef $(VIEWS_SELFTEST)/appleby_maps.lef --netlist $(VIEWS_DIR)/appleby_maps.v \
	  --die-def $(VIEWS_RESULTS)/6_final.def --south "$(VIEWS_SOUTH)" > $(VIEWS_SELFTEST)/lef.log
	grep -q '^FAIL south pins leave the node top' $(VIEWS_SELFTEST)/lef.log
	grep -q '^FAIL no obstruction on met3' $(VIEWS_SELFTEST)/lef.log
	grep -q '^FAIL supply pin VSS is on' $(VIEWS_SELFTEST)/lef.log
	! $(VIEWS_PIN) $(PYTHON) flow/views_check.py gds $(VIEWS_SELFTEST)/appleby_maps.gds --kit-gds $(VIEWS_KIT_GDS) \
	  --cell $(VIEWS_SRAM) --count $(VIEWS_SRAMS) > $(VIEWS_SELFTEST)/gds.log
	grep -q '^FAIL .* holds no layout' $(VIEWS_SELFTEST)/gds.log
	! $(VIEWS_PIN) $(PYTHON) flow/views_check.py sdc $(VIEWS_SELFTEST)/outside.sdc > $(VIEWS_SELFTEST)/sdc.log
	grep -q "^FAIL .* runs 'source'" $(VIEWS_SELFTEST)/sdc.log
	! $(VIEWS_ENV) VIEWS_MODE=func VIEWS_SDC=$(CURDIR)/$(VIEWS_SELFTEST)/unmatched.sdc \
	  $(VIEWS_STA) flow/views_sdc_check.tcl > $(VIEWS_SELFTEST)/reread.log 2>&1
	grep -q 'warning .*no_such_register' $(VIEWS_SELFTEST)/reread.log
	! $(VIEWS_PIN) $(PYTHON) flow/views_check.py model $(VIEWS_SELFTEST)/figures_model_func_ss_100C_1v60.tsv \
	  $(VIEWS_WORK)/figures_block_func_ss_100C_1v60.tsv --table $(VIEWS_SELFTEST)/table.txt > $(VIEWS_SELFTEST)/model.log
	grep -q '^FAIL func ss_100C_1v60 request setup' $(VIEWS_SELFTEST)/model.log
	@echo "views-selftest: the broken abstract, GDS, constraints and model figures were rejected"

# ===========================================================================
# Reports on the final database
# ===========================================================================
# None of these reports is part of make views, which empties the views
# folder, so each runs after it.
.PHONY: views-pins views-slack views-reference

# Pins by group of the integration notes' pin table, centres in um
VIEWS_PINS = $(VIEWS_DIR)/appleby_maps_pins.txt

views-pins:
	@test -s $(VIEWS_ODB) || { echo "views-pins: no routed database $(VIEWS_ODB)"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_PINS=$(abspath $(VIEWS_PINS)) $(VIEWS_OPENROAD) flow/views_pins.tcl

# Worst slack of each view SDC read back on the hand-off alone, beside the
# sign-off's figure for the same mode and corner. The two pick the port
# budgets' reference register apart, so they can differ slightly. The
# report fails on a figure missing from either side and on a sign-off of
# another database than the views'.
VIEWS_SIGNOFF ?= $(BUILD)/signoff/appleby_maps
VIEWS_SLACK    = $(VIEWS_DIR)/appleby_maps_slack.txt


views-slack:
	@test -s $(VIEWS_SIGNOFF)/report.json || { echo "views-slack: no sign-off report $(VIEWS_SIGNOFF)/report.json"; exit 1; }
	@test -s $(VIEWS_DIR)/SOURCE || { echo "views-slack: no views in $(VIEWS_DIR), run make views first"; exit 1; }
	$(VIEWS_PIN) $(PYTHON) flow/views_slack.py $(VIEWS_SIGNOFF)/report.json $(VIEWS_DIR)/SOURCE $(VIEWS_SLACK) \
	  $(foreach mode,func shift,$(VIEWS_WORK)/reread_$(mode).log)

# Early and late clock arrival at each clock's port budget reference
# register, each mode and corner in a session of its own, on the hand-off
# alone with the view SDC (integration notes, clock insertion table). It
# fails on an SDC without -reference_pin, on a clock whose ports count from
# more than one register, on a pin missing from the netlist and on a pin
# without an arrival.
VIEWS_REFERENCE = $(VIEWS_DIR)/appleby_maps_reference.txt
VIEWS_REF_RUNS := $(foreach model,$(VIEWS_MODELS),$(model):$(call views_rc,$(call views_field,$(model),2)))

views-reference:
	@test -s $(VIEWS_DIR)/SOURCE || { echo "views-reference: no views in $(VIEWS_DIR), run make views first"; exit 1; }
	{ echo "Clock arrival at the port budgets' reference register, ns, view SDC on the hand-off alone"; \
	  echo "views: $$(cat $(VIEWS_DIR)/SOURCE)"; \
	  echo "mode  corner       clock    reference pin                                          early    late    mean"; \
	} > $(VIEWS_REFERENCE).tmp
	for run in $(VIEWS_REF_RUNS); do \
	  IFS=: read -r mode corner rc <<< "$$run"; \
	  log=$(VIEWS_WORK)/reference_$${mode}_$$corner.log; \
	  $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_RC=$$rc $(VIEWS_STA) flow/views_reference.tcl > $$log 2>&1; \
	  if grep -q '^views_reference: FAIL' $$log; then grep -h '^views_reference: FAIL' $$log; exit 1; fi; \
	  grep -q '^views_reference: ' $$log || \
	    { tail -n 20 $$log; echo "views-reference: no figure for $$mode $$corner"; exit 1; }; \
	  sed -n 's/^views_reference: //p' $$log >> $(VIEWS_REFERENCE).tmp; \
	done
	mv $(VIEWS_REFERENCE).tmp $(VIEWS_REFERENCE)
	cat $(VIEWS_REFERENCE)
