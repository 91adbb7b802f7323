# Ozieri-ERC build: synthesis, layout, checks and sign-off of the bank, sequencer and top

.DEFAULT_GOAL := all
SHELL := /bin/bash

include tools/tools.mk
include flow/layout.mk
include flow/flat_timing.mk
include flow/handoff.mk
include flow/correlate.mk
include protocol/protocol.mk
include checks/checks.mk
include checks/four_state.mk
include tb/coverage.mk
include fix/fix.mk
include fix/bench.mk
include fix/layout.mk
include fix/start.mk
include eco/eco.mk
include eco/bench.mk
include eco/layout.mk

LEVELS  := erc_bank erc_seq ozieri_erc
SIGNOFF ?= signoff
# Whole runs take sign-off's release bars with RELEASE=1, once nothing stands pending
SIGNOFF_RELEASE = $(if $(RELEASE),--release)

.PHONY: all ci signoff own-checks release-checks signoff-function-fix signoff-early signoff-function docs clean power-sources \
	signoff-erc_bank signoff-erc_seq signoff-ozieri_erc

all: layout

# SIGN-OFF
# Each run gets a folder of its own, since a run empties its folder first. The bank is judged early
# on its placed layout, the sequencer and the top on their synthesized netlists.
signoff-function:
	$(SIGNOFF) run signoff/ozieri_erc.toml --only lock,design,bench,mutants --out build/signoff/function

# The fixed RTL of release 1.2, with the runs of its fixes
signoff-function-fix: $(FIX_STAMP) $(FIX_TB_STAMP)
	$(SIGNOFF) run signoff/ozieri_erc.fix.toml --only lock,design,bench --out build/signoff/function.fix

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

# Whole runs, partitions first: the top's check of its levels reads their reports.
signoff-erc_bank: gds-erc_bank layout-check-erc_bank power-sources
	$(SIGNOFF) run signoff/erc_bank.toml $(SIGNOFF_RELEASE) --out build/signoff/erc_bank

signoff-erc_seq: gds-erc_seq layout-check-erc_seq power-sources
	$(SIGNOFF) run signoff/erc_seq.toml $(SIGNOFF_RELEASE) --out build/signoff/erc_seq

signoff-ozieri_erc: gds-ozieri_erc layout-check-ozieri_erc views-erc_bank views-erc_seq power-sources signoff-erc_bank signoff-erc_seq
	$(SIGNOFF) run signoff/ozieri_erc.toml $(SIGNOFF_RELEASE) --out build/signoff/ozieri_erc

# Our own checks on the final netlists and layouts, which the command does not make
own-checks: flat-timing $(addprefix scan-shift-,$(LEVELS)) four-state clock-check layout-check-final cell-count

# Release 1.2 delivers two revisions: the fixed base, a metal fix of release 1.1's routed bank and top
# on their spare cells with release 1.1's sequencer, and the flush-epoch revision laid on the fixed
# base. Each fix stage first holds its start to release 1.1's layout, and fix-start then holds every
# level's, the sequencer's too. Our own checks read the build without rebuilding it, so under make -j
# these steps still run in this order, each with its own steps in parallel.
release-checks: scan-shift-erc_seq layout-check-final-erc_seq fix-cell-count eco-cell-count \
	test-fix-start test-route-check test-clock-shift

signoff: signoff-fix-ozieri_erc fix-start $(FIX_DIR)/ozieri_erc/views/ozieri_erc.lef fix-own-checks fix-checks \
	signoff-eco-ozieri_erc eco-checks eco-own-checks release-checks
.NOTPARALLEL: signoff

# CONTINUOUS INTEGRATION
# Function, coverage and the four-state check on RTL, the bank through global placement with its
# equivalence proof, early sign-off of every level, and the layout check, scan shift simulation and
# coverage check with their planted faults; the bench of the fixed RTL, its runs failing on the
# release-1.1 RTL and its mutants, and the route and clock comparisons with their planted cases.
ci: signoff-function coverage four-state-rtl layout-ci layout-check-erc_bank equiv-erc_bank-placed \
	signoff-early test-layout-check scan-shift-erc_bank-placed test-scan-shift test-coverage \
	signoff-function-fix fix-bench-old fix-mutants test-mutant-rule test-route-check test-clock-shift

# DOCUMENTS
docs:
	@for file in doc/*.rst runs/*.rst; do python3 -m docutils --halt=warning "$$file" /dev/null || exit 1; done

clean:
	rm -rf build/*
