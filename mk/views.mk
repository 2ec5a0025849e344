# ---------------------------------------------------------------------------
# views.mk : hand-off views of the routed block
# ---------------------------------------------------------------------------
# GDS, routed netlist, parasitics and constraints of the routed block, with
# an abstract and a timing model for each corner, each in its own session.
VIEWS_DIR     := $(BUILD)/views
VIEW_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: views
views: $(KIT_STAMP)
	mkdir -p $(VIEWS_DIR)
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/appleby_maps.gds
	cp $(RESULTS)/6_final.v $(VIEWS_DIR)/appleby_maps.v
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/appleby_maps.spef
	cp constraints/appleby_maps_func.sdc constraints/appleby_maps_shift.sdc $(VIEWS_DIR)/
	for corner in $(VIEW_CORNERS); do \
	  KIT_DIR=$(CURDIR)/$(KIT_DIR) VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) VIEWS_CORNER=$$corner \
	  VIEWS_ODB=$(CURDIR)/$(RESULTS)/6_final.odb VIEWS_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef \
	  VIEWS_SDC=$(CURDIR)/constraints/appleby_maps_func.sdc \
	  $(PIN) openroad -no_init -exit -threads 1 flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 || exit 1; \
	  test -s $(VIEWS_DIR)/appleby_maps_$$corner.lib || exit 1; \
	done
	test -s $(VIEWS_DIR)/appleby_maps.lef

