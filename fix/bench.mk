# METAL FIX BENCH
# fix/tb.patch is applied to a copy of tb/ in build/fix/tb, and that bench runs on the fixed RTL in
# build/fix/rtl: every run of the design description, then the runs of the scrub and the decode.
# make fix-bench runs them all, make fix-bench-NAME one of them. The flush-epoch bench is patched
# onto this copy.
FIX_DIR      ?= build/fix
FIX_RTL      ?= $(FIX_DIR)/rtl
FIX_STAMP    ?= $(FIX_RTL)/.patched
FIX_DESIGN   := designs/ozieri_erc.json
FIX_TB_PATCH := fix/tb.patch
FIX_TB       := $(FIX_DIR)/tb
FIX_TB_STAMP := $(FIX_TB)/.patched
FIX_RUNS     := $(FIX_DIR)/tb_runs
FIX_SECONDS  ?= 120
FIX_FAULT    := ^BENCH FAIL|(^|\W)Error\b|Assertion failed

# Runs as NAME|PLUSARGS, with commas between the plusargs
FIX_BASE_RUNS := $(shell $(PYTHON) -c "import json; d = json.load(open('$(FIX_DESIGN)')); \
                   print(' '.join(a.split()[0][6:] + '|' + ','.join(a.split()) for a in d['bench']['plusargs']))")
FIX_NEW_RUNS  := fix_scrub|+test=fix_scrub,+seed=30 fix_decode|+test=fix_decode,+seed=31
FIX_PERIOD    := $(shell $(PYTHON) -c "import json; print(json.load(open('$(FIX_DESIGN)'))['clocks'][0]['period_ns'])")

fix_comma  := ,
fix_name    = $(word 1,$(subst |, ,$(1)))
fix_args    = $(subst $(fix_comma), ,$(word 2,$(subst |, ,$(1))))

