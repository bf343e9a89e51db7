# Physical flow targets

VARIANT ?= base
FLOW_CORES ?= 4
FLOW_WORK ?= build/flow/$(VARIANT)
FLOW_RESULTS = $(abspath $(FLOW_WORK))/results/ihp-sg13g2/mirror_buffer/$(VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) VARIANT=$(VARIANT) NUM_CORES=$(FLOW_CORES)
FLOW_CHECK = FLOW_ODB=$< FLOW_LEGAL=$(if $(filter 3_place,$*),1,0) FLOW_SDC=$(CURDIR)/constraints/func.sdc FLOW_SCAN_FREE=1 \
	openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

.PHONY: synth floorplan base-floorplan compare-frame compare-frame-selftest place place-gp check-floorplan global-route place-timing cts route gds eco final

synth:
	$(ORFS) synth

floorplan: synth $(if $(filter final,$(VARIANT)),base-floorplan)
	$(ORFS) floorplan
	$(MAKE) -f mk/flow.mk $(FLOW_RESULTS)/2_floorplan.checked VARIANT=$(VARIANT)
	$(if $(filter base,$(VARIANT)),$(MAKE) -f mk/flow.mk $(FLOW_RESULTS)/floorplan.def VARIANT=base)

# The final revision starts from the base's floorplan DEF. Build the base's floorplan first, and
# floorplan the final revision again when the DEF is newer, because the flow does not track it.
BASE_FLOORPLAN_DEF = $(CURDIR)/build/flow/base/results/ihp-sg13g2/mirror_buffer/base/floorplan.def
base-floorplan:
	$(MAKE) --no-print-directory floorplan VARIANT=base FLOW_WORK=build/flow/base FLOW_CORES=$(FLOW_CORES)
	@if [ -e $(FLOW_RESULTS)/2_1_floorplan.odb ] && [ $(FLOW_RESULTS)/2_1_floorplan.odb -ot $(BASE_FLOORPLAN_DEF) ]; then \
	  echo "floorplan: the base's floorplan is newer, so the final revision is floorplanned again"; \
	  rm -f $(FLOW_RESULTS)/2_1_floorplan.odb; \
	fi

# Write the base's floorplan without its netlist
$(FLOW_RESULTS)/floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb flow/floorplan_def.tcl
	FLOW_ODB=$< FLOW_DEF=$@ openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/floorplan_def.tcl
	test -s $@

place-gp: floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) -f mk/flow.mk $(FLOW_RESULTS)/3_3_place_gp.checked VARIANT=$(VARIANT)

place: place-gp
	$(ORFS) place
	$(MAKE) -f mk/flow.mk $(FLOW_RESULTS)/3_place.checked VARIANT=$(VARIANT)

# Stop on a supply, macro, placement or constraint fault in the saved database
$(FLOW_RESULTS)/%.checked: $(FLOW_RESULTS)/%.odb flow/check_stage.tcl constraints/func.sdc
	$(FLOW_CHECK) flow/check_stage.tcl 2>&1 | tee $(FLOW_RESULTS)/$*.check.log
	! grep -E "^\[(ERROR|WARNING STA-[0-9]+\]).*(not found|unconstrained|failed|Error)" $(FLOW_RESULTS)/$*.check.log
	grep -q "^check: passed" $(FLOW_RESULTS)/$*.check.log
	touch $@

check-floorplan:
	python3 scripts/check_floorplan.py --variant $(VARIANT) --odb $(FLOW_RESULTS)/3_place.odb \
		$(if $(filter final,$(VARIANT)),--base-odb $(CURDIR)/build/flow/base/results/ihp-sg13g2/mirror_buffer/base/3_place.odb)

# Route the placed design globally and sum the overflow by region
global-route: $(FLOW_RESULTS)/3_place.odb flow/congestion.tcl flow/global_route.tcl
	FLOW_ODB=$< FLOW_CONGESTION=$(FLOW_RESULTS)/congestion.rpt FLOW_GRT_ITERATIONS=30 \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/global_route.tcl \
	openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/congestion.tcl 2>&1 | tee $(FLOW_RESULTS)/congestion.log

