# START OF THE METAL FIX
# The fix starts from each level's final database of release 1.1, rebuilt into build/LEVEL/final. Its DEF
# must match the digest of run r17's own in fix/start. The DEF is read as it stands, so a missing one
# fails the check instead of starting the layout.
START_LEVELS  := erc_bank erc_seq ozieri_erc
START_DIGESTS := fix/start

define start_level
fix-start-$(1):
	@$(PYTHON) fix/def_digest.py check --def $(BUILD_DIR)/$(1)/final/final.def --digest $(START_DIGESTS)/$(1).digest

.PHONY: fix-start-$(1)
endef
$(foreach level,$(START_LEVELS),$(eval $(call start_level,$(level))))

fix-start: $(addprefix fix-start-,$(START_LEVELS))

# PLANTED START
# The first logic cell of the bank is moved one site (the rows' STEP) to the east in a copy of the DEF,
# and the check must fail naming it. A copy cut short in the nets must fail as unreadable.
START_TEST_DIR := $(BUILD_DIR)/tests/digest

test-fix-start:
	@rm -rf $(START_TEST_DIR) && mkdir -p $(START_TEST_DIR)
	@test -f $(BUILD_DIR)/erc_bank/final/final.def || { echo "test-fix-start: no $(BUILD_DIR)/erc_bank/final/final.def"; exit 1; }
	@awk -v moved=$(START_TEST_DIR)/moved_cell.txt ' \
	  /^ROW / && !site { for (i = 1; i < NF; i++) if ($$i == "STEP") site = $$(i + 1) } \
	  /^COMPONENTS / { inside = 1 } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$1 == "-" && $$3 !~ /^(DECAP|FILLER|TAPCELL)/ && / PLACED \( / { \
	    for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += site; break } \
	    print $$2 > moved; done = 1 } \
	  { print }' $(BUILD_DIR)/erc_bank/final/final.def > $(START_TEST_DIR)/moved.def
	@test -s $(START_TEST_DIR)/moved_cell.txt || { echo "test-fix-start: no cell was moved"; exit 1; }
	@cell=$$(cat $(START_TEST_DIR)/moved_cell.txt); echo "test-fix-start: $$cell moved one site"; \
	  if $(PYTHON) fix/def_digest.py check --def $(START_TEST_DIR)/moved.def --digest $(START_DIGESTS)/erc_bank.digest \
	    > $(START_TEST_DIR)/moved.log 2>&1; then cat $(START_TEST_DIR)/moved.log; echo "test-fix-start: the moved cell passed"; exit 1; fi; \
	  cat $(START_TEST_DIR)/moved.log; \
	  grep -qF -- "COMPONENTS: cell $$cell differs" $(START_TEST_DIR)/moved.log \
	    || { echo "test-fix-start: the check did not name $$cell"; exit 1; }
	@head -n -1000 $(BUILD_DIR)/erc_bank/final/final.def > $(START_TEST_DIR)/cut.def
	@if $(PYTHON) fix/def_digest.py check --def $(START_TEST_DIR)/cut.def --digest $(START_DIGESTS)/erc_bank.digest \
	  > $(START_TEST_DIR)/cut.log 2>&1; then cat $(START_TEST_DIR)/cut.log; echo "test-fix-start: the cut DEF passed"; exit 1; fi
	@cat $(START_TEST_DIR)/cut.log
	@grep -q 'cannot be checked' $(START_TEST_DIR)/cut.log || { echo "test-fix-start: the cut DEF failed for another reason"; exit 1; }
	@echo "test-fix-start: the moved cell and the cut DEF fail as they must"

.PHONY: fix-start test-fix-start

# PLANTED ROUTES
# In the moved case the router shifted a wire of the clock net and of a signal net (n_a) that nothing
# else changed, routed n_c again and freed n_d. The check must fail on both shifts and on n_a alone
# with the clock net allowed, and pass on the base against itself. In the removed case the clock net and
# n_b are gone, and the check must fail on both, and on the clock net alone with n_b in the patch's list.
ROUTE_TEST_DIR := $(BUILD_DIR)/tests/route_check
ROUTE_CASE     := tests/cases/route_check
ROUTE_MOVED    := $(PYTHON) eco/route_diff.py --check --base $(ROUTE_CASE)_base.def --eco $(ROUTE_CASE)_moved.def \
                  --routed $(ROUTE_CASE)_routed.txt --freed $(ROUTE_CASE)_freed.txt
