# Command gap tests

COMMAND_GAP_LATE := $(foreach body,20 40 60,late$(body)_add late$(body)_delete)
COMMAND_GAP_RESTART := restart0_add restart0_delete
COMMAND_GAP_REPAIRED := stream_add stream_delete \
                        $(foreach idle,0 1 2 3 4 5,idle$(idle)_add idle$(idle)_delete) \
                        good4_add good4_delete good5_add good5_delete \
                        $(foreach idle,0 1 2 3,next$(idle)_add next$(idle)_delete) \
                        $(COMMAND_GAP_LATE) \
                        $(foreach idle,0 1 2 3,restart$(idle)_add restart$(idle)_delete)
COMMAND_GAP_TEST_LOG := build/command_gap/before_repair.log
COMMAND_GAP_LATE_LOG := build/command_gap/before_late_mend.log
COMMAND_GAP_RESTART_LOG := build/command_gap/before_restart_mend.log

.PHONY: command-gap command-gap-test command-gap-repaired

# Run every case on rtl/
command-gap:
	@scripts/command_gap.sh

# Show that the cases that pass on rtl/ fail on the RTL before the repair, the late-PPDU cases also on the RTL before
# their mend, and the restart cases whose header is held on the RTL in which a restart dropped its mark
command-gap-test:
	@mkdir -p $(dir $(COMMAND_GAP_TEST_LOG))
	@echo "command_gap_test: $(words $(COMMAND_GAP_REPAIRED)) cases on the RTL before the repair, each must fail"
	@BEFORE_REPAIR=1 CASES="$(COMMAND_GAP_REPAIRED)" scripts/command_gap.sh | tee $(COMMAND_GAP_TEST_LOG); \
	status=$${PIPESTATUS[0]}; \
	passed=$$(grep -c '^command_gap: case [a-z0-9_]*: PASS' $(COMMAND_GAP_TEST_LOG)); \
	failed=$$(grep -c '^command_gap: case [a-z0-9_]*: FAIL, cycle' $(COMMAND_GAP_TEST_LOG)); \
	if [ $$status -eq 1 ] && [ $$passed -eq 0 ] && [ $$failed -eq $(words $(COMMAND_GAP_REPAIRED)) ]; then \
	  echo "command_gap_test: PASS, all $$failed cases fail before the repair"; \
	else \
	  echo "command_gap_test: FAIL, exit $$status, $$passed passed and $$failed failed with a verdict"; \
	  exit 1; \
	fi
	@echo "command_gap_test: $(words $(COMMAND_GAP_LATE)) cases on the RTL before the late-PPDU mend, each must fail"
	@BEFORE_REPAIR=late CASES="$(COMMAND_GAP_LATE)" scripts/command_gap.sh | tee $(COMMAND_GAP_LATE_LOG); \
	status=$${PIPESTATUS[0]}; \
	passed=$$(grep -c '^command_gap: case [a-z0-9_]*: PASS' $(COMMAND_GAP_LATE_LOG)); \
	failed=$$(grep -c '^command_gap: case [a-z0-9_]*: FAIL, cycle' $(COMMAND_GAP_LATE_LOG)); \
	if [ $$status -eq 1 ] && [ $$passed -eq 0 ] && [ $$failed -eq $(words $(COMMAND_GAP_LATE)) ]; then \
	  echo "command_gap_test: PASS, all $$failed cases fail before the late-PPDU mend"; \
	else \
	  echo "command_gap_test: FAIL, exit $$status, $$passed passed and $$failed failed with a verdict"; \
	  exit 1; \
	fi
	@echo "command_gap_test: $(words $(COMMAND_GAP_RESTART)) cases on the RTL whose restart drops a held header's mark, each must fail"
	@BEFORE_REPAIR=restart CASES="$(COMMAND_GAP_RESTART)" scripts/command_gap.sh | tee $(COMMAND_GAP_RESTART_LOG); \
	status=$${PIPESTATUS[0]}; \
	passed=$$(grep -c '^command_gap: case [a-z0-9_]*: PASS' $(COMMAND_GAP_RESTART_LOG)); \
	failed=$$(grep -c '^command_gap: case [a-z0-9_]*: FAIL, cycle' $(COMMAND_GAP_RESTART_LOG)); \
	if [ $$status -eq 1 ] && [ $$passed -eq 0 ] && [ $$failed -eq $(words $(COMMAND_GAP_RESTART)) ]; then \
	  echo "command_gap_test: PASS, all $$failed cases fail when a restart drops the mark"; \
	else \
	  echo "command_gap_test: FAIL, exit $$status, $$passed passed and $$failed failed with a verdict"; \
	  exit 1; \
	fi

# Run the cases that the repair closes, as CI does
command-gap-repaired:
	@CASES="$(COMMAND_GAP_REPAIRED)" scripts/command_gap.sh