# Placed timing at slow, before and after a setup repair pass
place-timing: $(FLOW_RESULTS)/3_place.odb flow/place_timing.tcl constraints/func.sdc
	FLOW_ODB=$< FLOW_SDC=$(CURDIR)/constraints/func.sdc FLOW_SCAN_FREE=1 \
	openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/place_timing.tcl 2>&1 | tee $(FLOW_RESULTS)/place_timing.log
	grep "^place_timing:" $(FLOW_RESULTS)/place_timing.log

# Clock trees with timing repair on the built trees
cts: place
	$(ORFS) cts

# Global and detailed routing, antenna repair and fill
route: cts
	$(ORFS) route

# Fill, final report, merged GDS and netlist of the routed block, with no ECO
gds: route
	rm -f $(ECO_DONE) $(ECO_CHAINS_DONE) $(ECO_SIZING_DONE)
	$(ORFS) finish

# The ECO starts from the routed database as it stands, so a newer source file does not rebuild
# the block from synthesis. make route builds the database where it is missing.
$(FLOW_RESULTS)/5_route.odb:
	$(MAKE) -f mk/flow.mk route VARIANT=$(VARIANT)

# Timing ECO on the extracted routed block, in six stages with a saved database after each:
# flow/eco.tcl (leaf and drive buffers, setup and hold rounds, 5_4_eco_route.odb),
# flow/eco_antenna.tcl (antenna diodes, 5_5_eco_antenna.odb), flow/eco_closing.tcl (closing
# rounds, 5_6_eco_closing.odb), flow/eco_repair.tcl (clock leaves, repair of the router's last
# violations, fill, 6_1_fill.odb), flow/eco_chains.tcl (buffer chains, long wires and weak
# gates on the failing paths, closing rounds, route repairs, fill, 6_1_fill.odb) and
# flow/eco_sizing.tcl (larger buffers on the failing paths, closing rounds, route repairs, fill,
# 6_1_fill.odb), so that a change to one stage repeats only that stage and the ones after it. The
# last three share the route repairs of flow/route_repair.tcl. A stage whose route is left with
# violations saves its result all the same, so that sign-off judges it, and the chain and sizing
# stages save their start instead where their route ends with more violations than it began with. The stamps keep make final from
# running them again, and make gds drops the last three, because the flow's own fill step writes
# 6_1_fill.odb without the ECO.
ECO_COMMON = flow/eco_common.tcl flow/extract.tcl flow/drc_cleanup.tcl flow/config.mk
ECO_TIMING_DONE = $(FLOW_RESULTS)/5_4_eco_route.eco
ECO_ANTENNA_DONE = $(FLOW_RESULTS)/5_5_eco_antenna.eco
ECO_CLOSING_DONE = $(FLOW_RESULTS)/5_6_eco_closing.eco
ECO_DONE = $(FLOW_RESULTS)/6_1_fill.eco
ECO_LOGS = $(abspath $(FLOW_WORK))/logs/ihp-sg13g2/mirror_buffer/$(VARIANT)
$(ECO_TIMING_DONE): $(FLOW_RESULTS)/5_route.odb flow/eco.tcl $(ECO_COMMON)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep "^eco:" $(ECO_LOGS)/5_4_eco.log
	test -s $(FLOW_RESULTS)/5_4_eco_route.odb
	touch $@

$(ECO_ANTENNA_DONE): $(ECO_TIMING_DONE) flow/eco_antenna.tcl $(ECO_COMMON)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=5_5_eco_antenna
	grep "^eco:" $(ECO_LOGS)/5_5_eco_antenna.log
	test -s $(FLOW_RESULTS)/5_5_eco_antenna.odb
	touch $@

$(ECO_CLOSING_DONE): $(ECO_ANTENNA_DONE) flow/eco_closing.tcl $(ECO_COMMON)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_closing.tcl RUN_LOG_NAME_STEM=5_6_eco_closing
	grep "^eco:" $(ECO_LOGS)/5_6_eco_closing.log
	test -s $(FLOW_RESULTS)/5_6_eco_closing.odb
	touch $@

$(ECO_DONE): $(ECO_CLOSING_DONE) flow/eco_repair.tcl flow/route_repair.tcl $(ECO_COMMON)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_7_eco_repair
	grep "^eco:" $(ECO_LOGS)/5_7_eco_repair.log
	test -s $(FLOW_RESULTS)/6_1_fill.odb
	touch $@

