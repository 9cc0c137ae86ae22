MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CC      := cc -std=c11 -O2 -mcx16

# The runs under MODEL_MUST_FAIL plant a known fault and pass only when the
# model reports the expected error. They search on one thread without
# symmetry reduction, so their logs hold the shortest trace with plain names.
MODEL_MUST_PASS := messages restore tracker clears
MODEL_MUST_FAIL := messages_no_unchecked_clear messages_no_table_clear \
                   messages_no_sequence_clear messages_no_cache_clear \
                   restore_late_installs tracker_no_bypass \
                   tracker_clear_after_events tracker_clear_after_response \
                   clears_sequence_early clears_sequence_late \
                   clears_format_early clears_format_late \
                   clears_framing_early clears_framing_late

# SOURCES AND EDITS
messages_source                    := model/tld_messages.m
messages_edit                      := -e ''
messages_no_unchecked_clear_source := model/tld_messages.m
messages_no_unchecked_clear_edit   := -e 's/^  UNCHECKED_CLEAR: true;/  UNCHECKED_CLEAR: false;/'
messages_no_unchecked_clear_expect := latency result pairs a response with another request
messages_no_table_clear_source     := model/tld_messages.m
messages_no_table_clear_edit       := $(messages_edit) \
                                      -e 's/^  LOSS_CLEARS_TABLE: true;/  LOSS_CLEARS_TABLE: false;/'
messages_no_table_clear_expect     := latency result pairs a response with another request
messages_no_sequence_clear_source  := model/tld_messages.m
messages_no_sequence_clear_edit    := $(messages_edit) \
                                      -e 's/^  SEQUENCE_CLEAR: true;/  SEQUENCE_CLEAR: false;/'
messages_no_sequence_clear_expect  := lookup restored a stale address
messages_no_cache_clear_source     := model/tld_messages.m
messages_no_cache_clear_edit       := $(messages_edit) \
                                      -e 's/^    clear_cache();$$/    link_fault := true;/'
messages_no_cache_clear_expect     := lookup restored a stale address

restore_source                     := model/tld_pipeline.m
restore_edit                       := -e ''
restore_late_installs_source       := model/tld_pipeline.m
restore_late_installs_edit         := -e 's/cycle: 4..7;/cycle: 4..11;/' \
                                      -e '/& f.header\[j\].install & f.header\[j\].stream = b then/{n;s/4 + k/8 + k/}'
restore_late_installs_expect       := lookup restored a wrong address

tracker_source                     := model/tld_pipeline.m
tracker_edit                       := -e 's/^  UNIT: RESTORE;/  UNIT: TRACKER;/'
tracker_no_bypass_source           := model/tld_pipeline.m
tracker_no_bypass_edit             := $(tracker_edit) \
                                      -e 's/next_read.bypass := write_buffer.valid & write_buffer.tag = t;/next_read.bypass := false;/'
tracker_no_bypass_expect           := tag macro reads and writes one row in one cycle without the bypass
tracker_clear_after_events_source  := model/tld_pipeline.m
tracker_clear_after_events_edit    := $(tracker_edit) \
                                      -e 's/^  TABLE_CLEAR: BEFORE_EVENTS;/  TABLE_CLEAR: AFTER_EVENTS;/'
tracker_clear_after_events_expect  := request lost to a table clear in its own cycle
tracker_clear_after_response_source := model/tld_pipeline.m
tracker_clear_after_response_edit  := $(tracker_edit) \
                                      -e 's/^  TABLE_CLEAR: BEFORE_EVENTS;/  TABLE_CLEAR: AFTER_RESPONSE;/'
tracker_clear_after_response_expect := latency result pairs a response with a request older than a table clear

clears_source                      := model/tld_pipeline.m
clears_edit                        := -e 's/^  UNIT: RESTORE;/  UNIT: CLEAR_TIMING;/'
clears_early                       := table clear acts before the tag event of a header ahead of its loss
clears_late                        := tag event acts before the table clear of a loss ahead of it
clears_sequence_early_source       := model/tld_pipeline.m
clears_sequence_early_edit         := $(clears_edit) -e 's/^  SEQUENCE_CLEAR_CYCLE: 3;/  SEQUENCE_CLEAR_CYCLE: 2;/'
clears_sequence_early_expect       := $(clears_early)
clears_sequence_late_source        := model/tld_pipeline.m
clears_sequence_late_edit          := $(clears_edit) -e 's/^  SEQUENCE_CLEAR_CYCLE: 3;/  SEQUENCE_CLEAR_CYCLE: 4;/'
clears_sequence_late_expect        := $(clears_late)
clears_format_early_source         := model/tld_pipeline.m
clears_format_early_edit           := $(clears_edit) -e 's/^  FORMAT_CLEAR_CYCLE: 7;/  FORMAT_CLEAR_CYCLE: 6;/'
clears_format_early_expect         := $(clears_early)
clears_format_late_source          := model/tld_pipeline.m
clears_format_late_edit            := $(clears_edit) -e 's/^  FORMAT_CLEAR_CYCLE: 7;/  FORMAT_CLEAR_CYCLE: 8;/'
clears_format_late_expect          := $(clears_late)
clears_framing_early_source        := model/tld_pipeline.m
clears_framing_early_edit          := $(clears_edit) -e 's/^  FRAMING_CLEAR_CYCLE: 6;/  FRAMING_CLEAR_CYCLE: 5;/'
clears_framing_early_expect        := $(clears_early)
clears_framing_late_source         := model/tld_pipeline.m
clears_framing_late_edit           := $(clears_edit) -e 's/^  FRAMING_CLEAR_CYCLE: 6;/  FRAMING_CLEAR_CYCLE: 7;/'
clears_framing_late_expect         := $(clears_late)

# VERIFIERS
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%

$(MODEL_BUILD)/%.m: model/tld_messages.m model/tld_pipeline.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed $($*_edit) $($*_source) > $@
	$(if $(subst -e '',,$($*_edit)),@! cmp -s $($*_source) $@ || { echo "$*: the edit changed nothing"; rm $@; exit 1; })

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.m
	rumur $(if $($*_expect),--threads 1 --symmetry-reduction off,--threads $(MODEL_THREADS)) --output $@.c $<
	$(MODEL_CC) -o $@ $@.c -lpthread

# RUNS
.PHONY: model $(addprefix model-,$(MODEL_MUST_PASS) $(MODEL_MUST_FAIL))

model: $(addprefix model-,$(MODEL_MUST_PASS) $(MODEL_MUST_FAIL))

$(addprefix model-,$(MODEL_MUST_PASS)): model-%: $(MODEL_BUILD)/%
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $<.log 2>&1; status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -h 'states,' $<.log)"; \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_LIMIT) s"; exit 1; fi; \
	grep -q 'No error found' $<.log && [ $$status -eq 0 ] || { grep -A3 'error trace' $<.log; exit 1; }

$(addprefix model-,$(MODEL_MUST_FAIL)): model-%: $(MODEL_BUILD)/%
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $<.log 2>&1; status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s, expected error: $($*_expect)"; \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_LIMIT) s"; exit 1; fi; \
	grep -q '$($*_expect)' $<.log || { echo "$*: expected error not reported"; exit 1; }
