# FLUSH-EPOCH BENCH
# eco/tb.patch is applied to a copy of tb/ in build/eco/tb, and that
# bench runs on the patched RTL in build/eco/rtl: every run of the design description, which leave
# EPOCH at 0, then the runs of the epoch itself. make eco-bench runs them all, make eco-bench-NAME one
# of them.
ECO_DIR      ?= build/eco
ECO_RTL      ?= $(ECO_DIR)/rtl
ECO_STAMP    ?= $(ECO_RTL)/.patched
ECO_DESIGN   := designs/ozieri_erc.json
ECO_TB_PATCH := eco/tb.patch
ECO_TB       := $(ECO_DIR)/tb
ECO_TB_STAMP := $(ECO_TB)/.patched
ECO_RUNS     := $(ECO_DIR)/tb_runs
ECO_SECONDS  ?= 120
ECO_FAULT    := ^BENCH FAIL|(^|\W)Error\b|Assertion failed

# Runs as NAME|PLUSARGS, with commas between the plusargs. The base runs take in the two rules' own.
ECO_BASE_RUNS  := $(BENCH_BASE_RUNS) $(BENCH_RULE_RUNS)
ECO_EPOCH_RUNS := eco_registers|+test=eco_registers,+seed=20 eco_hit|+test=eco_hit,+seed=21 \
                  eco_stale|+test=eco_stale,+seed=22 eco_install|+test=eco_install,+seed=23 \
                  eco_core_reset|+test=eco_core_reset,+seed=24 eco_fabric_reset|+test=eco_fabric_reset,+seed=25 \
                  eco_procedure|+test=eco_procedure,+seed=26 eco_d11|+test=eco_d11,+seed=27 \
                  eco_s4|+test=eco_s4,+seed=28 eco_epoch_cut|+test=eco_epoch_cut,+seed=29
ECO_PERIOD     := $(shell $(PYTHON) -c "import json; print(json.load(open('$(ECO_DESIGN)'))['clocks'][0]['period_ns'])")

comma     := ,
eco_name   = $(word 1,$(subst |, ,$(1)))
eco_args   = $(subst $(comma), ,$(word 2,$(subst |, ,$(1))))

