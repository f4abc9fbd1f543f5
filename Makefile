# Gargzdai-RXBA block

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include model/model.mk
include flow/xcheck.mk
include flow/scan_sim.mk

.PHONY: help ci
help:
	@echo "targets: ci model synth floorplan place cts route final"

# checks run on every landing
ci:
	bash scripts/ci.sh
