# Flat timing of the top, each partition instance on its own routed netlist and SPEF, one corner a
# session. It reads what the layout left in the build folder and never rebuilds it.
# FLAT_TOP_STAGE = grt (or cts) times the top on a netlist and estimated wires written from that
# stage's database, until the top has its final netlist and SPEF.

FLAT_TOP_STAGE  ?= final
FLAT_MODES      ?= func shift
FLAT_CORNERS    ?= slow fast
FLAT_MAX_UNREAD ?= 10
FLAT_TIMEOUT    ?= 900
FLAT_DIR        ?= $(BUILD_DIR)/ozieri_erc/flat
FLAT_SDC        ?= constraints/ozieri_erc.sdc
FLAT_PARTITION_SDC_DIR ?= constraints

ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/ozieri_erc/final/final.v
FLAT_TOP_SPEF    ?= $(BUILD_DIR)/ozieri_erc/final/final.spef
else
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/top_$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF    ?= $(FLAT_DIR)/top_$(FLAT_TOP_STAGE).spef
endif

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_EXITS    := $(addprefix $(FLAT_DIR)/,$(addsuffix .exit,$(FLAT_SESSIONS)))

# Link input hold is compared endpoint by endpoint with each partition alone at these corners, where
# the flat run times them too.
FLAT_ALONE_CORNERS ?= fast
FLAT_LINK_HOLD_CORNERS := $(filter $(FLAT_ALONE_CORNERS),$(FLAT_CORNERS))
FLAT_ALONE_EXITS := $(foreach part,$(PARTITIONS),$(foreach mode,$(FLAT_MODES), \
  $(foreach corner,$(FLAT_LINK_HOLD_CORNERS),$(FLAT_DIR)/alone/$(part)/$(mode)_$(corner).exit)))

FLAT_ENV = LEVEL=ozieri_erc BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	SDC_FILE=$(FLAT_SDC) FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SDC_DIR=$(FLAT_PARTITION_SDC_DIR)

.PHONY: flat-timing flat-timing-sessions flat-timing-summary test-flat-timing FORCE

# A session that fails leaves its exit status for the summary, so that every session is reported.
$(FLAT_DIR)/%.exit: FORCE
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: $*"
	@$(FLAT_ENV) SIGNOFF_MODE=$(firstword $(subst _, ,$*)) CORNERS=$(lastword $(subst _, ,$*)) \
	  FLAT_REPORT=$(FLAT_DIR)/$*.rpt FLAT_LINK_HOLD=$(FLAT_DIR)/$*.link_hold \
	  timeout $(FLAT_TIMEOUT) $(PNR) flow/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; echo $$? > $@

# Each partition alone on its final netlist, SPEF and own SDC, one mode and corner a session
$(FLAT_ALONE_EXITS): $(FLAT_DIR)/alone/%.exit: FORCE
	@mkdir -p $(@D)
	@echo "flat timing: $(patsubst %/,%,$(dir $*)) alone, $(notdir $*)"
	@LEVEL=$(patsubst %/,%,$(dir $*)) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FILE=$(FLAT_PARTITION_SDC_DIR)/$(patsubst %/,%,$(dir $*)).sdc \
	  SIGNOFF_MODE=$(firstword $(subst _, ,$(notdir $*))) CORNERS=$(lastword $(subst _, ,$(notdir $*))) \
	  LINK_HOLD_FILE=$(FLAT_DIR)/alone/$*.link_hold timeout $(FLAT_TIMEOUT) $(PNR) flow/flat_alone.tcl \
	  > $(FLAT_DIR)/alone/$*.log 2>&1; echo $$? > $@

# The fast corner of a mode waits for its slow one, so that no more than two sessions ever run at once.
$(foreach mode,$(FLAT_MODES),$(eval $(FLAT_DIR)/$(mode)_fast.exit: | $(FLAT_DIR)/$(mode)_slow.exit))

