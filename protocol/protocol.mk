PROTOCOL_BUILD   ?= build/protocol
PROTOCOL_THREADS ?= 4
PROTOCOL_TIMEOUT ?= 300
PROTOCOL_MODEL   := protocol/erc_messages.m

# RUNS
# Each run names its constant overrides and what it must report, either
# "No error found" or the property that the overridden design breaks. With
# four threads the first error found can differ between runs, so a variant
# that breaks two properties lists both.
PROTOCOL_RUNS := base strict one_fill \
                 stale_at_trim install_untagged install_old drop_tag tokens_in_stream trim_waits

protocol_set_base             :=
protocol_set_strict           := STRICT_CONSUMER=true
protocol_set_one_fill         := FILLS=1
protocol_set_stale_at_trim    := STALE_AT_ARRIVAL=false
protocol_set_install_untagged := FILLS=1 BACKEND_SKIPS_UNTAGGED=false
protocol_set_install_old      := BACKEND_SKIPS_OLD=false
protocol_set_drop_tag         := CONSUMER_KEEPS_TAG=false
protocol_set_tokens_in_stream := TOKEN_STORE=false STRICT_CONSUMER=true
protocol_set_trim_waits       := TRIM_NEVER_WAITS=false

protocol_expect_base             := No error found
protocol_expect_strict           := No error found
protocol_expect_one_fill         := No error found
protocol_expect_stale_at_trim    := no index entry holds data fetched before an invalidate
protocol_expect_install_untagged := no index entry holds data fetched before an invalidate
protocol_expect_install_old      := fetch finds no fill for its tag|no index entry holds data fetched before an invalidate
protocol_expect_drop_tag         := pending descriptor for a tag whose completion was dropped
protocol_expect_tokens_in_stream := deadlock
protocol_expect_trim_waits       := deadlock

.PHONY: model
model: $(addprefix $(PROTOCOL_BUILD)/,$(addsuffix .pass,$(PROTOCOL_RUNS)))
	@echo "model: $(words $(PROTOCOL_RUNS) $(PIPELINE_RUNS)) runs as expected"

