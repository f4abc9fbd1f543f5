# Four-state reset check of the RTL

.PHONY: xcheck xcheck-test

# Check with Icarus that no control output is unknown after reset
xcheck:
	@scripts/xcheck.sh

# Show that the check fails on copies of the RTL with a reset removed
xcheck-test:
	@scripts/xcheck_test.sh
