# Protocol models of the scoreboard (outside CI)

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS ?= 3
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) bash $(MODEL_DIR)/check_model.sh
# one thread, so that each fault gives the same first error and trace in every run
MODEL_CHECK_BAD := MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=1 bash $(MODEL_DIR)/check_model.sh
MODEL_MESSAGES := $(MODEL_DIR)/rxba_messages.m
MODEL_PIPELINE := $(MODEL_DIR)/rxba_pipeline.m
MODEL_FREE := AGING=0
MODEL_AGING := AGING=1 DISTANCES=1
MODEL_COMMANDS := COMMANDS=1 AGING=1 DISTANCES=1 LONG_MPDUS=0 LATE_PPDUS=0 UNDECIDED_PPDUS=0 END_WORD_MPDUS=0
MODEL_COMMANDS_FREE := COMMANDS=1 AGING=0 DISTANCES=1
MODEL_SCRIPT := SCRIPTED=1 ENTRIES=4 AGREEMENTS=5 SETS=3 ROWS=6 DISTANCES=1

.PHONY: model model-bad model-tools

model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v cc > /dev/null

# run every configuration, then fail if any found an error
model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	$(MODEL_CHECK) messages_traffic $(MODEL_MESSAGES) pass stuttering AGING=1 ALL_COMMANDS=0 || status=1; \
	$(MODEL_CHECK) messages_commands $(MODEL_MESSAGES) pass stuttering AGING=0 ALL_COMMANDS=1 || status=1; \
	$(MODEL_CHECK) pipeline_free $(MODEL_PIPELINE) pass stuck $(MODEL_FREE) || status=1; \
	$(MODEL_CHECK) pipeline_aging $(MODEL_PIPELINE) pass stuck $(MODEL_AGING) || status=1; \
	$(MODEL_CHECK) pipeline_commands_free $(MODEL_PIPELINE) pass stuck $(MODEL_COMMANDS_FREE) || status=1; \
	$(MODEL_CHECK) pipeline_commands $(MODEL_PIPELINE) pass stuck $(MODEL_COMMANDS) COMMAND_OPS=1 || status=1; \
	$(MODEL_CHECK) pipeline_commands_add $(MODEL_PIPELINE) pass stuck $(MODEL_COMMANDS) COMMAND_OPS=2 || status=1; \
	$(MODEL_CHECK) pipeline_script $(MODEL_PIPELINE) pass stuck $(MODEL_SCRIPT) || status=1; \
	exit $$status

# each known fault must make the checker report an error
model-bad: model-tools
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	$(MODEL_CHECK_BAD) bad_early_stream_messages $(MODEL_MESSAGES) fail stuttering FAULT=1 || status=1; \
	$(MODEL_CHECK_BAD) bad_apply_outside_boundary $(MODEL_MESSAGES) fail stuttering FAULT=2 AGING=0 ALL_COMMANDS=1 || status=1; \
	$(MODEL_CHECK_BAD) bad_delete_during_update_messages $(MODEL_MESSAGES) fail stuttering FAULT=3 AGING=0 ALL_COMMANDS=1 || status=1; \
	$(MODEL_CHECK_BAD) bad_victim_buffer $(MODEL_PIPELINE) fail stuck FAULT=1 AGING=0 || status=1; \
	$(MODEL_CHECK_BAD) bad_early_stream_pipeline $(MODEL_PIPELINE) fail stuck FAULT=2 AGING=0 || status=1; \
	$(MODEL_CHECK_BAD) bad_late_writeback $(MODEL_PIPELINE) fail stuck FAULT=3 AGING=0 || status=1; \
	$(MODEL_CHECK_BAD) bad_flight_from_commit $(MODEL_PIPELINE) fail stuck FAULT=4 $(MODEL_AGING) || status=1; \
	$(MODEL_CHECK_BAD) bad_unemptied_register $(MODEL_PIPELINE) fail stuck FAULT=5 $(MODEL_COMMANDS_FREE) || status=1; \
	$(MODEL_CHECK_BAD) bad_unheld_aging $(MODEL_PIPELINE) fail stuck FAULT=6 $(MODEL_COMMANDS) COMMAND_OPS=1 || status=1; \
	$(MODEL_CHECK_BAD) bad_add_outside_boundary $(MODEL_PIPELINE) fail stuck FAULT=7 $(MODEL_COMMANDS_FREE) || status=1; \
	$(MODEL_CHECK_BAD) bad_delete_during_stream $(MODEL_PIPELINE) fail stuck FAULT=8 $(MODEL_COMMANDS_FREE) || status=1; \
	$(MODEL_CHECK_BAD) bad_delete_during_update $(MODEL_PIPELINE) fail stuck FAULT=9 $(MODEL_COMMANDS_FREE) || status=1; \
	$(MODEL_CHECK_BAD) bad_undelayed_mask $(MODEL_PIPELINE) fail stuck FAULT=10 $(MODEL_COMMANDS_FREE) || status=1; \
	$(MODEL_CHECK_BAD) bad_never_overtaken $(MODEL_PIPELINE) fail stuck FAULT=11 $(MODEL_COMMANDS_FREE) || status=1; \
	$(MODEL_CHECK_BAD) bad_mask_dropped_at_write $(MODEL_PIPELINE) fail stuck FAULT=12 $(MODEL_COMMANDS_FREE) || status=1; \
	$(MODEL_CHECK_BAD) bad_held_header_of_late_ppdu $(MODEL_PIPELINE) fail stuck FAULT=13 $(MODEL_COMMANDS_FREE) || status=1; \
	$(MODEL_CHECK_BAD) bad_held_header_overtakes $(MODEL_PIPELINE) fail stuck FAULT=14 $(MODEL_COMMANDS_FREE) || status=1; \
	exit $$status
