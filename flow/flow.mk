# Implementation flow of the rxba block

# Flow revision: 2 (the default) shares tie cells and builds the matched clock tree; 1 builds release 1.1's stages
# Each revision has its own build folders. Revision 2 ends with one round of the recovery stage.
FLOW_REV      ?= 2
ifeq ($(FLOW_REV),2)
BUILD_SUFFIX  := 2
FLOW_DIR      ?= build/flow2
CTS_SCRIPT    := flow/clock_tree.tcl
FINAL_INPUT   ?= slew
# The base's timing ECO goes on to setup slack over release 1.1's +0.0097 ns, with 5 ps for the sign-off's reading
BASE_ECO_FLOOR  := 0.015
BASE_ECO_ROUNDS := 3
else
BUILD_SUFFIX  :=
FLOW_DIR      ?= build/flow
CTS_SCRIPT    := flow/cts.tcl
FINAL_INPUT   := eco
BASE_ECO_FLOOR  := 0
BASE_ECO_ROUNDS := 2
endif
DESIGN_JSON   ?= design.json
DESIGN_TOP    ?= rxba
NUM_CORES     ?= 8
CLK_PERIOD    ?= 7.246
CACHE_ENTRIES ?= 4

# Kit views
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS        := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIB      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
# The typical corner serves the hand-off views only
TYP_LIB       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Signal routing layers, with Metal1 left to the cell pins
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5

FUNC_SDC := constraints/rxba_func.sdc constraints/rxba_ports.sdc

export FLOW_REV FINAL_INPUT BASE_ECO_FLOOR BASE_ECO_ROUNDS FLOW_DIR DESIGN_JSON DESIGN_TOP NUM_CORES CLK_PERIOD CACHE_ENTRIES PLATFORM_DIR SRAM_DIR MACROS \
  SLOW_LIB FAST_LIB TYP_LIB MACRO_SLOW_LIBS MACRO_FAST_LIBS MACRO_TYP_LIBS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
STAMP    := python3 flow/stamp.py
RUN      = set -o pipefail; mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports;

.PHONY: ci-flow synth floorplan place cts route repair eco recover diodes slew final place-timing check-constraints check-constraints-test check-floorplan check-floorplan-test \
  signoff-early flow-clean FORCE
FORCE:

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
repair: $(FLOW_DIR)/repair.odb
eco: $(FLOW_DIR)/eco.odb
recover: $(FLOW_DIR)/recover.odb
diodes: $(FLOW_DIR)/diodes.odb
slew: $(FLOW_DIR)/slew.odb
final: $(FLOW_DIR)/final.gds

# Stage stamps hold a hash of each stage's own inputs, so a fresh checkout redoes nothing that did not change
$(FLOW_DIR)/synth.key: FORCE
	@mkdir -p $(FLOW_DIR)
	@$(STAMP) $@ design=$(DESIGN_JSON) flow/synth.tcl flow/abc.script CLK_PERIOD=$(CLK_PERIOD)

$(FLOW_DIR)/floorplan.key: FORCE
	@mkdir -p $(FLOW_DIR)
	@$(STAMP) $@ flow/setup.tcl flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(FUNC_SDC) \
	  CACHE_ENTRIES=$(CACHE_ENTRIES) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

$(FLOW_DIR)/cts.key: FORCE
	@mkdir -p $(FLOW_DIR)
	@$(STAMP) $@ flow/setup.tcl flow/outline.tcl flow/clock_lib.tcl $(CTS_SCRIPT) $(FUNC_SDC) \
	  $(if $(filter 2,$(FLOW_REV)),flow/clock_tree_lib.tcl)

$(FLOW_DIR)/route.key: FORCE
	@mkdir -p $(FLOW_DIR)
	@$(STAMP) $@ flow/setup.tcl flow/routing.tcl flow/parasitics.tcl flow/route.tcl $(FUNC_SDC) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

$(FLOW_DIR)/repair.key: FORCE
	@mkdir -p $(FLOW_DIR)
	@$(STAMP) $@ flow/setup.tcl flow/clock_lib.tcl flow/routing.tcl flow/parasitics.tcl flow/extract.tcl flow/trim.tcl flow/repair.tcl flow/repair.sh $(FUNC_SDC) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(if $(filter 2,$(FLOW_REV)),FLOW_REV=2)

$(FLOW_DIR)/eco.key: FORCE
	@mkdir -p $(FLOW_DIR)
	@$(STAMP) $@ flow/setup.tcl flow/routing.tcl flow/parasitics.tcl flow/extract.tcl flow/edit_lib.tcl flow/eco.tcl flow/eco.sh $(FUNC_SDC) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) BASE_ECO_FLOOR=$(BASE_ECO_FLOOR) BASE_ECO_ROUNDS=$(BASE_ECO_ROUNDS)

$(FLOW_DIR)/final.key: FORCE
	@mkdir -p $(FLOW_DIR)
	@$(STAMP) $@ flow/setup.tcl flow/final.tcl flow/gds.py $(if $(filter 2,$(FLOW_REV)),FINAL_INPUT=$(FINAL_INPUT))

