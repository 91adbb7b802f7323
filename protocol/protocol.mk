PROTOCOL_BUILD   ?= build/protocol
PROTOCOL_THREADS ?= 4
PROTOCOL_TIMEOUT ?= 300
PROTOCOL_MODEL   := protocol/erc_messages.m

# RUNS
# Each run names its constant overrides and what it must report, either
# "No error found" or the property that the overridden design breaks.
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
protocol_expect_install_old      := fetch finds no fill for its tag
protocol_expect_drop_tag         := pending descriptor for a tag whose completion was dropped
protocol_expect_tokens_in_stream := deadlock
protocol_expect_trim_waits       := deadlock

.PHONY: model
model: $(addprefix $(PROTOCOL_BUILD)/,$(addsuffix .pass,$(PROTOCOL_RUNS)))
	@echo "model: $(words $(PROTOCOL_RUNS)) runs as expected"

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
	if ! grep -q -F "$(protocol_expect_$*)" $(PROTOCOL_BUILD)/$*.log; then \
	  echo "$*: expected '$(protocol_expect_$*)', see $(PROTOCOL_BUILD)/$*.log"; exit 1; fi; \
	if [ "$(protocol_expect_$*)" != "No error found" ] && grep -q -F "No error found" $(PROTOCOL_BUILD)/$*.log; then \
	  echo "$*: expected a failure, see $(PROTOCOL_BUILD)/$*.log"; exit 1; fi
	@grep "states," $(PROTOCOL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
	@touch $@