flat-timing-sessions: $(FLAT_EXITS) $(FLAT_ALONE_EXITS)

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -rf $(FLAT_DIR)/*.exit $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.log $(FLAT_DIR)/*.link_hold $(FLAT_DIR)/alone
	@if [ "$(FLAT_TOP_STAGE)" != final ]; then \
	  echo "flat timing: top stand-in from $(FLAT_TOP_STAGE)"; \
	  rm -f $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF); \
	  $(FLAT_ENV) timeout $(FLAT_TIMEOUT) $(PNR) flow/flat_top.tcl > $(FLAT_DIR)/top_$(FLAT_TOP_STAGE).log 2>&1 \
	    || { echo "flat timing: the stand-in failed"; tail -n 5 $(FLAT_DIR)/top_$(FLAT_TOP_STAGE).log; \
	         rm -f $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF); }; \
	fi
	@$(MAKE) --no-print-directory -j2 flat-timing-sessions
	@$(MAKE) --no-print-directory flat-timing-summary

# Reads the sessions' results as they stand, so it can run again on its own.
flat-timing-summary:
	@$(PYTHON) flow/flat_summary.py --folder $(FLAT_DIR) --stage $(FLAT_TOP_STAGE) --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) --max-unread $(FLAT_MAX_UNREAD) \
	  $(foreach part,$(PARTITIONS),--partition-report $(part) $(BUILD_DIR)/$(part)/reports/final_timing.rpt) \
	  --top-report $(BUILD_DIR)/ozieri_erc/reports/$(FLAT_TOP_STAGE)_timing.rpt \
	  --partitions $(PARTITIONS) --link-hold-corners $(FLAT_LINK_HOLD_CORNERS) \
	  --link-hold-output $(FLAT_DIR)/link_hold.rpt --output $(FLAT_DIR)/summary.rpt

# PLANTED FAULTS
# The check must fail on a core clock cut from 1250 to 1100 ps, on a partition SPEF that is missing,
# on one that names 20 nets the netlist lacks, on bank constraints that take 60 ps of hold credit
# at their link inputs, and on link hold listings of the partitions alone that are cut short or
# missing. Each runs the functional mode in a folder of its own, the credit and the listings at the
# fast corner and the rest at the slow one, the SPEF cases on a build folder of links with the
# sequencer's SPEF changed. The listings are spoilt after a run of their own, whatever its verdict,
# and the summary runs again on them.
FLAT_TEST_DIR := $(BUILD_DIR)/ozieri_erc/flat_test

define flat_test_build
	mkdir -p $1/erc_seq/final $1/ozieri_erc
	ln -s $(abspath $(BUILD_DIR)/erc_bank) $1/erc_bank
	ln -s $(abspath $(BUILD_DIR)/erc_seq/final/final.v) $1/erc_seq/final/final.v
	for entry in $(BUILD_DIR)/ozieri_erc/*; do \
	  case $$entry in */flat|*/flat_*) ;; *) ln -s $$(realpath $$entry) $1/ozieri_erc/ ;; esac; \
	done
endef

flat_test_run = ! $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow $2 > $1.out

