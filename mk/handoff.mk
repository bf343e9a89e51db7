# Hand-off views and clock reports

VARIANT ?= base
FLOW_CORES ?= 4
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(dir $(HANDOFF_ODB))6_final.gds
HANDOFF_DIR ?= $(abspath build/handoff/$(VARIANT))
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SDC_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_RUN = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit
HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VARIANT=$(VARIANT)
HANDOFF_VIEWS := mirror_buffer.lef mirror_buffer.pins mirror_buffer.func.sdc mirror_buffer.shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),mirror_buffer_$(corner).lib)

# One timing session: mode, corner, outputs
define handoff_timing
	$(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUTPUTS="$(3)" HANDOFF_SDC=$(CURDIR)/constraints/$(1).sdc \
	HANDOFF_SDC_CORNERS="$(HANDOFF_SDC_CORNERS)" $(HANDOFF_RUN) flow/handoff_timing.tcl 2>&1 | tee $(HANDOFF_DIR)/$(1)_$(2)_$(word 1,$(3)).log
	@grep -q "^handoff: $(1) .*at $(2) done" $(HANDOFF_DIR)/$(1)_$(2)_$(word 1,$(3)).log

endef

.PHONY: handoff views port-skew feed-points

# Write the GDS, abstract, pin order, netlists, parasitics, timing models and constraints of one revision
handoff:
	@test -f "$(HANDOFF_ODB)" || { echo "handoff: no database $(HANDOFF_ODB)"; exit 1; }
	@test -f "$(HANDOFF_GDS)" || { echo "handoff: no GDS $(HANDOFF_GDS)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	$(HANDOFF_RUN) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_DIR)/views.log
	@grep -q "^handoff: views done" $(HANDOFF_DIR)/views.log
	ln -sfn $(abspath $(HANDOFF_GDS)) $(HANDOFF_DIR)/mirror_buffer.gds
	klayout -b -r flow/handoff_gds.py -rd gds=$(HANDOFF_DIR)/mirror_buffer.gds -rd top=mirror_buffer \
	  -rd masters=$(HANDOFF_DIR)/mirror_buffer.masters
	$(call handoff_timing,func,slow_1p08V_125C,liberty)
	$(call handoff_timing,func,typ_1p20V_25C,liberty)
	$(call handoff_timing,func,fast_1p32V_m40C,liberty sdc)
	$(call handoff_timing,func,slow_1p08V_125C,check)
	$(call handoff_timing,func,fast_1p32V_m40C,check)
	$(call handoff_timing,shift,slow_1p08V_125C,arrivals)
	$(call handoff_timing,shift,fast_1p32V_m40C,sdc)
	$(call handoff_timing,shift,slow_1p08V_125C,check)
	$(call handoff_timing,shift,fast_1p32V_m40C,check)
	@echo "handoff: views of $(VARIANT) in $(HANDOFF_DIR)"

# Rebuild the hand-off of both revisions and copy the small views into views/
views:
	for variant in $(VARIANTS); do \
	  $(MAKE) --no-print-directory handoff VARIANT=$$variant HANDOFF_DIR=$(abspath build/handoff)/$$variant || exit 1; \
	  mkdir -p views/$$variant; \
	  for view in $(HANDOFF_VIEWS); do cp build/handoff/$$variant/$$view views/$$variant/ || exit 1; done; \
	  echo "views: copied $(words $(HANDOFF_VIEWS)) views of $$variant"; \
	done

# Clock arrival at the port registers of the latest database after the tree
PORT_SKEW_ODB ?= $(lastword $(wildcard $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_final.odb))
PORT_SKEW_LOG ?= $(FLOW_RESULTS)/port_skew.log
port-skew:
	@test -n "$(PORT_SKEW_ODB)" || { echo "port_skew: no database after the tree in $(FLOW_RESULTS)"; exit 1; }
	FLOW_ODB=$(PORT_SKEW_ODB) FLOW_SDC=$(CURDIR)/constraints/func.sdc FLOW_SCAN_FREE=1 FLOW_SPEF=$(PORT_SKEW_SPEF) \
	$(HANDOFF_RUN) flow/port_skew.tcl 2>&1 | tee $(PORT_SKEW_LOG)
	@grep -q "^port_skew: [0-9]* port registers" $(PORT_SKEW_LOG)

# Regenerate the IR-drop feed points, held against the latest database that has the grid
FEED_ODB ?= $(lastword $(wildcard $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/6_final.odb))
feed-points:
	python3 scripts/feed_points.py $(if $(FEED_ODB),--odb $(FEED_ODB))
