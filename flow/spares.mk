# Release 2.2: spare cell groups in the base layers of both revisions, and the lost-event interrupt by metal-only ECO
# Both stages work on copies of the final databases of both revisions ($(FLOW_DIR), $(ECO_DIR)), which stay as built.

SPARES_DIR       := build/spares
METAL_DIR        := build/metal
SPARE_MIX        := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_4 \
  sg13g2_dlygate4sd3_1
SPARES_THREADS   := 7
SPARES_REVISIONS := rxba rxba_eco
spares_start  = $(if $(filter rxba_eco,$(1)),$(ECO_DIR),$(FLOW_DIR))
spares_period = $(if $(filter rxba_eco,$(1)),$(ECO_PERIOD),$(CLK_PERIOD))
# The revision's locked limit on standard-cell area, which the groups must leave room under
spares_area_limit = $(shell python3 -c 'import tomllib; goals = tomllib.load(open("signoff/$(1)_spares.limits.toml", "rb"))["goal"]; print(next(goal["max"] for goal in goals if goal["figure"] == "cell_area_um2"))')

.PHONY: spares spares-gds spares-trial spare-check spare-check-test
spares: $(foreach revision,$(SPARES_REVISIONS),$(SPARES_DIR)/$(revision)/final.odb)
spares-gds: $(foreach revision,$(SPARES_REVISIONS),$(SPARES_DIR)/$(revision)/final.gds)
spares-trial: $(foreach revision,$(SPARES_REVISIONS),$(SPARES_DIR)/$(revision)/trial.txt)

define spares_rules
$(SPARES_DIR)/$(1)/spares.key: FORCE
	@mkdir -p $(SPARES_DIR)/$(1)
	@$$(STAMP) $$@ flow/setup.tcl flow/routing.tcl flow/parasitics.tcl flow/extract.tcl flow/edit_lib.tcl flow/spare_lib.tcl \
	  flow/spares.tcl flow/spare_sites.py flow/hold_route.tcl flow/hold_lib.tcl flow/final.tcl flow/patch_cones.py \
	  flow/patch_verilog.tcl flow/spare_liberty.py flow/spare_remap.sh $(LOSTIRQ_HAND) $(FUNC_SDC) SPARE_MIX="$(SPARE_MIX)" CLK_PERIOD=$(call spares_period,$(1)) SPARES_THREADS=$(SPARES_THREADS) \
	  SPARE_AREA_LIMIT=$(call spares_area_limit,$(1)) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

# Start from the release's final database, netlist and extraction, unchanged
# The base flow ends at the GDS, so its final extraction comes from the views' rule; the eco stage writes its own.
$(SPARES_DIR)/$(1)/start.odb: $(call spares_start,$(1))/final.odb $(if $(filter rxba,$(1)),$(FLOW_DIR)/final_fast.spef)
	@mkdir -p $(SPARES_DIR)/$(1)
	cp $(call spares_start,$(1))/final.odb $$@
	cp $(call spares_start,$(1))/final.def $(SPARES_DIR)/$(1)/start.def
	cp $(call spares_start,$(1))/final.v $(SPARES_DIR)/$(1)/start.v
	for corner in slow fast; do cp $(call spares_start,$(1))/final_$$$$corner.spef $(SPARES_DIR)/$(1)/start_$$$$corner.spef; done

