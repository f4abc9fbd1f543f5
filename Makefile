# Gargzdai-RXBA block

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include model/model.mk
include flow/xcheck.mk
include flow/scan_sim.mk
include flow/clock_report.mk
include flow/trial.mk
include flow/lostirq.mk
include flow/reset_race.mk
include flow/command_gap.mk
include flow/spares.mk
include flow/antenna.mk

.PHONY: help ci signoff
help:
	@echo "targets: ci signoff model synth floorplan place cts route final eco-final eco-gds views views-readback scan-sim xcheck clock-report trial trial-bad"

# full build through the GDS, the sign-off command and the project's own checks
signoff:
	bash scripts/signoff.sh

# checks run on every landing
ci:
	bash scripts/ci.sh
