# Netlist checks

VARIANT ?= base
STAGE ?= auto

.PHONY: scan-sim four-state checks-selftest

# Trace and flush the scan chains of the latest placed database
scan-sim:
	python3 scripts/scan_shift.py --variant $(VARIANT) --stage $(STAGE)

# Release both resets and look for X on the outputs
four-state:
	python3 scripts/four_state.py --variant $(VARIANT) --stage $(STAGE)

# Expect both checks to reject a damaged netlist, and nothing else to stop them
checks-selftest:
	python3 scripts/scan_shift.py --variant $(VARIANT) --stage $(STAGE) --cut-scan; test $$? -eq 1
	python3 scripts/four_state.py --variant $(VARIANT) --stage $(STAGE) --drop-reset; test $$? -eq 1