# Site and add the groups, route their ties, extract and write the final database
$(SPARES_DIR)/$(1)/final.odb: $(SPARES_DIR)/$(1)/spares.key $(SPARES_DIR)/$(1)/start.odb $(LOSTIRQ_DIR)/synth/synth.v
	@echo "flow: spare groups on $(1)"
	@rm -f $$@
	@$$(RUN) mkdir -p $(SPARES_DIR)/$(1)/logs $(SPARES_DIR)/$(1)/reports; \
	  python3 flow/patch_cones.py $(SPARES_DIR)/$(1)/start.v $(LOSTIRQ_DIR)/synth/synth.v $(LOSTIRQ_LIB) \
	    $(SPARES_DIR)/$(1)/patch_cells.tcl --hand $(LOSTIRQ_HAND) > $(SPARES_DIR)/$(1)/logs/patch_cells.log; \
	  tclsh flow/patch_verilog.tcl $(SPARES_DIR)/$(1)/patch_cells.tcl $(SPARES_DIR)/$(1)/start.v $(SPARES_DIR)/$(1)/hand.v \
	    > $(SPARES_DIR)/$(1)/logs/patch_verilog.log; \
	  python3 flow/spare_liberty.py $(LOSTIRQ_LIB) $(SPARES_DIR)/$(1)/spare_mix.lib $(SPARE_MIX); \
	  flow/spare_remap.sh $(SPARES_DIR)/$(1)/hand.v $(SPARES_DIR)/$(1)/spare_mix.lib $(SPARES_DIR)/$(1)/remapped.v \
	    > $(SPARES_DIR)/$(1)/logs/remap.log; \
	  grep -h '^spare_remap:' $(SPARES_DIR)/$(1)/logs/remap.log | tail -3; \
	  python3 flow/patch_cones.py $(SPARES_DIR)/$(1)/start.v $(LOSTIRQ_DIR)/synth/synth.v $(LOSTIRQ_LIB) \
	    $(SPARES_DIR)/$(1)/patch.tcl --hand $(SPARES_DIR)/$(1)/remapped.v > $(SPARES_DIR)/$(1)/logs/patch.log; \
	  grep -h 'hand patch of' $(SPARES_DIR)/$(1)/logs/patch.log; \
	  export FLOW_DIR=$(SPARES_DIR)/$(1) CLK_PERIOD=$(call spares_period,$(1)) SPARE_THREADS=$(SPARES_THREADS); \
	  SPARE_AREA_LIMIT=$(call spares_area_limit,$(1)) SPARE_IN=start SPARE_OUT=spares SPARE_PATCH=$(SPARES_DIR)/$(1)/patch.tcl \
	    openroad -no_init -no_splash -threads $(SPARES_THREADS) -exit flow/spares.tcl \
	    > $(SPARES_DIR)/$(1)/logs/spares.log 2>&1 || { grep -E '^(\[ERROR|Error|spares: FAIL|hold: FAIL)' $(SPARES_DIR)/$(1)/logs/spares.log; exit 1; }; \
	  grep -h -E '^(flow|spares|hold):' $(SPARES_DIR)/$(1)/logs/spares.log; \
	  EXTRACT_STAGE=spares openroad -no_init -no_splash -threads $(SPARES_THREADS) -exit flow/extract.tcl \
	    > $(SPARES_DIR)/$(1)/logs/spares_extract.log 2>&1; \
	  grep -h '^flow:' $(SPARES_DIR)/$(1)/logs/spares_extract.log; \
	  for suffix in "" _slow _fast; do cp $(SPARES_DIR)/$(1)/spares$$$$suffix.spef $(SPARES_DIR)/$(1)/final$$$$suffix.spef; done; \
	  FINAL_INPUT=spares openroad -no_init -no_splash -exit flow/final.tcl > $(SPARES_DIR)/$(1)/logs/final.log 2>&1; \
	  python3 scripts/route_changes.py $(SPARES_DIR)/$(1)/start.def $(SPARES_DIR)/$(1)/final.def \
	    | tee $(SPARES_DIR)/$(1)/logs/route_changes.log | grep '^route_changes:'

# Map and time the waiting change on the spare database, and write nothing
$(SPARES_DIR)/$(1)/trial.txt: $(SPARES_DIR)/$(1)/final.odb flow/metal_eco.tcl flow/metal_lib.tcl flow/spare_lib.tcl
	@$$(RUN) export FLOW_DIR=$(SPARES_DIR)/$(1) CLK_PERIOD=$(call spares_period,$(1)) SPARE_THREADS=$(SPARES_THREADS); \
	  METAL_IN=final METAL_OUT=trial METAL_TRIAL=1 METAL_PATCH=$(SPARES_DIR)/$(1)/patch.tcl \
	    METAL_PLAN=$(SPARES_DIR)/$(1)/spare_plan.tcl openroad -no_init -no_splash -threads $(SPARES_THREADS) -exit \
	    flow/metal_eco.tcl > $(SPARES_DIR)/$(1)/logs/trial.log 2>&1 || { grep -E '^(\[ERROR|Error)' $(SPARES_DIR)/$(1)/logs/trial.log; exit 1; }; \
	  grep -h '^flow:' $(SPARES_DIR)/$(1)/logs/trial.log > $$@; cat $$@

