# Ozieri-ERC build: synthesis, layout, checks and sign-off of the bank, sequencer and top

.DEFAULT_GOAL := all
SHELL := /bin/bash

include tools/tools.mk
include flow/layout.mk
include flow/flat_timing.mk
include flow/handoff.mk
include flow/correlate.mk
include flow/cycle.mk
include protocol/protocol.mk
include checks/checks.mk
include checks/four_state.mk
include tb/coverage.mk
include checks/bench.mk
include eco/eco.mk
include eco/bench.mk
include eco/layout.mk
include eco/compare.mk

LEVELS  := erc_bank erc_seq ozieri_erc
SIGNOFF ?= signoff
# Whole runs take sign-off's release bars with RELEASE=1, once nothing stands pending
SIGNOFF_RELEASE = $(if $(RELEASE),--release)

.PHONY: all ci signoff signoff-verdicts own-checks release-checks signoff-early signoff-function docs clean power-sources \
	signoff-erc_bank signoff-erc_seq signoff-ozieri_erc

all: layout

# SIGN-OFF
# Each run gets a folder of its own, since a run empties its folder first. The bank is judged early
# on its placed layout, the sequencer and the top on their synthesized netlists.
signoff-function: grade-bench
	$(SIGNOFF) run signoff/ozieri_erc.toml --only lock,design,bench,mutants --out build/signoff/function

signoff-early-erc_bank: build/erc_bank/place/placed.def
	$(SIGNOFF) run signoff/erc_bank.toml --early $< --out build/signoff/erc_bank.early

signoff-early-erc_seq: build/erc_seq/synth/synth.v
	$(SIGNOFF) run signoff/erc_seq.toml --early $< --out build/signoff/erc_seq.early

signoff-early-ozieri_erc: build/ozieri_erc/synth/synth.v
	$(SIGNOFF) run signoff/ozieri_erc.toml --early $< -D partitions=rtl --out build/signoff/ozieri_erc.early

signoff-early: $(addprefix signoff-early-,$(LEVELS))

# Feed points of every level's IR check. A partition is fed at the top's via stacks, so its run
# waits for the routed top.
power-sources: build/ozieri_erc/final/final.def views-erc_bank views-erc_seq
	python3 signoff/power_sources.py

# $(call signoff_run,CONFIG,FOLDER) runs a whole sign-off and keeps its exit status beside the folder.
# Within make signoff a level that does not pass lets the run go on, so that every level and revision
# gets its verdict, and signoff-verdicts fails the run at the end.
signoff_run = rm -f $2.exit; $(SIGNOFF) run $1 $(SIGNOFF_RELEASE) --out $2; status=$$?; echo $$status > $2.exit; \
	test $$status -eq 0 || { test -n "$(SIGNOFF_KEEP_GOING)" && echo "$1: exit $$status, the run goes on"; }
SIGNOFF_FOLDERS := $(addprefix build/signoff/,erc_bank erc_seq ozieri_erc erc_bank.eco ozieri_erc.eco)

# Whole runs, partitions first: the top's check of its levels reads their reports.
signoff-erc_bank: gds-erc_bank layout-check-erc_bank power-sources grade-bench
	@$(call signoff_run,signoff/erc_bank.toml,build/signoff/erc_bank)

signoff-erc_seq: gds-erc_seq layout-check-erc_seq power-sources grade-bench
	@$(call signoff_run,signoff/erc_seq.toml,build/signoff/erc_seq)

signoff-ozieri_erc: gds-ozieri_erc layout-check-ozieri_erc views-erc_bank views-erc_seq power-sources signoff-erc_bank signoff-erc_seq \
	grade-bench
	@$(call signoff_run,signoff/ozieri_erc.toml,build/signoff/ozieri_erc)

signoff-verdicts:
	@failed=0; for folder in $(SIGNOFF_FOLDERS); do \
	  if [ ! -f $$folder.exit ]; then echo "$$folder: no sign-off run"; failed=1; \
	  else echo "$$folder: exit $$(cat $$folder.exit), $$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	    $$folder/report.json 2>/dev/null || echo 'no report')"; \
	    test "$$(cat $$folder.exit)" = 0 || failed=1; fi; \
	done; exit $$failed

# Our own checks on the final netlists and layouts, which the command does not make
own-checks: flat-timing $(addprefix scan-shift-,$(LEVELS)) four-state clock-check layout-check-final cell-count metal-gaps

# Planted cases that need the routed layouts
release-checks: eco-cell-count test-clock-check test-link-credit

# The whole run: every level of the base rebuilt to GDS and signed off, the flush-epoch revision laid on
# its routed bank and top and signed off, then our own checks of both. The checks read the build without
# depending on it, so under make -j these steps still run in this order.
signoff: SIGNOFF_KEEP_GOING = 1
signoff: signoff-ozieri_erc views-ozieri_erc own-checks signoff-eco-ozieri_erc eco-checks eco-own-checks \
	release-checks fix-mutants eco-mutants signoff-verdicts
.NOTPARALLEL: signoff

# CONTINUOUS INTEGRATION
# Function, coverage of every run and the four-state check on RTL, the bank through global placement
# with its equivalence proof, early sign-off of every level, and the layout check, scan shift
# simulation and coverage check with their planted faults; the mutants of the scrub and decode rules
# and of the flush epoch, and the planted cases of the mutant rules, the pending figures, the route
# and clock comparisons, the branch wires, the held route, the trunk rule, the bench patch and the
# metal gaps.
ci: signoff-function bench-coverage four-state-rtl layout-ci layout-check-erc_bank equiv-erc_bank-placed \
	signoff-early test-layout-check scan-shift-erc_bank-placed test-scan-shift test-coverage \
	fix-mutants eco-mutants test-mutant-rule test-route-check test-clock-shift test-branch-wire test-held-kept \
	test-trunk-rule test-grade-bench test-metal-gaps

# DOCUMENTS
docs:
	@for file in doc/*.rst runs/*.rst; do python3 -m docutils --halt=warning "$$file" /dev/null || exit 1; done

clean:
	rm -rf build/*
