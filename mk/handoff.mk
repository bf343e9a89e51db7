# Hand-off views and clock reports

VARIANT ?= base
FLOW_CORES ?= 4
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_DIR ?= $(FLOW_RESULTS)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_RUN = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit
HANDOFF_TIMING = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_RUN) $(CURDIR)/flow/handoff_timing.tcl

.PHONY: handoff port-skew feed-points

# Write the abstract, netlists, parasitics, timing models and constraints of one revision
handoff:
	@test -f "$(HANDOFF_ODB)" || { echo "handoff: no database $(HANDOFF_ODB)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RULES=$(HANDOFF_RULES) \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_RUN) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_DIR)/views.log
	@grep -q "^handoff: views done" $(HANDOFF_DIR)/views.log
	@for corner in $(HANDOFF_CORNERS); do \
	  outputs=liberty; \
	  case $$corner in slow*) outputs="liberty sdc";; esac; \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=func HANDOFF_SDC=$(CURDIR)/constraints/func.sdc HANDOFF_OUTPUTS="$$outputs" \
	  $(HANDOFF_TIMING) 2>&1 | tee $(HANDOFF_DIR)/func_$$corner.log; \
	  grep -q "^handoff: func at $$corner done" $(HANDOFF_DIR)/func_$$corner.log || exit 1; \
	done
	HANDOFF_CORNER=slow_1p08V_125C HANDOFF_MODE=shift HANDOFF_SDC=$(CURDIR)/constraints/shift.sdc HANDOFF_OUTPUTS=sdc \
	$(HANDOFF_TIMING) 2>&1 | tee $(HANDOFF_DIR)/shift_slow_1p08V_125C.log
	@grep -q "^handoff: shift at slow_1p08V_125C done" $(HANDOFF_DIR)/shift_slow_1p08V_125C.log
	@echo "handoff: views of $(VARIANT) in $(HANDOFF_DIR)"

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
