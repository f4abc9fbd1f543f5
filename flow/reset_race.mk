# Reset race check of the clk_axi to clk transfers

.PHONY: reset-race reset-race-test

# Check the RTL, then the patched copy of release 2.1
reset-race: lostirq-src
	@scripts/reset_race.sh design.json
	@scripts/reset_race.sh design_lostirq.json

# Show that the check fails on the RTL before the repair and on other damaged copies
reset-race-test:
	@scripts/reset_race_test.sh