# PATCHED BENCH
# tb/ is frozen with the release-1.1 RTL, so the patch must apply exactly, as the RTL's does.
$(FIX_TB_STAMP): $(FIX_TB_PATCH) $(wildcard tb/*)
	rm -rf $(FIX_TB) && mkdir -p $(FIX_TB)
	cp -r tb/. $(FIX_TB)/
	patch -p1 -d $(FIX_DIR) --fuzz=0 --forward --batch --no-backup-if-mismatch < $(FIX_TB_PATCH) > $(FIX_DIR)/tb_patch.log 2>&1 \
	  || { cat $(FIX_DIR)/tb_patch.log; echo "$(FIX_TB_PATCH) does not apply to tb/"; exit 1; }
	@! grep -i 'offset\|fuzz' $(FIX_DIR)/tb_patch.log || { echo "$(FIX_TB_PATCH) does not apply exactly to tb/"; exit 1; }
	touch $@

fix-tb: $(FIX_TB_STAMP)

# $(call fix_file_list,RTL_FOLDER,LIST) writes the simulator's file list of the bench on that RTL
fix_file_list = $(PYTHON) -c "import json; d = json.load(open('$(FIX_DESIGN)')); \
  rtl = [f.replace('rtl/', '$(1)/', 1) for f in d['files']]; \
  bench = [f.replace('tb/', '$(FIX_TB)/', 1) for f in d['bench']['files']]; \
  print('\n'.join(['+incdir+$(FIX_TB)', '-v $(COVERAGE_CELLS)'] + '$(wildcard models/*.v)'.split() + rtl + bench))" > $(2)

$(FIX_DIR)/bench.f: $(FIX_STAMP) $(FIX_TB_STAMP) $(FIX_DESIGN) fix/bench.mk
	$(call fix_file_list,$(FIX_RTL),$@)

# $(call fix_run,NAME,PLUSARGS,LIST,LOG) runs one test and judges its log as sign-off judges a run
define fix_run
timeout $(FIX_SECONDS) $(call SIM_RUN,$(3),erc_tb) $(2) +period_ns=$(FIX_PERIOD) > $(4) 2>&1; status=$$?; \
if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(4) && ! grep -qE '$(FIX_FAULT)' $(4); then \
  echo "$(1): pass, $$(sed -n 's/^FIGURE cycles //p' $(4)) cycles"; \
else \
  echo "$(1): FAIL (exit $$status) $$(grep -m1 -E '$(FIX_FAULT)' $(4) | cut -c1-160)"; false; \
fi
endef

define fix_bench_rule
fix-bench-$(1): $(FIX_DIR)/bench.f
	@mkdir -p $(FIX_RUNS)
	@$$(call fix_run,$(1),$(2),$(FIX_DIR)/bench.f,$(FIX_RUNS)/$(1).log)

.PHONY: fix-bench-$(1)
endef
$(foreach run,$(FIX_BASE_RUNS) $(FIX_NEW_RUNS),$(eval $(call fix_bench_rule,$(call fix_name,$(run)),$(call fix_args,$(run)))))

FIX_BENCH_TARGETS := $(foreach run,$(FIX_BASE_RUNS) $(FIX_NEW_RUNS),fix-bench-$(call fix_name,$(run)))

fix-bench: $(FIX_DIR)/bench.f
	@rm -rf $(FIX_RUNS) && mkdir -p $(FIX_RUNS)
	@$(MAKE) -k --no-print-directory $(FIX_BENCH_TARGETS) 2>&1 | grep -v '^make' | tee $(FIX_RUNS)/summary.txt; \
	passed=$$(grep -c ': pass' $(FIX_RUNS)/summary.txt); failed=$$(grep -c ': FAIL' $(FIX_RUNS)/summary.txt); \
	echo "fix-bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(FIX_BENCH_TARGETS)) ]

# THE NEW RUNS ON THE RELEASE-1.1 RTL
# Each must fail, and for its own reason: the scrub run with PARITY_COUNT still rising after the
# install and after the invalidate, the decode run with OKAY on words that the map does not name.
FIX_OLD_RTL        ?= rtl
FIX_OLD_DIR        ?= $(FIX_DIR)/bench_old
FIX_OLD_fix_scrub  := ^BENCH FAIL .*scrub after the install: PARITY_COUNT rose;^BENCH FAIL .*scrub after the invalidate: PARITY_COUNT rose
FIX_OLD_fix_decode := ^BENCH FAIL .*AHB read of 0x00c got OKAY, expected ERROR;^BENCH FAIL .*AHB read of 0x034 got OKAY, expected ERROR

fix_old_case        = $(1)) patterns='$(FIX_OLD_$(1))';;

$(FIX_OLD_DIR)/bench.f: $(FIX_TB_STAMP) $(FIX_DESIGN) fix/bench.mk $(wildcard $(FIX_OLD_RTL)/*.sv $(FIX_OLD_RTL)/*/*.sv)
	@mkdir -p $(@D)
	$(call fix_file_list,$(FIX_OLD_RTL),$@)

