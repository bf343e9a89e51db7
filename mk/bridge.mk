# Ring bridge testbench

.PHONY: bridge-test bridge-selftest

# Cross the settings and arms at every clk phase, with and without a delay on one crossing path
bridge-test:
	tests/bridge/run.sh bridge

# Expect the bench to reject a zero mask forced on an armed injection and an arm that never arrives
bridge-selftest:
	tests/bridge/run.sh zero_mask +fault=zero_mask +delay=0 +phases=4; test $$? -eq 1
	grep -q "^bridge:   after reset: data armed at .* with data mask 0000000000000000" build/bridge/zero_mask.log
	tests/bridge/run.sh lost_arm +fault=lost_arm +delay=0 +phases=2; test $$? -eq 1
	grep -q "^bridge:   after reset: data arm lost" build/bridge/lost_arm.log
	@echo "bridge: selftest passed, both faults were rejected"
