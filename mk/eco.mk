# ---------------------------------------------------------------------------
# eco.mk : ECO stage on the routed block
# ---------------------------------------------------------------------------
# ECO on the routed block: slew, capacitance and hold repair on the
# sign-off extraction of ECO_FROM, written as the fill stage of the results
# folder ECO_VARIANT, whose report and GDS the flow then makes.
ECO_FROM        ?= base
ECO_VARIANT     ?= eco
ECO_PARASITICS  ?= $(SIGNOFF_DIR)/appleby_maps/parasitics
ECO_HOLD_MARGIN ?= 0.10
ECO_RESULTS      = $(FLOW_DIR)/results/sky130hd/appleby_maps/$(ECO_VARIANT)
ECO_REPORTS      = $(FLOW_DIR)/reports/sky130hd/appleby_maps/$(ECO_VARIANT)

.PHONY: eco
eco: $(KIT_STAMP)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_DIR)/logs/sky130hd/appleby_maps/$(ECO_VARIANT)
	test -f $(ECO_PARASITICS)/ss_100C_1v60.spef && test -f $(ECO_PARASITICS)/ff_n40C_1v95.spef
	cp $(FLOW_DIR)/results/sky130hd/appleby_maps/$(ECO_FROM)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_DIR)/results/sky130hd/appleby_maps/$(ECO_FROM)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	KIT_DIR=$(CURDIR)/$(KIT_DIR) FLOW_HOME=$(FLOW_HOME) PROJECT_SDC=$(CURDIR)/constraints/appleby_maps_flow.sdc \
	  ECO_ODB=$(CURDIR)/$(FLOW_DIR)/results/sky130hd/appleby_maps/$(ECO_FROM)/6_final.odb \
	  ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) ECO_RESULTS=$(CURDIR)/$(ECO_RESULTS) \
	  ECO_REPORTS=$(CURDIR)/$(ECO_REPORTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	  $(PIN) openroad -no_init -exit -threads $(NUM_CORES) flow/eco.tcl 2>&1 | tee $(ECO_REPORTS)/eco.log
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