# Fifth stage (flow/eco_chains.tcl): the repair stage's database is kept as 5_7_eco_repair.odb
# whenever that stage has run since the last copy, and the stage writes 6_1_fill.odb from it.
ECO_CHAINS_DONE = $(FLOW_RESULTS)/6_1_fill.chains
$(ECO_CHAINS_DONE): $(ECO_DONE) flow/eco_chains.tcl flow/route_repair.tcl $(ECO_COMMON)
	if [ ! -f $(FLOW_RESULTS)/5_7_eco_repair.odb ] || [ $(ECO_DONE) -nt $(FLOW_RESULTS)/5_7_eco_repair.odb ]; then \
	  cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/5_7_eco_repair.odb; fi
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_chains.tcl RUN_LOG_NAME_STEM=5_8_eco_chains
	grep "^eco:" $(ECO_LOGS)/5_8_eco_chains.log
	test -s $(FLOW_RESULTS)/6_1_fill.odb
	touch $@

# Sixth stage (flow/eco_sizing.tcl): the chain stage's database is kept as 5_8_eco_chains.odb in
# the same way, and the stage writes 6_1_fill.odb from it.
ECO_SIZING_DONE = $(FLOW_RESULTS)/6_1_fill.sizes
$(ECO_SIZING_DONE): $(ECO_CHAINS_DONE) flow/eco_sizing.tcl flow/route_repair.tcl $(ECO_COMMON)
	if [ ! -f $(FLOW_RESULTS)/5_8_eco_chains.odb ] || [ $(ECO_CHAINS_DONE) -nt $(FLOW_RESULTS)/5_8_eco_chains.odb ]; then \
	  cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/5_8_eco_chains.odb; fi
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_sizing.tcl RUN_LOG_NAME_STEM=5_9_eco_sizing
	grep "^eco:" $(ECO_LOGS)/5_9_eco_sizing.log
	test -s $(FLOW_RESULTS)/6_1_fill.odb
	touch $@

eco: $(ECO_SIZING_DONE)

# Final report, merged GDS and netlist of the ECO database
final: eco
	$(ORFS) do-6_final.sdc do-6_report do-gds

# Compare the final revision's macros and supply straps with the base's at one stage
FRAME_STAGE ?= 3_place
FRAME_BASE = $(abspath build/flow/base)/results/ihp-sg13g2/mirror_buffer/base/$(FRAME_STAGE).odb
FRAME_ODB = $(abspath build/flow/final)/results/ihp-sg13g2/mirror_buffer/final/$(FRAME_STAGE).odb
FRAME_LOG = $(dir $(FRAME_ODB))compare_frame_$(FRAME_STAGE).log
FRAME_RUN = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/compare_frame.tcl
compare-frame:
	FRAME_BASE=$(FRAME_BASE) FRAME_ODB=$(FRAME_ODB) $(FRAME_RUN) 2>&1 | tee $(FRAME_LOG)
	grep -q "^compare_frame: passed" $(FRAME_LOG)

# Expect the comparison to reject a copy of the final database with its first macro moved by one
# site and one TopMetal1 strap removed
FRAME_DAMAGED = $(dir $(FRAME_ODB))damaged_$(FRAME_STAGE).odb
compare-frame-selftest:
	rm -f $(FRAME_DAMAGED)
	FRAME_ODB=$(FRAME_ODB) FRAME_DAMAGED=$(FRAME_DAMAGED) \
	openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/damage_frame.tcl 2>&1 | grep "^damage_frame:"
	test -s $(FRAME_DAMAGED)
	FRAME_BASE=$(FRAME_BASE) FRAME_ODB=$(FRAME_DAMAGED) $(FRAME_RUN) >$(FRAME_LOG).damaged 2>&1; \
	  status=$$?; cat $(FRAME_LOG).damaged; test $$status -eq 1
	grep -q "^compare_frame: missing from the design: macro " $(FRAME_LOG).damaged
	grep -q "^compare_frame: missing from the design: shape VDD TopMetal1 " $(FRAME_LOG).damaged
	@echo "compare_frame: selftest passed, the damaged copy was rejected"
