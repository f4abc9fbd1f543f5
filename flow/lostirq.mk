# Release 2.1: lost-event interrupt by functional ECO on both signed-off revisions
# The frozen RTL and testbench stay as released. Their changes are patches in eco/lostirq, applied here to a copy.

LOSTIRQ_DIR     := build/lostirq
LOSTIRQ_SRC     := $(LOSTIRQ_DIR)/src
LOSTIRQ_PATCHES := eco/lostirq/rtl.patch eco/lostirq/tb.patch

.PHONY: lostirq-src lostirq-synth lostirq-xcheck lostirq-patch-test lostirq-picture lostirq-gate-proof lostirq-gate-proof-test

lostirq-src: $(LOSTIRQ_SRC)/src.key
lostirq-synth: $(LOSTIRQ_DIR)/synth/synth.v

# Copy the frozen sources and apply the patches
$(LOSTIRQ_SRC)/src.key: FORCE
	@mkdir -p $(LOSTIRQ_SRC)
	@$(STAMP) $(LOSTIRQ_DIR)/src.stamp $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh)) $(LOSTIRQ_PATCHES)
	@if ! cmp -s $(LOSTIRQ_DIR)/src.stamp $@; then \
	  echo "flow: lostirq sources"; \
	  rm -rf $(LOSTIRQ_SRC)/rtl $(LOSTIRQ_SRC)/tb && cp -r rtl tb $(LOSTIRQ_SRC)/ && \
	  for patch in $(LOSTIRQ_PATCHES); do patch -d $(LOSTIRQ_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done && \
	  cp $(LOSTIRQ_DIR)/src.stamp $@; \
	fi

# Four-state reset check of the patched RTL
lostirq-xcheck: $(LOSTIRQ_SRC)/src.key
	@scripts/xcheck.sh $(LOSTIRQ_SRC)/rtl build/xcheck/lostirq

# Proof that the rst_sync_n gate of the lost event never changes its flip-flop's input, and its bad-input test
lostirq-gate-proof: $(LOSTIRQ_SRC)/src.key
	@scripts/lost_gate_proof.sh $(LOSTIRQ_SRC)/rtl build/lost_gate_proof

lostirq-gate-proof-test: $(LOSTIRQ_SRC)/src.key
	@scripts/lost_gate_proof_test.sh $(LOSTIRQ_SRC)/rtl

# Show that the patch's check against the synthesis fails on damaged hand patches
lostirq-patch-test: $(LOSTIRQ_DIR)/rxba/start.odb $(LOSTIRQ_DIR)/synth/synth.v
	@scripts/patch_cones_test.sh $(LOSTIRQ_DIR)/rxba/start.v $(LOSTIRQ_DIR)/synth/synth.v

# Synthesize the patched RTL with the frozen design's script and settings
# Its own folder keeps the frozen stage rules of flow.mk apart from this file's.
$(LOSTIRQ_DIR)/synth/synth.v: $(LOSTIRQ_SRC)/src.key FORCE
	@$(MAKE) -f flow/flow.mk --no-print-directory synth FLOW_DIR=$(LOSTIRQ_DIR)/synth DESIGN_JSON=design_lostirq.json

# Functional ECO of each revision, on its own release 2.0 database: rxba at 138 MHz, rxba_eco at 143 MHz
LOSTIRQ_THREADS := 7
# Hand-written gates of the changed next states, checked against the synthesis by patch_cones.py. They name nets of
# the base's netlist: patch_boundary.v those of rtl/, moved from patch_commands.v by flow/remap_hand_patch.py. The
# README's Status names the commits at which the older files in eco/lostirq/ run.
LOSTIRQ_HAND ?= eco/lostirq/patch_boundary.v
LOSTIRQ_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LOSTIRQ_REVISIONS := rxba rxba_eco
lostirq_start  = $(if $(filter rxba_eco,$(1)),$(ECO_DIR),$(FLOW_DIR))
lostirq_period = $(if $(filter rxba_eco,$(1)),$(ECO_PERIOD),$(CLK_PERIOD))

.PHONY: lostirq lostirq-gds
lostirq: $(foreach revision,$(LOSTIRQ_REVISIONS),$(LOSTIRQ_DIR)/$(revision)/final.odb)
lostirq-gds: $(foreach revision,$(LOSTIRQ_REVISIONS),$(LOSTIRQ_DIR)/$(revision)/final.gds)

define lostirq_rules
$(LOSTIRQ_DIR)/$(1)/eco.key: FORCE
	@mkdir -p $(LOSTIRQ_DIR)/$(1)
	@$$(STAMP) $$@ flow/setup.tcl flow/routing.tcl flow/parasitics.tcl flow/extract.tcl flow/edit_lib.tcl flow/clock_lib.tcl flow/diode_lib.tcl flow/diode_eco_lib.tcl flow/patch_cones.py \
	  flow/lostirq_eco.tcl flow/lostirq_fix.tcl flow/final.tcl $(LOSTIRQ_HAND) $(FUNC_SDC) CLK_PERIOD=$(call lostirq_period,$(1)) LOSTIRQ_THREADS=$(LOSTIRQ_THREADS) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

# Start from the release's final database and netlist, unchanged
$(LOSTIRQ_DIR)/$(1)/start.odb: $(call lostirq_start,$(1))/final.odb
	@mkdir -p $(LOSTIRQ_DIR)/$(1)
	cp $(call lostirq_start,$(1))/final.odb $$@
	cp $(call lostirq_start,$(1))/final.v $(LOSTIRQ_DIR)/$(1)/start.v

# Patch, edit, extract and write the final database
$(LOSTIRQ_DIR)/$(1)/final.odb: $(LOSTIRQ_DIR)/$(1)/eco.key $(LOSTIRQ_DIR)/$(1)/start.odb $(LOSTIRQ_DIR)/synth/synth.v
	@echo "flow: lost-event interrupt ECO on $(1)"
	@rm -f $$@
	@$$(RUN) mkdir -p $(LOSTIRQ_DIR)/$(1)/logs $(LOSTIRQ_DIR)/$(1)/reports; \
	  python3 flow/patch_cones.py $(LOSTIRQ_DIR)/$(1)/start.v $(LOSTIRQ_DIR)/synth/synth.v $(LOSTIRQ_LIB) \
	    $(LOSTIRQ_DIR)/$(1)/patch.tcl $(if $(LOSTIRQ_HAND),--hand $(LOSTIRQ_HAND)) | tee $(LOSTIRQ_DIR)/$(1)/logs/patch.log | grep -v '^patch:   '; \
	  export FLOW_DIR=$(LOSTIRQ_DIR)/$(1) CLK_PERIOD=$(call lostirq_period,$(1)); \
	  EXTRACT_STAGE=start openroad -no_init -no_splash -threads $(LOSTIRQ_THREADS) -exit flow/extract.tcl \
	    > $(LOSTIRQ_DIR)/$(1)/logs/start_extract.log 2>&1; \
	  grep -h '^flow:' $(LOSTIRQ_DIR)/$(1)/logs/start_extract.log; \
	  ECO_IN=start ECO_OUT=lostirq openroad -no_init -no_splash -threads $(LOSTIRQ_THREADS) -exit flow/lostirq_eco.tcl \
	    > $(LOSTIRQ_DIR)/$(1)/logs/lostirq.log 2>&1 || { grep -E '^(\[ERROR|Error)' $(LOSTIRQ_DIR)/$(1)/logs/lostirq.log; exit 1; }; \
	  grep -h '^flow:' $(LOSTIRQ_DIR)/$(1)/logs/lostirq.log; \
	  EXTRACT_STAGE=lostirq openroad -no_init -no_splash -threads $(LOSTIRQ_THREADS) -exit flow/extract.tcl \
	    > $(LOSTIRQ_DIR)/$(1)/logs/lostirq_extract.log 2>&1; \
	  grep -h '^flow:' $(LOSTIRQ_DIR)/$(1)/logs/lostirq_extract.log; \
	  ECO_IN=lostirq openroad -no_init -no_splash -threads $(LOSTIRQ_THREADS) -exit flow/lostirq_fix.tcl \
	    > $(LOSTIRQ_DIR)/$(1)/logs/lostirq_fix.log 2>&1 || { grep -E '^(\[ERROR|Error)' $(LOSTIRQ_DIR)/$(1)/logs/lostirq_fix.log; exit 1; }; \
	  grep -h '^flow:' $(LOSTIRQ_DIR)/$(1)/logs/lostirq_fix.log; \
	  EXTRACT_STAGE=lostirq openroad -no_init -no_splash -threads $(LOSTIRQ_THREADS) -exit flow/extract.tcl \
	    > $(LOSTIRQ_DIR)/$(1)/logs/lostirq_fix_extract.log 2>&1; \
	  grep -h '^flow:' $(LOSTIRQ_DIR)/$(1)/logs/lostirq_fix_extract.log; \
	  for suffix in "" _slow _fast; do cp $(LOSTIRQ_DIR)/$(1)/lostirq$$$$suffix.spef $(LOSTIRQ_DIR)/$(1)/final$$$$suffix.spef; done; \
	  for stage in start lostirq; do \
	    TABLE_STAGE=$$$$stage openroad -no_init -no_splash -exit flow/cell_table.tcl > $(LOSTIRQ_DIR)/$(1)/logs/$$$${stage}_table.log 2>&1; \
	  done; \
	  python3 scripts/eco_touch.py $(LOSTIRQ_DIR)/$(1)/start.cells $(LOSTIRQ_DIR)/$(1)/lostirq.cells \
	    --max-touched-pct 1 --max-area-pct 0.5 | tee $(LOSTIRQ_DIR)/$(1)/logs/touch.log; \
	  FINAL_INPUT=lostirq openroad -no_init -no_splash -exit flow/final.tcl > $(LOSTIRQ_DIR)/$(1)/logs/final.log 2>&1

$(LOSTIRQ_DIR)/$(1)/final.gds: $(LOSTIRQ_DIR)/$(1)/final.odb
	@$$(RUN) klayout -zz -r flow/gds.py -rd top_name=$(DESIGN_TOP) -rd def_file=$(LOSTIRQ_DIR)/$(1)/final.def \
	  -rd out_file=$$@ -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	  2>&1 | tee $(LOSTIRQ_DIR)/$(1)/logs/gds.log | grep '^gds:'
endef
$(foreach revision,$(LOSTIRQ_REVISIONS),$(eval $(call lostirq_rules,$(revision))))

# Layout pictures with the new cells highlighted
lostirq-picture: $(foreach revision,$(LOSTIRQ_REVISIONS),$(LOSTIRQ_DIR)/$(revision)/final.odb)
	@for revision in $(LOSTIRQ_REVISIONS); do \
	  FLOW_DIR=$(LOSTIRQ_DIR)/$$revision PICTURE_FILE=$(LOSTIRQ_DIR)/$$revision/new_cells.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/lostirq_picture.tcl > $(LOSTIRQ_DIR)/$$revision/logs/picture.log 2>&1; \
	  grep -h '^picture:' $(LOSTIRQ_DIR)/$$revision/logs/picture.log; \
	  FLOW_DIR=$(LOSTIRQ_DIR)/$$revision PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOSTIRQ_DIR)/$$revision/logs/final_picture.log 2>&1; \
	  echo "picture: $(LOSTIRQ_DIR)/$$revision/new_cells.png, $(LOSTIRQ_DIR)/$$revision/final.png"; \
	done
