# Antenna checks that look inside the SRAMs
# check_antennas knows of an SRAM only its LEF's figures. diode-check shows that the diodes of flow/diode_lib.tcl are
# in place on each revision's final database. antenna-gds reads each revision's GDS with the kit's antenna deck made
# stricter: a driver's or a diode's diffusion protects a gate only from the lowest metal that joins them, and a gate
# with a diode gets no higher limit. The deck is written from the kit's at run time into the build folder.

ANTENNA_DIR     := build/antenna
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 4
ANTENNA_REVISIONS := rxba rxba_eco rxba_lostirq rxba_eco_lostirq rxba_spares rxba_eco_spares
antenna_layout_rxba             := $(FLOW_DIR)
antenna_layout_rxba_eco         := $(ECO_DIR)
antenna_layout_rxba_lostirq     := $(LOSTIRQ_DIR)/rxba
antenna_layout_rxba_eco_lostirq := $(LOSTIRQ_DIR)/rxba_eco
antenna_layout_rxba_spares      := $(SPARES_DIR)/rxba
antenna_layout_rxba_eco_spares  := $(SPARES_DIR)/rxba_eco

.PHONY: diode-check diode-check-test antenna-gds antenna-gds-test $(addprefix antenna-gds-,$(ANTENNA_REVISIONS))

diode-check: $(foreach revision,$(ANTENNA_REVISIONS),$(antenna_layout_$(revision))/final.odb)
	@failed=0; for layout in $^; do record=$${layout%/*}/diode_check.txt; \
	  DIODE_DB=$$layout openroad -no_init -no_splash -exit scripts/diode_check.tcl 2>&1 | grep '^diode check:' | tee $$record; \
	  grep -q '^diode check: PASS' $$record || failed=1; \
	done; exit $$failed

diode-check-test: $(FLOW_DIR)/final.odb
	@log=$$(DIODE_DB=$< DIODE_DAMAGE=unhook openroad -no_init -no_splash -exit scripts/diode_check.tcl 2>&1); \
	if grep -q '^diode check: damage unhook applied' <<< "$$log" && grep -q '^diode check: FAIL' <<< "$$log"; then \
	  echo "diode check test: damaged copy caught: $$(grep -m1 '^diode check: FAIL' <<< "$$log")"; \
	else echo "diode check test: FAIL: damaged copy not caught"; grep '^diode check:' <<< "$$log" | tail -3; exit 1; fi

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.tmp
	@test $$(diff $< $@.tmp | grep -c '^>') -eq 4 || { echo "antenna: the kit's deck did not take the four edits"; exit 1; }
	@mv $@.tmp $@

antenna-gds: $(addprefix antenna-gds-,$(ANTENNA_REVISIONS))

$(addprefix antenna-gds-,$(ANTENNA_REVISIONS)): antenna-gds-%: $(ANTENNA_DIR)/strict.drc
	@$(MAKE) --no-print-directory $(antenna_layout_$*)/final.gds
	@mkdir -p $(ANTENNA_DIR)/$*
	@rm -f $(ANTENNA_DIR)/$*/antenna.lyrdb
	@echo "antenna: $* from $(antenna_layout_$*)/final.gds"
	@klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(CURDIR)/$(antenna_layout_$*)/final.gds -rd topcell=$(DESIGN_TOP) \
	  -rd report=$(CURDIR)/$(ANTENNA_DIR)/$*/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$*/antenna.log 2>&1 \
	  || { echo "antenna: FAIL: the deck stopped on $*, see $(ANTENNA_DIR)/$*/antenna.log"; exit 1; }
	@python3 scripts/antenna_report.py $(ANTENNA_DIR)/$*/antenna.lyrdb $* | tee $(ANTENNA_DIR)/$*/antenna.txt; \
	  exit $${PIPESTATUS[0]}

# The check on two small layouts: a long wire on a gate fails, and the same wire with a diode passes
antenna-gds-test: $(ANTENNA_DIR)/strict.drc
	@mkdir -p $(ANTENNA_DIR)/test
	@klayout -b -r scripts/antenna_test_gds.py -rd cell_gds=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  -rd out_dir=$(CURDIR)/$(ANTENNA_DIR)/test > $(ANTENNA_DIR)/test/layouts.log 2>&1
	@for case in bad good; do rm -f $(ANTENNA_DIR)/test/$$case.lyrdb; \
	  klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(CURDIR)/$(ANTENNA_DIR)/test/$$case.gds -rd topcell=antenna_test \
	    -rd report=$(CURDIR)/$(ANTENNA_DIR)/test/$$case.lyrdb -rd threads=2 > $(ANTENNA_DIR)/test/$$case.log 2>&1 \
	    || { echo "antenna test: FAIL: the deck stopped on $$case"; exit 1; }; \
	done
	@python3 scripts/antenna_report.py $(ANTENNA_DIR)/test/bad.lyrdb bad; test $$? -eq 1 \
	  || { echo "antenna test: FAIL: the long wire was not caught"; exit 1; }
	@python3 scripts/antenna_report.py $(ANTENNA_DIR)/test/good.lyrdb good \
	  || { echo "antenna test: FAIL: the wire with a diode was caught"; exit 1; }
	@echo "antenna test: PASS: the long wire is caught, and the same wire with a diode passes"
