# Gargzdai-RXBA block

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include model/model.mk

.PHONY: help
help:
	@echo "targets: bench model synth floorplan place cts route final signoff ci"