$(SPARES_DIR)/$(1)/final.gds: $(SPARES_DIR)/$(1)/final.odb
	@$$(RUN) klayout -zz -r flow/gds.py -rd top_name=$(DESIGN_TOP) -rd def_file=$(SPARES_DIR)/$(1)/final.def \
	  -rd out_file=$$@ -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	  2>&1 | tee $(SPARES_DIR)/$(1)/logs/gds.log | grep '^gds:'
endef
$(foreach revision,$(SPARES_REVISIONS),$(eval $(call spares_rules,$(revision))))

# Spare map check of both revisions, and its test on damaged copies
spare-check: spares
	@set -o pipefail; failed=0; for revision in $(SPARES_REVISIONS); do \
	  SPARE_DB=$(SPARES_DIR)/$$revision/final.odb openroad -no_init -no_splash -exit scripts/spare_check.tcl \
	    2>&1 | tee $(SPARES_DIR)/$$revision/logs/spare_check.log | grep '^spare check:' || failed=1; \
	done; exit $$failed

spare-check-test: $(SPARES_DIR)/rxba/final.odb
	@scripts/spare_check_test.sh $(SPARES_DIR)/rxba/final.odb

# Metal-only ECO of each revision, on its own spare database
.PHONY: metal metal-gds
metal: $(foreach revision,$(SPARES_REVISIONS),$(METAL_DIR)/$(revision)/final.odb)
metal-gds: $(foreach revision,$(SPARES_REVISIONS),$(METAL_DIR)/$(revision)/final.gds)

define metal_rules
$(METAL_DIR)/$(1)/metal.key: FORCE
	@mkdir -p $(METAL_DIR)/$(1)
	@$$(STAMP) $$@ flow/setup.tcl flow/routing.tcl flow/parasitics.tcl flow/extract.tcl flow/edit_lib.tcl flow/spare_lib.tcl \
	  flow/metal_lib.tcl flow/metal_eco.tcl flow/hold_route.tcl flow/hold_lib.tcl flow/final.tcl $(FUNC_SDC) \
	  CLK_PERIOD=$(call spares_period,$(1)) SPARES_THREADS=$(SPARES_THREADS) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

# Start from the spare database, its netlist and extraction
$(METAL_DIR)/$(1)/start.odb: $(SPARES_DIR)/$(1)/final.odb
	@mkdir -p $(METAL_DIR)/$(1)
	cp $(SPARES_DIR)/$(1)/final.odb $$@
	cp $(SPARES_DIR)/$(1)/final.def $(METAL_DIR)/$(1)/start.def
	cp $(SPARES_DIR)/$(1)/final.v $(METAL_DIR)/$(1)/start.v
	for corner in slow fast; do cp $(SPARES_DIR)/$(1)/final_$$$$corner.spef $(METAL_DIR)/$(1)/start_$$$$corner.spef; done