fix-bench-old: $(FIX_OLD_DIR)/bench.f
	@rm -rf $(FIX_OLD_DIR)/runs && mkdir -p $(FIX_OLD_DIR)/runs
	@for run in $(foreach run,$(FIX_NEW_RUNS),'$(run)'); do \
	  name=$${run%%|*}; args=$$(echo $${run#*|} | tr ',' ' '); log=$(FIX_OLD_DIR)/runs/$$name.log; patterns=; \
	  if timeout $(FIX_SECONDS) $(call SIM_RUN,$(FIX_OLD_DIR)/bench.f,erc_tb) $$args +period_ns=$(FIX_PERIOD) > $$log 2>&1 \
	     && grep -qx 'BENCH PASS' $$log; then \
	    echo "fix-bench-old: $$name passed on $(FIX_OLD_RTL)"; exit 1; \
	  fi; \
	  grep -qx 'BENCH FAIL [0-9]* errors' $$log || { tail -5 $$log; echo "fix-bench-old: $$name did not end with its verdict"; exit 1; }; \
	  case $$name in \
	    $(foreach run,$(FIX_NEW_RUNS),$(call fix_old_case,$(call fix_name,$(run)))) \
	  esac; \
	  [ -n "$$patterns" ] || { echo "fix-bench-old: no failure given for $$name"; exit 1; }; \
	  echo "$$patterns" | tr ';' '\n' | while read -r pattern; do \
	    grep -qE "$$pattern" $$log || { echo "fix-bench-old: $$name failed, but without '$$pattern'"; exit 1; }; \
	  done || exit 1; \
	  echo "fix-bench-old: $$name fails on $(FIX_OLD_RTL) as it must: $$(grep -c '^BENCH FAIL cycle' $$log) failures, first: $$(grep -m1 '^BENCH FAIL' $$log | cut -c1-140)"; \
	done

# MUTANTS OF THE FIX
# Each patch in tests/cases/fix_mutants/ undoes or bends one term of fix/rtl.patch in the fixed RTL.
# The new runs go first, then the base runs, and the first run that ends with a failed check of the
# bench catches the mutant. A mutant that every run passes fails the target, and so does a run that
# does not compile, stops or times out, since it judges nothing. The bench must pass on the fixed RTL
# first.
FIX_MUTANT_CASES ?= tests/cases/fix_mutants
FIX_MUTANT_DIR   ?= $(FIX_DIR)/mutants
FIX_MUTANTS      := $(basename $(notdir $(wildcard $(FIX_MUTANT_CASES)/*.patch)))

# $(call mutant_run,NAME,PLUSARGS,LIST,LOG,SECONDS,PERIOD,FAULT) runs one test on a mutant and sets
# outcome to pass, caught or broken, and detail to the failed check or to what went wrong. Only the
# bench's own verdict after a clean exit counts, because every check of the bench reports through
# fail() as a BENCH FAIL line and leaves the exit status at 0.
define mutant_run
timeout $(5) $(call SIM_RUN,$(3),erc_tb) $(2) +period_ns=$(6) > $(4) 2>&1; status=$$?; \
verdict=$$(grep -xE 'BENCH (PASS|FAIL [0-9]+ errors)' $(4) | tail -1); \
check=$$(grep -m1 '^BENCH FAIL cycle' $(4) | cut -c1-160); \
started=$$(grep -c '^test [a-z0-9_]* seed' $(4)); \
if [ $$status -eq 124 ]; then \
  outcome=broken; detail="$(1) timed out after $(5) s"; \
elif [ $$status -ne 0 ] && [ $$started -eq 0 ]; then \
  outcome=broken; detail="$(1) stopped with exit $$status before the bench started"; \
elif [ $$status -ne 0 ]; then \
  outcome=broken; detail="$(1) stopped with exit $$status during the run"; \
elif [ -z "$$verdict" ]; then \
  outcome=broken; detail="$(1) ended without the bench's verdict"; \
elif [ "$$verdict" = "BENCH PASS" ] && grep -qE '$(7)' $(4); then \
  outcome=broken; detail="$(1) passed its checks, but its log holds: $$(grep -m1 -E '$(7)' $(4) | cut -c1-120)"; \
elif [ "$$verdict" = "BENCH PASS" ]; then \
  outcome=pass; detail="$(1)"; \
elif [ -n "$$check" ]; then \
  outcome=caught; detail="$(1): $$check"; \
else \
  outcome=broken; detail="$(1) ended with '$$verdict' but no failed check"; \
fi
endef

define fix_mutant_rule
fix-mutant-$(1): $(FIX_STAMP) $(FIX_TB_STAMP) $(FIX_MUTANT_CASES)/$(1).patch
	@rm -rf $(FIX_MUTANT_DIR)/$(1) && mkdir -p $(FIX_MUTANT_DIR)/$(1)
	@cp -r $(FIX_RTL) $(FIX_MUTANT_DIR)/$(1)/rtl
	@patch -p1 -d $(FIX_MUTANT_DIR)/$(1) --fuzz=0 --forward --batch --no-backup-if-mismatch \
	  < $(FIX_MUTANT_CASES)/$(1).patch > $(FIX_MUTANT_DIR)/$(1)/patch.log 2>&1 \
	  || { cat $(FIX_MUTANT_DIR)/$(1)/patch.log; echo "fix-mutant: $(1) does not apply to the fixed RTL"; exit 1; }
	@! grep -i 'offset\|fuzz' $(FIX_MUTANT_DIR)/$(1)/patch.log \
	  || { echo "fix-mutant: $(1) does not apply exactly to the fixed RTL"; exit 1; }
	@$$(call fix_file_list,$(FIX_MUTANT_DIR)/$(1)/rtl,$(FIX_MUTANT_DIR)/$(1)/bench.f)
	@for run in $(foreach run,$(FIX_NEW_RUNS) $(FIX_BASE_RUNS),'$(run)'); do \
	  name=$$$${run%%|*}; args=$$$$(echo $$$${run#*|} | tr ',' ' '); log=$(FIX_MUTANT_DIR)/$(1)/$$$$name.log; \
	  $$(call mutant_run,$$$$name,$$$$args,$(FIX_MUTANT_DIR)/$(1)/bench.f,$$$$log,$(FIX_SECONDS),$(FIX_PERIOD),$(FIX_FAULT)); \
	  case $$$$outcome in \
	    caught) echo "fix-mutant: $(1) caught by $$$$detail"; exit 0;; \
	    broken) echo "fix-mutant: $(1) FAIL, not judged: $$$$detail ($$$$log)"; exit 1;; \
	  esac; \
	done; echo "fix-mutant: $(1) SURVIVED every run"; exit 1

.PHONY: fix-mutant-$(1)
endef
$(foreach mutant,$(FIX_MUTANTS),$(eval $(call fix_mutant_rule,$(mutant))))

fix-mutants: fix-bench
	@mkdir -p $(FIX_MUTANT_DIR)
	@$(MAKE) -k --no-print-directory $(addprefix fix-mutant-,$(FIX_MUTANTS)) 2>&1 | grep -v '^make' \
	  | tee $(FIX_MUTANT_DIR)/summary.txt; \
	caught=$$(grep -c ' caught by ' $(FIX_MUTANT_DIR)/summary.txt); \
	broken=$$(grep -c ' FAIL, not judged: ' $(FIX_MUTANT_DIR)/summary.txt); \
	echo "fix-mutants: $$caught of $(words $(FIX_MUTANTS)) caught, $$broken not judged"; \
	[ $$caught -eq $(words $(FIX_MUTANTS)) ]

# COVERAGE OF THE FIXED RTL
# The coverage rules of tb/coverage.mk run on a design description of the copies: the fixed RTL, the
# patched bench and its runs, and the bench's exclusions, whose lines are the fixed RTL's.
FIX_COVERAGE_DIR := $(FIX_DIR)/bench_coverage

$(FIX_COVERAGE_DIR)/design.json: $(FIX_DESIGN) $(FIX_STAMP) $(FIX_TB_STAMP) fix/bench.mk
	@mkdir -p $(@D)
	$(PYTHON) -c "import json; d = json.load(open('$(FIX_DESIGN)')); \
	  d['files'] = [f.replace('rtl/', '$(FIX_RTL)/', 1) for f in d['files']]; \
	  d['bench']['files'] = [f.replace('tb/', '$(FIX_TB)/', 1) for f in d['bench']['files']]; \
	  d['bench']['inc'] = ['$(FIX_TB)']; \
	  d['bench']['plusargs'] += [' '.join(r.split('|')[1].split(',')) for r in '$(FIX_NEW_RUNS)'.split()]; \
	  json.dump(d, open('$@', 'w'), indent=2)"

$(FIX_COVERAGE_DIR)/exclusions.txt: $(FIX_TB_STAMP)
	@mkdir -p $(@D)
	sed 's|^rtl/|$(FIX_RTL)/|' $(FIX_TB)/coverage_exclusions.txt > $@

fix-coverage: $(FIX_COVERAGE_DIR)/design.json $(FIX_COVERAGE_DIR)/exclusions.txt
	$(MAKE) --no-print-directory COVERAGE_DESIGN=$(FIX_COVERAGE_DIR)/design.json COVERAGE_DIR=$(FIX_COVERAGE_DIR) \
	  COVERAGE_EXCLUDE=$(FIX_COVERAGE_DIR)/exclusions.txt coverage

.PHONY: fix-tb fix-bench fix-bench-old fix-mutants fix-coverage