$(FLOW_DIR)/place.key: FORCE
	@mkdir -p $(FLOW_DIR)
	@$(STAMP) $@ flow/setup.tcl flow/outline.tcl flow/fences.tcl flow/pins.tcl flow/scan.tcl flow/place.tcl $(FUNC_SDC) \
	  $(if $(filter 2,$(FLOW_REV)),flow/ties.tcl FLOW_REV=2)

# Synthesis
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.key
	@echo "flow: synth"
	@rm -f $@
	@$(RUN) export RTL_FILES="$$(python3 -c 'import json,os,sys; d=sys.argv[1]; r=os.path.dirname(d) or "."; print(" ".join(os.path.join(r,f) for f in json.load(open(d))["files"]))' $(DESIGN_JSON))"; \
	  TMPDIR=/tmp yosys -q -l $(FLOW_DIR)/logs/synth.log -c flow/synth.tcl >/dev/null
	@tail -n 4 $(FLOW_DIR)/reports/synth_stat.txt

# Floorplan, scan replacement and power grid
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key $(FLOW_DIR)/synth.v
	@echo "flow: floorplan"
	@rm -f $@
	@$(RUN) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/floorplan.log | grep -E '^(flow|\[ERROR|Error)'

# Global and detailed placement
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.key $(FLOW_DIR)/floorplan.odb
	@echo "flow: place"
	@rm -f $@
	@$(RUN) $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/place.log | grep -E '^(flow|\[ERROR|Error)'
	@$(MAKE) -f flow/flow.mk --no-print-directory place-timing
	@PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(FLOW_DIR)/logs/place_picture.log 2>&1
	@echo "flow: picture $(FLOW_DIR)/place.png"

# Clock tree and timing repair
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.key $(FLOW_DIR)/place.odb
	@echo "flow: cts"
	@rm -f $@
	@$(RUN) $(OPENROAD) $(CTS_SCRIPT) 2>&1 | tee $(FLOW_DIR)/logs/cts.log | grep -E '^(flow|\[ERROR|Error|worst)'

# Fill, global and detailed routing
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.key $(FLOW_DIR)/cts.odb
	@echo "flow: route"
	@rm -f $@
	@$(RUN) $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/route.log | grep -E '^(flow|\[ERROR|Error|worst)'

# Repair on the extracted routing
$(FLOW_DIR)/repair.odb: $(FLOW_DIR)/repair.key $(FLOW_DIR)/route.odb
	@echo "flow: repair"
	@rm -f $@
	@$(RUN) bash flow/repair.sh 2>&1 | tee $(FLOW_DIR)/logs/repair.log | grep -E '^(flow|\[ERROR|Error|worst)'

# Final database and GDS
# Timing ECO on the routed database
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.key $(FLOW_DIR)/repair.odb
	@echo "flow: eco"
	@rm -f $@
	@$(RUN) bash flow/eco.sh 2>&1 | tee $(FLOW_DIR)/logs/eco.log | grep -E '^(flow|\[ERROR|Error|worst)'

$(FLOW_DIR)/recover.key: FORCE
	@mkdir -p $(FLOW_DIR)
	@$(STAMP) $@ flow/setup.tcl flow/routing.tcl flow/parasitics.tcl flow/extract.tcl flow/edit_lib.tcl flow/recover.tcl \
	  flow/recover.sh $(FUNC_SDC) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  RECOVER_SETUP_FLOOR=$(RECOVER_SETUP_FLOOR) RECOVER_ROUNDS=$(RECOVER_ROUNDS) RECOVER_THREADS=$(RECOVER_THREADS)

# Area and power recovery on the routed database, above a floor of setup slack
# One round, at a fixed thread count so that it repeats exactly.
RECOVER_SETUP_FLOOR ?= 0.0097
RECOVER_ROUNDS      := 1
RECOVER_THREADS     := 4
export RECOVER_SETUP_FLOOR RECOVER_ROUNDS
$(FLOW_DIR)/recover.odb: $(FLOW_DIR)/recover.key $(FLOW_DIR)/eco.odb
	@echo "flow: recover"
	@rm -f $@
	@$(RUN) NUM_CORES=$(RECOVER_THREADS) bash flow/recover.sh 2>&1 | tee $(FLOW_DIR)/logs/recover.log \
	  | grep -E '^(flow|\[ERROR|Error|worst)'

$(FLOW_DIR)/diodes.key: FORCE
	@mkdir -p $(FLOW_DIR)
	@$(STAMP) $@ flow/setup.tcl flow/clock_lib.tcl flow/routing.tcl flow/edit_lib.tcl flow/diode_lib.tcl flow/diodes.tcl \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) DIODES_THREADS=$(DIODES_THREADS)