test-flat-timing:
	@rm -rf $(FLAT_TEST_DIR) && mkdir -p $(FLAT_TEST_DIR)/short_clock
	sed -E 's/\<1250\>/1100/g' $(FLAT_SDC) > $(FLAT_TEST_DIR)/short_clock/ozieri_erc.sdc
	! cmp -s $(FLAT_SDC) $(FLAT_TEST_DIR)/short_clock/ozieri_erc.sdc
	$(call flat_test_run,$(FLAT_TEST_DIR)/short_clock,FLAT_DIR=$(FLAT_TEST_DIR)/short_clock FLAT_SDC=$(FLAT_TEST_DIR)/short_clock/ozieri_erc.sdc)
	grep -q '^flat timing: FAIL' $(FLAT_TEST_DIR)/short_clock/summary.rpt
	grep -q 'func_slow: setup missed' $(FLAT_TEST_DIR)/short_clock/summary.rpt

	$(call flat_test_build,$(FLAT_TEST_DIR)/missing_spef)
	$(call flat_test_run,$(FLAT_TEST_DIR)/missing_spef,BUILD_DIR=$(FLAT_TEST_DIR)/missing_spef)
	grep -q '^flat timing: FAIL' $(FLAT_TEST_DIR)/missing_spef/ozieri_erc/flat/summary.rpt
	grep -q 'missing input .*erc_seq/final/final.spef' $(FLAT_TEST_DIR)/missing_spef/ozieri_erc/flat/summary.rpt

	$(call flat_test_build,$(FLAT_TEST_DIR)/unread_spef)
	sed -E 's/^(\*[0-9]+) _000([12][0-9])_$$/\1 lost_\2/' $(BUILD_DIR)/erc_seq/final/final.spef \
	  > $(FLAT_TEST_DIR)/unread_spef/erc_seq/final/final.spef
	$(call flat_test_run,$(FLAT_TEST_DIR)/unread_spef,BUILD_DIR=$(FLAT_TEST_DIR)/unread_spef)
	grep -q '^flat timing: FAIL' $(FLAT_TEST_DIR)/unread_spef/ozieri_erc/flat/summary.rpt
	grep -Eq 'func_slow: [0-9]+ nets unread or without parasitics' $(FLAT_TEST_DIR)/unread_spef/ozieri_erc/flat/summary.rpt

	mkdir -p $(FLAT_TEST_DIR)/credit
	cp constraints/erc_seq.sdc $(FLAT_TEST_DIR)/credit/
	sed -E 's/-min 20 \$$link_inputs/-min 60 $$link_inputs/' constraints/erc_bank.sdc > $(FLAT_TEST_DIR)/credit/erc_bank.sdc
	! cmp -s constraints/erc_bank.sdc $(FLAT_TEST_DIR)/credit/erc_bank.sdc
	! $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=fast FLAT_DIR=$(FLAT_TEST_DIR)/credit \
	  FLAT_PARTITION_SDC_DIR=$(FLAT_TEST_DIR)/credit > $(FLAT_TEST_DIR)/credit.out
	grep -q '^flat timing: FAIL' $(FLAT_TEST_DIR)/credit/summary.rpt
	grep -q 'earliest link input' $(FLAT_TEST_DIR)/credit/summary.rpt
	grep -Eq '^func fast: [0-9]+ endpoints, [1-9][0-9]* more optimistic alone' $(FLAT_TEST_DIR)/credit/summary.rpt

	$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=fast FLAT_DIR=$(FLAT_TEST_DIR)/listings \
	  > $(FLAT_TEST_DIR)/listings.out || true
	grep -Eq '^func fast: [1-9][0-9]* endpoints' $(FLAT_TEST_DIR)/listings/summary.rpt
	head -n 100 $(FLAT_TEST_DIR)/listings/alone/erc_bank/func_fast.link_hold > $(FLAT_TEST_DIR)/listings/cut
	mv $(FLAT_TEST_DIR)/listings/cut $(FLAT_TEST_DIR)/listings/alone/erc_bank/func_fast.link_hold
	rm $(FLAT_TEST_DIR)/listings/alone/erc_seq/func_fast.link_hold
	! $(MAKE) --no-print-directory flat-timing-summary FLAT_MODES=func FLAT_CORNERS=fast FLAT_DIR=$(FLAT_TEST_DIR)/listings \
	  >> $(FLAT_TEST_DIR)/listings.out
	grep -q '^flat timing: FAIL' $(FLAT_TEST_DIR)/listings/summary.rpt
	grep -q 'erc_bank/func_fast.link_hold: truncated' $(FLAT_TEST_DIR)/listings/summary.rpt
	grep -q 'missing report .*erc_seq/func_fast.link_hold' $(FLAT_TEST_DIR)/listings/summary.rpt
	@echo "test-flat-timing: all six planted faults reported FAIL"