ROUTE_REMOVED  := $(PYTHON) eco/route_diff.py --check --base $(ROUTE_CASE)_base.def --eco $(ROUTE_CASE)_removed.def

test-route-check:
	@rm -rf $(ROUTE_TEST_DIR) && mkdir -p $(ROUTE_TEST_DIR)
	@$(PYTHON) eco/route_diff.py --check --base $(ROUTE_CASE)_base.def --eco $(ROUTE_CASE)_base.def \
	  --report $(ROUTE_TEST_DIR)/base.rpt > $(ROUTE_TEST_DIR)/base.log 2>&1 \
	  || { cat $(ROUTE_TEST_DIR)/base.log; echo "test-route-check: the base fails against itself"; exit 1; }
	@grep '^route_diff: PASS' $(ROUTE_TEST_DIR)/base.rpt || { echo "test-route-check: no verdict for the base"; exit 1; }
	@if $(ROUTE_MOVED) --report $(ROUTE_TEST_DIR)/moved.rpt > $(ROUTE_TEST_DIR)/moved.log 2>&1; then \
	  cat $(ROUTE_TEST_DIR)/moved.log; echo "test-route-check: the moved case passed"; exit 1; fi
	@grep '^route_diff: FAIL nets removed 0, clock nets changed 1, nets moved 1 .*: core_clk (clock, moved), n_a (moved)$$' $(ROUTE_TEST_DIR)/moved.rpt \
	  || { cat $(ROUTE_TEST_DIR)/moved.log; echo "test-route-check: the moved case failed for other reasons"; exit 1; }
	@if $(ROUTE_MOVED) --clock-allowed $(ROUTE_CASE)_clock_allowed.txt --report $(ROUTE_TEST_DIR)/allowed.rpt \
	  > $(ROUTE_TEST_DIR)/allowed.log 2>&1; then \
	  cat $(ROUTE_TEST_DIR)/allowed.log; echo "test-route-check: the moved case passed with the clock net allowed"; exit 1; fi
	@grep '^route_diff: FAIL nets removed 0, clock nets changed 0, nets moved 1 .*: n_a (moved)$$' $(ROUTE_TEST_DIR)/allowed.rpt \
	  || { cat $(ROUTE_TEST_DIR)/allowed.log; echo "test-route-check: the allowed case failed for other reasons"; exit 1; }
	@if $(ROUTE_REMOVED) --report $(ROUTE_TEST_DIR)/removed.rpt > $(ROUTE_TEST_DIR)/removed.log 2>&1; then \
	  cat $(ROUTE_TEST_DIR)/removed.log; echo "test-route-check: the removed case passed"; exit 1; fi
	@grep '^route_diff: FAIL nets removed 2, clock nets changed 0, nets moved 0 .*: core_clk (clock, removed), n_b (removed)$$' \
	  $(ROUTE_TEST_DIR)/removed.rpt \
	  || { cat $(ROUTE_TEST_DIR)/removed.log; echo "test-route-check: the removed case failed for other reasons"; exit 1; }
	@if $(ROUTE_REMOVED) --removed $(ROUTE_CASE)_removed.txt --report $(ROUTE_TEST_DIR)/listed.rpt \
	  > $(ROUTE_TEST_DIR)/listed.log 2>&1; then \
	  cat $(ROUTE_TEST_DIR)/listed.log; echo "test-route-check: the removed case passed with n_b listed"; exit 1; fi
	@grep '^route_diff: FAIL nets removed 1, clock nets changed 0, nets moved 0 .*removed by the patch 1.*: core_clk (clock, removed)$$' \
	  $(ROUTE_TEST_DIR)/listed.rpt \
	  || { cat $(ROUTE_TEST_DIR)/listed.log; echo "test-route-check: the listed case failed for other reasons"; exit 1; }
	@echo "test-route-check: the moved clock and signal wires and the removed nets fail as they must"

.PHONY: test-route-check
