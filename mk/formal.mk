# Formal checks, outside CI

.PHONY: formal formal-selftest

# Prove the ring bridge's mutant survivor equivalent and the scrub write-back apart from snoop releases
formal:
	python3 tests/formal/run_formal.py

# Expect a counterexample from each check on its changed copy of the RTL
formal-selftest:
	python3 tests/formal/run_formal.py --changed
