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

ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/ozieri_erc/final/final.v
FLAT_TOP_SPEF    ?= $(BUILD_DIR)/ozieri_erc/final/final.spef
else
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/top_$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF    ?= $(FLAT_DIR)/top_$(FLAT_TOP_STAGE).spef
endif

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_EXITS    := $(addprefix $(FLAT_DIR)/,$(addsuffix .exit,$(FLAT_SESSIONS)))

FLAT_ENV = LEVEL=ozieri_erc BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	SDC_FILE=$(FLAT_SDC) FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF)

.PHONY: flat-timing flat-timing-sessions FORCE

# A session that fails leaves its exit status for the summary, so that every session is reported.
$(FLAT_DIR)/%.exit: FORCE
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: $*"
	@$(FLAT_ENV) SIGNOFF_MODE=$(firstword $(subst _, ,$*)) CORNERS=$(lastword $(subst _, ,$*)) \
	  FLAT_REPORT=$(FLAT_DIR)/$*.rpt timeout $(FLAT_TIMEOUT) $(PNR) flow/flat_timing.tcl \
	  > $(FLAT_DIR)/$*.log 2>&1; echo $$? > $@

# The fast corner of a mode waits for its slow one, so that no more than two sessions ever run at once.
$(foreach mode,$(FLAT_MODES),$(eval $(FLAT_DIR)/$(mode)_fast.exit: | $(FLAT_DIR)/$(mode)_slow.exit))

flat-timing-sessions: $(FLAT_EXITS)

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.exit $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.log
	@if [ "$(FLAT_TOP_STAGE)" != final ]; then \
	  echo "flat timing: top stand-in from $(FLAT_TOP_STAGE)"; \
	  rm -f $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF); \
	  $(FLAT_ENV) timeout $(FLAT_TIMEOUT) $(PNR) flow/flat_top.tcl > $(FLAT_DIR)/top_$(FLAT_TOP_STAGE).log 2>&1 \
	    || { echo "flat timing: the stand-in failed"; tail -n 5 $(FLAT_DIR)/top_$(FLAT_TOP_STAGE).log; }; \
	fi
	@$(MAKE) --no-print-directory -j2 flat-timing-sessions
	@$(PYTHON) flow/flat_summary.py --folder $(FLAT_DIR) --stage $(FLAT_TOP_STAGE) --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) --max-unread $(FLAT_MAX_UNREAD) \
	  $(foreach part,$(PARTITIONS),--partition-report $(part) $(BUILD_DIR)/$(part)/reports/final_timing.rpt) \
	  --top-report $(BUILD_DIR)/ozieri_erc/reports/$(FLAT_TOP_STAGE)_timing.rpt --output $(FLAT_DIR)/summary.rpt
