# Clock measurement at every corner

CLOCK_DB       ?= $(FLOW_DIR)/final.odb
CLOCK_SPEF_DIR ?=
CLOCK_WORK     ?= build/clock_report$(BUILD_SUFFIX)

export CLOCK_DB CLOCK_SPEF_DIR CLOCK_WORK

.PHONY: clock-report clock-report-test

# Measure skew, insertion delay, the SRAM clock lead and the clk_axi balance
clock-report:
	@scripts/clock_report.sh

# Show that the report fails on a wrong lead target and on damaged copies of the database
clock-report-test:
	@scripts/clock_report_test.sh