# Connect the spares, route the changed nets, extract and write the final database
$(METAL_DIR)/$(1)/final.odb: $(METAL_DIR)/$(1)/metal.key $(METAL_DIR)/$(1)/start.odb
	@echo "flow: metal-only ECO on $(1)"
	@rm -f $$@
	@$$(RUN) mkdir -p $(METAL_DIR)/$(1)/logs $(METAL_DIR)/$(1)/reports; \
	  export FLOW_DIR=$(METAL_DIR)/$(1) CLK_PERIOD=$(call spares_period,$(1)) SPARE_THREADS=$(SPARES_THREADS); \
	  METAL_IN=start METAL_OUT=metal METAL_PATCH=$(SPARES_DIR)/$(1)/patch.tcl METAL_PLAN=$(SPARES_DIR)/$(1)/spare_plan.tcl \
	    openroad -no_init -no_splash -threads $(SPARES_THREADS) -exit flow/metal_eco.tcl \
	    > $(METAL_DIR)/$(1)/logs/metal.log 2>&1 || { grep -E '^(\[ERROR|Error)' $(METAL_DIR)/$(1)/logs/metal.log; exit 1; }; \
	  grep -h -E '^(flow|hold):' $(METAL_DIR)/$(1)/logs/metal.log; \
	  EXTRACT_STAGE=metal openroad -no_init -no_splash -threads $(SPARES_THREADS) -exit flow/extract.tcl \
	    > $(METAL_DIR)/$(1)/logs/metal_extract.log 2>&1; \
	  grep -h '^flow:' $(METAL_DIR)/$(1)/logs/metal_extract.log; \
	  for suffix in "" _slow _fast; do cp $(METAL_DIR)/$(1)/metal$$$$suffix.spef $(METAL_DIR)/$(1)/final$$$$suffix.spef; done; \
	  FINAL_INPUT=metal openroad -no_init -no_splash -exit flow/final.tcl > $(METAL_DIR)/$(1)/logs/final.log 2>&1; \
	  python3 scripts/route_changes.py $(METAL_DIR)/$(1)/start.def $(METAL_DIR)/$(1)/final.def \
	    | tee $(METAL_DIR)/$(1)/logs/route_changes.log | grep '^route_changes:'

$(METAL_DIR)/$(1)/final.gds: $(METAL_DIR)/$(1)/final.odb
	@$$(RUN) klayout -zz -r flow/gds.py -rd top_name=$(DESIGN_TOP) -rd def_file=$(METAL_DIR)/$(1)/final.def \
	  -rd out_file=$$@ -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	  2>&1 | tee $(METAL_DIR)/$(1)/logs/gds.log | grep '^gds:'
endef
$(foreach revision,$(SPARES_REVISIONS),$(eval $(call metal_rules,$(revision))))

# Own checks of the metal-only databases: the spares left unused, the clock arrivals of the leaves that gained a
# sink, and the view arcs against release 2.0's
REVISION_NAME ?= rxba
.PHONY: metal-spare-check metal-leaf-arrivals metal-view-arcs
metal-spare-check: $(METAL_DIR)/$(REVISION_NAME)/final.odb
	@set -o pipefail; SPARE_USED=1 SPARE_DB=$(METAL_DIR)/$(REVISION_NAME)/final.odb openroad -no_init -no_splash -exit \
	  scripts/spare_check.tcl 2>&1 | tee $(METAL_DIR)/$(REVISION_NAME)/logs/spare_check.log | grep '^spare check:'

metal-leaf-arrivals: $(METAL_DIR)/$(REVISION_NAME)/final.odb
	@set -o pipefail; work=$(METAL_DIR)/$(REVISION_NAME)/arrivals; mkdir -p $$work; \
	  for stage in start final; do for corner in slow fast; do \
	    ARRIVAL_DB=$(METAL_DIR)/$(REVISION_NAME)/$$stage.odb ARRIVAL_SPEF=$(METAL_DIR)/$(REVISION_NAME)/$${stage}_$$corner.spef \
	    ARRIVAL_CORNER=$$corner ARRIVAL_PERIOD=$(call spares_period,$(REVISION_NAME)) ARRIVAL_OUT=$$work/$${stage}_$$corner.txt \
	    openroad -no_init -no_splash -threads 1 -exit flow/leaf_arrivals.tcl > $$work/$${stage}_$$corner.log 2>&1 & \
	  done; done; wait; \
	  python3 scripts/leaf_arrivals.py $$work/start_slow.txt $$work/start_fast.txt $$work/final_slow.txt $$work/final_fast.txt \
	    --nets $(METAL_DIR)/$(REVISION_NAME)/leaves.txt --limit-ps 5 | tee $$work/report.txt

metal-view-arcs:
	@set -o pipefail; for corner in slow typical fast; do \
	  python3 scripts/view_arcs.py $(VIEWS_ROOT)/$(REVISION_NAME)/rxba_$$corner.lib \
	    $(VIEWS_ROOT)/$(REVISION_NAME)_metal/rxba_$$corner.lib --limit-ps 10 \
	    | tee $(METAL_DIR)/$(REVISION_NAME)/logs/view_arcs_$$corner.txt | tail -n 3 || status=1; \
	done; exit $${status:-0}
