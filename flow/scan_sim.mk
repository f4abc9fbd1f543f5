# Scan shift simulation

NETLIST ?= $(FLOW_DIR)/final.v

.PHONY: scan-sim scan-sim-test

# Shift every chain of a netlist
scan-sim:
	@scripts/scan_shift.sh $(NETLIST)

# Show that the shift fails on copies of the netlist with one chain damaged
scan-sim-test:
	@scripts/scan_shift_test.sh $(NETLIST)