# PATCHED BENCH
# The patch must apply exactly, as the RTL's does.
$(ECO_TB_STAMP): $(ECO_TB_PATCH) $(wildcard tb/*)
	rm -rf $(ECO_TB) && mkdir -p $(ECO_TB)
	cp -r tb/. $(ECO_TB)/
	rm -f $(ECO_TB)/.patched
	patch -p1 -d $(ECO_DIR) --fuzz=0 --forward --batch --no-backup-if-mismatch < $(ECO_TB_PATCH) > $(ECO_DIR)/tb_patch.log 2>&1 \
	  || { cat $(ECO_DIR)/tb_patch.log; echo "$(ECO_TB_PATCH) does not apply to tb/"; exit 1; }
	@! grep -i 'offset\|fuzz' $(ECO_DIR)/tb_patch.log || { echo "$(ECO_TB_PATCH) does not apply exactly to tb/"; exit 1; }
	touch $@

# $(call eco_file_list,RTL_FOLDER,LIST) writes the simulator's file list of the bench on that RTL
eco_file_list = $(PYTHON) -c "import json; d = json.load(open('$(ECO_DESIGN)')); \
  rtl = [f.replace('rtl/', '$(1)/', 1) for f in d['files']]; \
  bench = [f.replace('tb/', '$(ECO_TB)/', 1) for f in d['bench']['files']]; \
  print('\n'.join(['+incdir+$(ECO_TB)', '-v $(COVERAGE_CELLS)'] + '$(wildcard models/*.v)'.split() + rtl + bench))" > $(2)

$(ECO_DIR)/bench.f: $(ECO_STAMP) $(ECO_TB_STAMP) $(ECO_DESIGN) eco/bench.mk
	$(call eco_file_list,$(ECO_RTL),$@)

# $(call eco_run,NAME,PLUSARGS,LIST,LOG) runs one test and judges its log as sign-off judges a run
define eco_run
timeout $(ECO_SECONDS) $(call SIM_RUN,$(3),erc_tb) $(2) +period_ns=$(ECO_PERIOD) > $(4) 2>&1; status=$$?; \
if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(4) && ! grep -qE '$(ECO_FAULT)' $(4); then \
  echo "$(1): pass, $$(sed -n 's/^FIGURE cycles //p' $(4)) cycles"; \
else \
  echo "$(1): FAIL (exit $$status) $$(grep -m1 -E '$(ECO_FAULT)' $(4) | cut -c1-160)"; false; \
fi
endef

define eco_bench_rule
eco-bench-$(1): $(ECO_DIR)/bench.f
	@mkdir -p $(ECO_RUNS)
	@$$(call eco_run,$(1),$(2),$(ECO_DIR)/bench.f,$(ECO_RUNS)/$(1).log)

.PHONY: eco-bench-$(1)
endef
$(foreach run,$(ECO_BASE_RUNS) $(ECO_EPOCH_RUNS),$(eval $(call eco_bench_rule,$(call eco_name,$(run)),$(call eco_args,$(run)))))

ECO_BENCH_TARGETS := $(foreach run,$(ECO_BASE_RUNS) $(ECO_EPOCH_RUNS),eco-bench-$(call eco_name,$(run)))

eco-bench: $(ECO_DIR)/bench.f
	@rm -rf $(ECO_RUNS) && mkdir -p $(ECO_RUNS)
	@$(MAKE) -k --no-print-directory $(ECO_BENCH_TARGETS) 2>&1 | grep -v '^make' | tee $(ECO_RUNS)/summary.txt; \
	passed=$$(grep -c ': pass' $(ECO_RUNS)/summary.txt); failed=$$(grep -c ': FAIL' $(ECO_RUNS)/summary.txt); \
	echo "eco-bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(ECO_BENCH_TARGETS)) ]

# EPOCH CHANGED WITHOUT THE PROCEDURE
# Design review cases D11 and S4 are settled by the software procedure alone. Their runs with
# +unsafe write EPOCH as the architecture plan allowed, and each must end, inside ECO_SECONDS, with
# failed checks of the bench and every message listed for it in the case file, one run a line as
# NAME;PLUSARGS;PATTERN;PATTERN... A run that passes, does not compile, stops or times out fails the
# target, as it does a mutant rule. eco-mutants runs it first.
ECO_UNSAFE := tests/cases/eco_unsafe_epoch.txt

eco-unsafe: $(ECO_DIR)/bench.f $(ECO_UNSAFE)
	@rm -rf $(ECO_DIR)/unsafe && mkdir -p $(ECO_DIR)/unsafe
	@grep -v '^#' $(ECO_UNSAFE) | while IFS=';' read -r name args patterns; do \
	  log=$(ECO_DIR)/unsafe/$$name.log; \
	  $(call mutant_run,$$name,$$args,$(ECO_DIR)/bench.f,$$log,$(ECO_SECONDS),$(ECO_PERIOD),$(ECO_FAULT)); \
	  case $$outcome in \
	    pass) echo "eco-unsafe: $$name passed without the procedure"; exit 1;; \
	    broken) echo "eco-unsafe: $$name FAIL, not judged: $$detail ($$log)"; exit 1;; \
	  esac; \
	  echo "$$patterns" | tr ';' '\n' | while read -r pattern; do \
	    grep -qE "$$pattern" $$log || { echo "eco-unsafe: $$name failed, but without '$$pattern'"; exit 1; }; \
	  done || exit 1; \
	  echo "eco-unsafe: $$name fails as it must: $$(grep -c '^BENCH FAIL cycle' $$log) failures, first: $$(grep -m1 '^BENCH FAIL' $$log | cut -c1-140)"; \
	done

# MUTANTS OF THE EPOCH LOGIC
# Each patch in tests/cases/eco_mutants/ changes the patched RTL in one place. The epoch runs go first,
# then the base runs, and the first run that ends with a failed check of the bench catches the mutant,
# as for the fix's mutants. A mutant that every run passes fails the target, and so does a run that
# does not compile, stops or times out. The bench must pass on the RTL without a mutant first.
ECO_MUTANT_CASES ?= tests/cases/eco_mutants
ECO_MUTANT_DIR   ?= $(ECO_DIR)/mutants
ECO_MUTANTS      := $(basename $(notdir $(wildcard $(ECO_MUTANT_CASES)/*.patch)))

define eco_mutant_rule
eco-mutant-$(1): $(ECO_STAMP) $(ECO_TB_STAMP) $(ECO_MUTANT_CASES)/$(1).patch
	@rm -rf $(ECO_MUTANT_DIR)/$(1) && mkdir -p $(ECO_MUTANT_DIR)/$(1)
	@cp -r $(ECO_RTL) $(ECO_MUTANT_DIR)/$(1)/rtl
	@patch -p1 -d $(ECO_MUTANT_DIR)/$(1) --fuzz=0 --forward --batch --no-backup-if-mismatch \
	  < $(ECO_MUTANT_CASES)/$(1).patch > $(ECO_MUTANT_DIR)/$(1)/patch.log 2>&1 \
	  || { cat $(ECO_MUTANT_DIR)/$(1)/patch.log; echo "eco-mutant: $(1) does not apply to the patched RTL"; exit 1; }
	@! grep -i 'offset\|fuzz' $(ECO_MUTANT_DIR)/$(1)/patch.log \
	  || { echo "eco-mutant: $(1) does not apply exactly to the patched RTL"; exit 1; }
	@$$(call eco_file_list,$(ECO_MUTANT_DIR)/$(1)/rtl,$(ECO_MUTANT_DIR)/$(1)/bench.f)
	@for run in $(foreach run,$(ECO_EPOCH_RUNS) $(ECO_BASE_RUNS),'$(run)'); do \
	  name=$$$${run%%|*}; args=$$$$(echo $$$${run#*|} | tr ',' ' '); log=$(ECO_MUTANT_DIR)/$(1)/$$$$name.log; \
	  $$(call mutant_run,$$$$name,$$$$args,$(ECO_MUTANT_DIR)/$(1)/bench.f,$$$$log,$(ECO_SECONDS),$(ECO_PERIOD),$(ECO_FAULT)); \
	  case $$$$outcome in \
	    caught) echo "eco-mutant: $(1) caught by $$$$detail"; exit 0;; \
	    broken) echo "eco-mutant: $(1) FAIL, not judged: $$$$detail ($$$$log)"; exit 1;; \
	  esac; \
	done; echo "eco-mutant: $(1) SURVIVED every run"; exit 1

.PHONY: eco-mutant-$(1)
endef
$(foreach mutant,$(ECO_MUTANTS),$(eval $(call eco_mutant_rule,$(mutant))))

eco-mutants: eco-bench eco-unsafe
	@mkdir -p $(ECO_MUTANT_DIR)
	@$(MAKE) -k --no-print-directory $(addprefix eco-mutant-,$(ECO_MUTANTS)) 2>&1 | grep -v '^make' \
	  | tee $(ECO_MUTANT_DIR)/summary.txt; \
	caught=$$(grep -c ' caught by ' $(ECO_MUTANT_DIR)/summary.txt); \
	broken=$$(grep -c ' FAIL, not judged: ' $(ECO_MUTANT_DIR)/summary.txt); \
	echo "eco-mutants: $$caught of $(words $(ECO_MUTANTS)) caught, $$broken not judged"; \
	[ $$caught -eq $(words $(ECO_MUTANTS)) ]

# PLANTED CASES OF THE MUTANT RULES
# A mutant that does not compile, and one that spins the simulator at the first AHB transfer, must each
# fail the fix's and the epoch's mutant rule as not judged, the first before the bench started and the
# second during its run. Both patches apply to either RTL. The spinning one runs under a short time-out,
# so the first run of each rule runs unmutated under that time-out first and must pass inside it.
MUTANT_RULE_CASES         := tests/cases/mutant_rule
MUTANT_RULE_compile_error := 120|stopped with exit * before the bench started
MUTANT_RULE_hang          := 20|timed out after 20 s during the run
MUTANT_RULE_SECONDS       := $(firstword $(subst |, ,$(MUTANT_RULE_hang)))
MUTANT_RULE_FIX_FIRST     := $(firstword $(BENCH_RULE_RUNS) $(BENCH_BASE_RUNS))
MUTANT_RULE_ECO_FIRST     := $(firstword $(ECO_EPOCH_RUNS) $(ECO_BASE_RUNS))

mutant_rule_case = $(1)) expected='$(MUTANT_RULE_$(1))';;

# $(call mutant_rule_control,RULE,RUN,LIST,PERIOD,FAULT,FOLDER)
define mutant_rule_control
	@run='$(2)'; name=$${run%%|*}; args=$$(echo $${run#*|} | tr ',' ' '); log=$(6)/control_$$name.log; \
	$(call mutant_run,$$name,$$args,$(3),$$log,$(MUTANT_RULE_SECONDS),$(4),$(5)); \
	if [ "$$outcome" != pass ]; then \
	  echo "test-mutant-rule: the unmutated $(1) bench does not pass $$name inside $(MUTANT_RULE_SECONDS) s: $$detail ($$log)"; exit 1; \
	fi; \
	echo "test-mutant-rule: the unmutated $(1) bench passes $$name inside $(MUTANT_RULE_SECONDS) s"
endef

test-mutant-rule: $(BENCH_DIR)/bench.f $(ECO_DIR)/bench.f
	@rm -rf $(BENCH_DIR)/mutant_rule $(ECO_DIR)/mutant_rule
	@mkdir -p $(BENCH_DIR)/mutant_rule $(ECO_DIR)/mutant_rule
	$(call mutant_rule_control,fix,$(MUTANT_RULE_FIX_FIRST),$(BENCH_DIR)/bench.f,$(BENCH_PERIOD),$(BENCH_FAULT),$(BENCH_DIR)/mutant_rule)
	$(call mutant_rule_control,eco,$(MUTANT_RULE_ECO_FIRST),$(ECO_DIR)/bench.f,$(ECO_PERIOD),$(ECO_FAULT),$(ECO_DIR)/mutant_rule)
	@cases='$(basename $(notdir $(wildcard $(MUTANT_RULE_CASES)/*.patch)))'; \
	[ -n "$$cases" ] || { echo "test-mutant-rule: no planted case in $(MUTANT_RULE_CASES)"; exit 1; }; \
	for rule in fix eco; do \
	  [ $$rule = fix ] && folder=$(BENCH_DIR)/mutant_rule || folder=$(ECO_DIR)/mutant_rule; \
	  for mutant in $$cases; do \
	    expected=; \
	    case $$mutant in $(foreach mutant,$(basename $(notdir $(wildcard $(MUTANT_RULE_CASES)/*.patch))),$(call mutant_rule_case,$(mutant))) esac; \
	    [ -n "$$expected" ] || { echo "test-mutant-rule: no outcome given for $$mutant"; exit 1; }; \
	    seconds=$${expected%%|*}; message=$${expected#*|}; log=$$folder/$$mutant.txt; \
	    if $(MAKE) --no-print-directory $$rule-mutant-$$mutant FIX_MUTANT_CASES=$(MUTANT_RULE_CASES) \
	         ECO_MUTANT_CASES=$(MUTANT_RULE_CASES) FIX_MUTANT_DIR=$$folder ECO_MUTANT_DIR=$$folder \
	         FIX_SECONDS=$$seconds ECO_SECONDS=$$seconds > $$log 2>&1; then \
	      cat $$log; echo "test-mutant-rule: the $$rule rule passed $$mutant"; exit 1; \
	    fi; \
	    line=$$(grep -m1 "^$$rule-mutant: $$mutant " $$log); \
	    case "$$line" in \
	      *" caught by "*) echo "$$line"; echo "test-mutant-rule: the $$rule rule caught $$mutant"; exit 1;; \
	      *" FAIL, not judged: "*$$message" ("*) echo "test-mutant-rule: the $$rule rule refuses $$mutant: $$line";; \
	      *) cat $$log; echo "test-mutant-rule: the $$rule rule failed $$mutant, but without '$$message'"; exit 1;; \
	    esac; \
	  done; \
	done

.PHONY: eco-bench eco-unsafe eco-mutants test-mutant-rule