# A time-out, a crash or an unexpected report fails the run.
$(PROTOCOL_BUILD)/%.pass: $(PROTOCOL_MODEL) protocol/protocol.mk
	@mkdir -p $(PROTOCOL_BUILD)
	@rm -f $@
	cp $(PROTOCOL_MODEL) $(PROTOCOL_BUILD)/$*.m
	for setting in $(protocol_set_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(PROTOCOL_BUILD)/$*.m || exit 1; \
	  sed -i "s/^  $$name: [A-Za-z0-9]*;/  $$name: $$value;/" $(PROTOCOL_BUILD)/$*.m; \
	done
	rumur --threads $(PROTOCOL_THREADS) --deadlock-detection stuck \
	  --output $(PROTOCOL_BUILD)/$*.c $(PROTOCOL_BUILD)/$*.m
	gcc -std=c11 -O2 -mcx16 -o $(PROTOCOL_BUILD)/$* $(PROTOCOL_BUILD)/$*.c -lpthread
	status=0; timeout $(PROTOCOL_TIMEOUT) $(PROTOCOL_BUILD)/$* > $(PROTOCOL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: timed out after $(PROTOCOL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -gt 1 ]; then echo "$*: checker exited with $$status"; exit 1; fi; \
	if ! grep -q -E "$(protocol_expect_$*)" $(PROTOCOL_BUILD)/$*.log; then \
	  echo "$*: expected '$(protocol_expect_$*)', see $(PROTOCOL_BUILD)/$*.log"; exit 1; fi; \
	if [ "$(protocol_expect_$*)" != "No error found" ] && grep -q -F "No error found" $(PROTOCOL_BUILD)/$*.log; then \
	  echo "$*: expected a failure, see $(PROTOCOL_BUILD)/$*.log"; exit 1; fi
	@grep "states," $(PROTOCOL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
	@touch $@

# PIPELINE RUNS
# The cycle model of the bank, hub and sequencer, with the same checks.
PIPELINE_BUILD := $(PROTOCOL_BUILD)/pipeline
PIPELINE_MODEL := protocol/erc_pipeline.m
PIPELINE_RUNS  := base drain stalled plain \
                  read_before_write_install read_before_write_invalidate \
                  token_early stale_late alloc_late tokens_in_stream

model: $(addprefix $(PIPELINE_BUILD)/,$(addsuffix .pass,$(PIPELINE_RUNS)))

pipeline_set_base                         := CHECK_DRAIN=false
pipeline_set_drain                        := LINE=1
pipeline_set_stalled                      := STALLED=true LINE=1
pipeline_set_plain                        := WRITES=0 PLAINS=2 LINE=1 CHECK_DRAIN=false
pipeline_set_read_before_write_install    := READ_AFTER_WRITE=false WRITES=0 PLAINS=2 LINE=1 CHECK_DRAIN=false
pipeline_set_read_before_write_invalidate := READ_AFTER_WRITE=false CHECK_DRAIN=false
pipeline_set_token_early                  := TOKEN_AFTER_READS=false CHECK_DRAIN=false
pipeline_set_stale_late                   := STALE_NEXT_CYCLE=false CHECK_DRAIN=false
pipeline_set_alloc_late                   := ALLOC_NEXT_CYCLE=false CHECK_DRAIN=false
pipeline_set_tokens_in_stream             := TOKEN_STORE=false STALLED=true LINE=1

pipeline_expect_base                         := No error found
pipeline_expect_drain                        := No error found
pipeline_expect_stalled                      := No error found
pipeline_expect_plain                        := No error found
pipeline_expect_read_before_write_install    := ways never overlap
pipeline_expect_read_before_write_invalidate := no index entry holds data fetched before an invalidate
pipeline_expect_token_early                  := a fill is freed only after every lookup that read the set
pipeline_expect_stale_late                   := no index entry holds data fetched before an invalidate
pipeline_expect_alloc_late                   := a fill tag is reused only after its fill was freed
pipeline_expect_tokens_in_stream             := no deadlock

$(PIPELINE_BUILD)/%.pass: $(PIPELINE_MODEL) protocol/protocol.mk
	@mkdir -p $(PIPELINE_BUILD)
	@rm -f $@
	cp $(PIPELINE_MODEL) $(PIPELINE_BUILD)/$*.m
	for setting in $(pipeline_set_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(PIPELINE_BUILD)/$*.m || exit 1; \
	  sed -i "s/^  $$name: [A-Za-z0-9]*;/  $$name: $$value;/" $(PIPELINE_BUILD)/$*.m; \
	done
	rumur --threads $(PROTOCOL_THREADS) --deadlock-detection stuck \
	  --output $(PIPELINE_BUILD)/$*.c $(PIPELINE_BUILD)/$*.m
	gcc -std=c11 -O2 -mcx16 -o $(PIPELINE_BUILD)/$* $(PIPELINE_BUILD)/$*.c -lpthread
	status=0; timeout $(PROTOCOL_TIMEOUT) $(PIPELINE_BUILD)/$* > $(PIPELINE_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "pipeline $*: timed out after $(PROTOCOL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -gt 1 ]; then echo "pipeline $*: checker exited with $$status"; exit 1; fi; \
	if ! grep -q -F "$(pipeline_expect_$*)" $(PIPELINE_BUILD)/$*.log; then \
	  echo "pipeline $*: expected '$(pipeline_expect_$*)', see $(PIPELINE_BUILD)/$*.log"; exit 1; fi; \
	if [ "$(pipeline_expect_$*)" != "No error found" ] && grep -q -F "No error found" $(PIPELINE_BUILD)/$*.log; then \
	  echo "pipeline $*: expected a failure, see $(PIPELINE_BUILD)/$*.log"; exit 1; fi
	@grep "states," $(PIPELINE_BUILD)/$*.log | sed 's/^[[:space:]]*/pipeline $*: /'
	@touch $@
