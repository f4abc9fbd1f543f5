# Timing ECO of the 143 MHz revision
# The ECO starts from the base revision's final database, which the base flow rebuilds unchanged, and writes its own
# folder. Its rounds run at a fixed thread count, so that they repeat exactly.

ECO_DIR     := build/eco$(BUILD_SUFFIX)
ECO_THREADS := 7
ECO_PERIOD  := 6.993
# Flow revision 2 takes its ECO rounds on to setup slack over release 1.1's +0.057 ns at this period
ECO_REV_FLOOR := $(if $(filter 2,$(FLOW_REV)),0.062,0)

.PHONY: eco-final eco-gds
eco-final: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/eco.key: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ flow/setup.tcl flow/routing.tcl flow/parasitics.tcl flow/extract.tcl flow/edit_lib.tcl flow/cell_table.tcl \
	  flow/clock_lib.tcl flow/diode_lib.tcl flow/diode_eco_lib.tcl flow/rxba_eco_lib.tcl flow/rxba_eco.tcl flow/rxba_eco.sh scripts/eco_touch.py $(FUNC_SDC) ECO_PERIOD=$(ECO_PERIOD) \
	  ECO_THREADS=$(ECO_THREADS) ECO_REV_FLOOR=$(ECO_REV_FLOOR) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

# Frozen base
$(ECO_DIR)/base.odb: $(FLOW_DIR)/final.odb
	@mkdir -p $(ECO_DIR)
	cp $(FLOW_DIR)/final.odb $@

$(ECO_DIR)/base.key: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ flow/setup.tcl flow/parasitics.tcl flow/extract.tcl flow/cell_table.tcl $(FUNC_SDC) ECO_PERIOD=$(ECO_PERIOD)

# Extract the base at the ECO period and list its cells
$(ECO_DIR)/base.slack: $(ECO_DIR)/base.key $(ECO_DIR)/base.odb
	@mkdir -p $(ECO_DIR)/logs
	@$(RUN) export FLOW_DIR=$(ECO_DIR) CLK_PERIOD=$(ECO_PERIOD); \
	  EXTRACT_STAGE=base openroad -no_init -no_splash -threads $(ECO_THREADS) -exit flow/extract.tcl \
	    > $(ECO_DIR)/logs/base_extract.log 2>&1; \
	  TABLE_STAGE=base openroad -no_init -no_splash -exit flow/cell_table.tcl > $(ECO_DIR)/logs/base_table.log 2>&1
	@grep -h '^flow:' $(ECO_DIR)/logs/base_extract.log

# Rounds, then the final database, netlist and DEF
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.key $(ECO_DIR)/base.slack
	@echo "flow: eco revision at $(ECO_PERIOD) ns"
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@rm -f $@
	@$(RUN) FLOW_DIR=$(ECO_DIR) CLK_PERIOD=$(ECO_PERIOD) NUM_CORES=$(ECO_THREADS) ECO_SETUP_FLOOR=$(ECO_REV_FLOOR) bash flow/rxba_eco.sh 2>&1 \
	  | tee $(ECO_DIR)/logs/rxba_eco.log | grep -E '^(flow|eco_touch|\[ERROR|Error)'
	@$(RUN) FLOW_DIR=$(ECO_DIR) FINAL_INPUT=eco openroad -no_init -no_splash -exit flow/final.tcl > $(ECO_DIR)/logs/final.log 2>&1

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb
	@$(RUN) klayout -zz -r flow/gds.py -rd top_name=$(DESIGN_TOP) -rd def_file=$(ECO_DIR)/final.def \
	  -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	  2>&1 | tee $(ECO_DIR)/logs/gds.log | grep '^gds:'