# Antenna diodes at the SRAMs, after the last change to the netlist, at a fixed thread count
DIODES_THREADS := 8
$(FLOW_DIR)/diodes.odb: $(FLOW_DIR)/diodes.key $(FLOW_DIR)/recover.odb
	@echo "flow: diodes"
	@rm -f $@
	@$(RUN) DIODES_IN=recover DIODES_OUT=diodes openroad -no_init -no_splash -threads $(DIODES_THREADS) -exit flow/diodes.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/diodes.log | grep -E '^(flow|\[ERROR|Error)'
	@test -f $@

$(FLOW_DIR)/slew.key: FORCE
	@mkdir -p $(FLOW_DIR)
	@$(STAMP) $@ flow/setup.tcl flow/clock_lib.tcl flow/routing.tcl flow/parasitics.tcl flow/extract.tcl flow/edit_lib.tcl \
	  flow/trim.tcl flow/diode_lib.tcl flow/diode_eco_lib.tcl flow/macro_slew.tcl $(FUNC_SDC) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) DIODES_THREADS=$(DIODES_THREADS)

# SRAM input slew after the diodes, on the diode stage's extraction, at the same fixed thread count
$(FLOW_DIR)/slew.odb: $(FLOW_DIR)/slew.key $(FLOW_DIR)/diodes.odb
	@echo "flow: SRAM input slew"
	@rm -f $@
	@$(RUN) EXTRACT_STAGE=diodes openroad -no_init -no_splash -threads $(DIODES_THREADS) -exit flow/extract.tcl \
	  > $(FLOW_DIR)/logs/diodes_extract.log 2>&1
	@grep -h '^flow:' $(FLOW_DIR)/logs/diodes_extract.log
	@$(RUN) SLEW_IN=diodes SLEW_OUT=slew openroad -no_init -no_splash -threads $(DIODES_THREADS) -exit flow/macro_slew.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/slew.log | grep -E '^(flow|\[ERROR|Error)'
	@test -f $@

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.key $(FLOW_DIR)/$(FINAL_INPUT).odb
	@echo "flow: final"
	@rm -f $@
	@$(RUN) $(OPENROAD) flow/final.tcl > $(FLOW_DIR)/logs/final.log 2>&1

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	@$(RUN) klayout -zz -r flow/gds.py -rd top_name=$(DESIGN_TOP) -rd def_file=$(FLOW_DIR)/final.def \
	  -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	  2>&1 | tee $(FLOW_DIR)/logs/gds.log | grep '^gds:'

# Timing after placement at the base and ECO periods
place-timing:
	@$(RUN) for period in 7.246 6.993; do \
	  REPORT_STAGE=place CLK_PERIOD=$$period openroad -no_init -no_splash -threads 4 -exit flow/report_timing.tcl \
	    > $(FLOW_DIR)/logs/place_timing_$$period.log 2>&1 & \
	done; wait
	@grep -h '^flow:' $(FLOW_DIR)/logs/place_timing_*.log

# Constraint checks of every mode on the placed design
# Any STA warning, such as a name that matches nothing, counts as an error.
check-constraints: $(FLOW_DIR)/place.odb
	@$(RUN) status=0; for mode in func capture shift; do \
	  CHECK_STAGE=place CHECK_MODE=$$mode openroad -no_init -no_splash -threads 4 -exit flow/check_constraints.tcl \
	    > $(FLOW_DIR)/logs/check_$$mode.log 2>&1 || status=1; \
	  grep -h '^flow:' $(FLOW_DIR)/logs/check_$$mode.log || true; \
	  if grep -E '\[(WARNING|ERROR) STA-|^Error' $(FLOW_DIR)/logs/check_$$mode.log; then status=1; fi; \
	done; \
	if grep -E '\[(WARNING|ERROR) STA-' $(FLOW_DIR)/logs/floorplan.log $(FLOW_DIR)/logs/place.log; then status=1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL: constraint checks"; exit 1; fi
	@echo "PASS: constraint checks"

# Show that the constraint checks fail on damaged copies of the constraints
check-constraints-test: $(FLOW_DIR)/place.odb
	@flow/check_constraints_test.sh

# Floorplan, pin, layer and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/place.odb
	@set -o pipefail; openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check_floorplan|  |Error|\[ERROR)'

# Show that the floorplan check fails on damaged copies of the placed design
check-floorplan-test: $(FLOW_DIR)/place.odb
	@scripts/check_floorplan_test.sh

# Flow through placement with its checks, as run in CI
ci-flow:
	@start=$$(date +%s); \
	for target in synth floorplan place check-constraints check-floorplan; do \
	  $(MAKE) -f flow/flow.mk --no-print-directory $$target || { echo "ci-flow: FAIL at $$target"; exit 1; }; \
	  echo "ci-flow: $$target done at $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci-flow: PASS"

# Sign-off's early checks of the constraints on the placed design
signoff-early: $(FLOW_DIR)/place.odb
	signoff run signoff/rxba.toml --early $(FLOW_DIR)/place.odb

flow-clean:
	rm -rf $(FLOW_DIR)
