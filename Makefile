# Mirror buffer build

VARIANT ?= base
VARIANTS := base final
SIGNOFF_CONFIG := signoff/mirror_buffer.toml
SIGNOFF_OUT := build/signoff

.PHONY: all ci bench bench-all mutants model-test signoff release early
all: ci

include $(wildcard mk/*.mk)

# Run the bench on the RTL of one revision
bench:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --only lock,design,bench --out $(SIGNOFF_OUT)/bench-$(VARIANT)

bench-all:
	$(MAKE) bench VARIANT=base
	$(MAKE) bench VARIANT=final

# Run the mutants on the base revision
mutants:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --only mutants --out $(SIGNOFF_OUT)/mutants-$(VARIANT)

# Check the reference model
model-test:
	python3 model/test_model.py

# Hold the placed design's constraints and taps to the limits
early:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early-$(VARIANT)

# Build both revisions to GDS through the timing ECO, and their hand-off views, side by side, then
# run every check of both with --record, the own scan and four-state checks, and the comparison of
# the final revision's macros and grid with the base's (scripts/signoff_all.sh)
signoff:
	scripts/signoff_all.sh

# The release bars on both revisions, after make signoff: nothing may be open
release:
	mkdir -p build/release
	status=0; \
	for variant in $(VARIANTS); do \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$$variant --release --out $(SIGNOFF_OUT)/release-$$variant \
	    >build/release/release-$$variant.log 2>&1 || status=1; \
	  grep -E "^SIGNOFF " build/release/release-$$variant.log || { echo "release: no verdict for $$variant"; status=1; }; \
	done; \
	exit $$status

# Place one revision and hold it to the floorplan and constraints. Detailed placement is included
# because global placement leaves a few port buffers over the notch's edge until legalization.
PLACED_DB = build/flow/$(1)/results/ihp-sg13g2/mirror_buffer/$(1)/3_place.odb
ci-place:
	$(MAKE) --no-print-directory place VARIANT=$(VARIANT) FLOW_CORES=$(FLOW_CORES)

ci-check:
	python3 scripts/check_floorplan.py --variant $(VARIANT) --odb $(call PLACED_DB,$(VARIANT)) \
	  $(if $(filter final,$(VARIANT)),--base-odb $(call PLACED_DB,base))
	$(MAKE) --no-print-directory early VARIANT=$(VARIANT) PLACED_ODB=$(call PLACED_DB,$(VARIANT))
	$(if $(filter final,$(VARIANT)),$(MAKE) --no-print-directory compare-frame FRAME_STAGE=3_place)

# Landing checks
ci:
	scripts/ci.sh
