# METAL FIX LAYOUT
# Each changed level is patched on release 1.1's routed database (build/LEVEL/final.odb) by fix/fix.tcl
# into build/fix/LEVEL/eco.odb, with spare cells only, then written out by the base's final stage. The
# start is first held to the digest of run r17's layout. The top is timed on the fixed bank's views; the
# sequencer is the base's, linked into build/fix.
FIX_LAYOUT_LEVELS := erc_bank ozieri_erc
FIX_PARTITIONS    := erc_bank
FIX_KEPT          := $(filter-out $(FIX_PARTITIONS),$(PARTITIONS))

# The bank's patch follows its netlist's structure and is written from it; the top's is written by hand.
fix_patch_of = $(if $(filter erc_bank,$1),$(FIX_DIR)/erc_bank/fix/patch.txt,fix/$1.patch)

FIX_LAYOUT_ENV = LEVEL=$(LEVEL) BUILD_DIR=$(FIX_DIR) BASE_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FILE=$(call sdc_of,$(LEVEL)) PACKAGE_FILE=$(FIX_RTL)/erc_pkg.sv \
	FIX_PATCH=$(call fix_patch_of,$(LEVEL)) FIX_START_DIGEST=fix/start/$(LEVEL).digest

# $(call run_fix_stage,SCRIPT,LOG,SETTINGS) runs a script on the fixed level, as run_stage does on the base
define run_fix_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tool settings must name the layout tool"; exit 2; }
	@mkdir -p $(addprefix $(FIX_DIR)/$(LEVEL)/,logs reports eco fix scan final)
	@echo "$(LEVEL), fixed base: $2"
	@$(FIX_LAYOUT_ENV) $3 $(PNR) $1 > $(FIX_DIR)/$(LEVEL)/logs/$2.log 2>&1 \
	  || { tail -n 30 $(FIX_DIR)/$(LEVEL)/logs/$2.log; rm -f $@; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(FIX_DIR)/$(LEVEL)/logs/$2.log \
	  || { echo "$(LEVEL): a constraint matches nothing"; rm -f $@; exit 1; }
endef

# The base's final stage writes its parasitics with its database.
$(BUILD_DIR)/%/final/final.spef: $(BUILD_DIR)/%/final.odb ;

$(FIX_DIR)/erc_bank/fix/patch.txt: $(BUILD_DIR)/erc_bank/final/final.v fix/bank_patch.py
	@mkdir -p $(@D)
	$(PYTHON) fix/bank_patch.py --netlist $< --output $@

# FIX AND FINAL STAGES
FIX_VIEW_FILES = $(foreach part,$(FIX_PARTITIONS),$(addprefix $(FIX_DIR)/$(part)/views/$(part),.lef _slow.lib _fast.lib _typical.lib)) \
	$(foreach part,$(FIX_KEPT),$(addprefix $(BUILD_DIR)/$(part)/views/$(part),.lef _slow.lib _fast.lib _typical.lib))

define fix_level_rules
$(FIX_DIR)/$1/eco.odb $(FIX_DIR)/$1/final.odb $(FIX_DIR)/$1/final/final.gds: LEVEL = $1
$(FIX_DIR)/$1/eco.odb: $(BUILD_DIR)/$1/final.odb $(BUILD_DIR)/$1/final/final.spef \
  $(BUILD_DIR)/$1/final/chains.txt $(call fix_patch_of,$1) fix/start/$1.digest fix/def_digest.py \
  fix/fix.tcl fix/procs.tcl fix/settings.tcl eco/procs.tcl eco/route_held.tcl eco/branch_wire.py $(FLOW_COMMON) \
  $(if $(filter ozieri_erc,$1),$(FIX_VIEW_FILES) | $(addprefix $(FIX_DIR)/,$(FIX_KEPT)))
	$$(call run_fix_stage,fix/fix.tcl,fix)
	@grep -h '^def_digest:' $(FIX_DIR)/$1/logs/fix.log

$(FIX_DIR)/$1/final.odb: $(FIX_DIR)/$1/eco.odb flow/final.tcl
	$$(call run_fix_stage,flow/final.tcl,final)

$(FIX_DIR)/$1/final/final.def $(FIX_DIR)/$1/final/final.v $(FIX_DIR)/$1/final/final.spef: $(FIX_DIR)/$1/final.odb ;
$(FIX_DIR)/$1/scan/chains.txt: $(FIX_DIR)/$1/eco.odb ;

$(FIX_DIR)/$1/final/final.gds: $(FIX_DIR)/$1/final.odb flow/gds.py \
  $(if $(filter ozieri_erc,$1),$(foreach part,$(PARTITIONS),$(FIX_DIR)/$(part)/final/final.gds))
	$(PYTHON_KLAYOUT) flow/gds.py --def $(FIX_DIR)/$1/final/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$(call fix_level_lefs,$1)) $$(addprefix --gds ,$(call fix_level_gds,$1)) \
	  --allow-empty 'fake*' --output $$@ > $(FIX_DIR)/$1/logs/gds.log 2>&1 \
	  || { cat $(FIX_DIR)/$1/logs/gds.log; rm -f $$@; exit 1; }
	@cat $(FIX_DIR)/$1/logs/gds.log

fix-$1: $(FIX_DIR)/$1/final/final.gds $(if $(filter $(FIX_PARTITIONS),$1),$(addprefix $(FIX_DIR)/$1/views/$1,.lef _slow.lib _fast.lib _typical.lib))
.PHONY: fix-$1
endef

fix_level_lefs = $(KIT_LEFS) $(if $(filter ozieri_erc,$1),$(foreach part,$(PARTITIONS),$(FIX_DIR)/$(part)/views/$(part).lef))
fix_level_gds  = $(KIT_GDS) $(if $(filter ozieri_erc,$1),$(foreach part,$(PARTITIONS),$(FIX_DIR)/$(part)/final/final.gds))
$(foreach level,$(FIX_LAYOUT_LEVELS),$(eval $(call fix_level_rules,$(level))))

# PARTITION VIEWS
# One session a corner, as for the base
define fix_views
$(FIX_DIR)/$1/views/$1.lef $(FIX_DIR)/$1/views/$1_slow.lib $(FIX_DIR)/$1/views/$1_fast.lib $(FIX_DIR)/$1/views/$1_typical.lib: LEVEL = $1
$(FIX_DIR)/$1/views/$1.lef $(FIX_DIR)/$1/views/$1_slow.lib &: $(FIX_DIR)/$1/final.odb flow/views.tcl
	$$(call run_fix_stage,flow/views.tcl,views_slow,CORNERS=slow VIEW_STAGE=final)
$(FIX_DIR)/$1/views/$1_fast.lib: $(FIX_DIR)/$1/final.odb flow/views.tcl
	$$(call run_fix_stage,flow/views.tcl,views_fast,CORNERS=fast VIEW_STAGE=final)
$(FIX_DIR)/$1/views/$1_typical.lib: $(FIX_DIR)/$1/final.odb flow/views.tcl
	$$(call run_fix_stage,flow/views.tcl,views_typical,CORNERS=typical VIEW_STAGE=final)
endef
$(foreach level,$(FIX_LAYOUT_LEVELS),$(eval $(call fix_views,$(level))))

# A partition that the fix leaves alone is the base's, views, netlist and chains included.
$(addprefix $(FIX_DIR)/,$(FIX_KEPT)): $(FIX_DIR)/%: | $(BUILD_DIR)/%/final/final.gds
	@mkdir -p $(FIX_DIR)
	ln -sfn ../$* $@

FIX_KEPT_FILES := $(foreach part,$(FIX_KEPT),$(part)/final/final.gds \
	$(addprefix $(part)/views/$(part),.lef _slow.lib _fast.lib _typical.lib))
$(addprefix $(FIX_DIR)/,$(FIX_KEPT_FILES)): $(FIX_DIR)/%: $(BUILD_DIR)/% | $(addprefix $(FIX_DIR)/,$(FIX_KEPT))
	@test -e $@ || { echo "$@: missing behind the link"; exit 1; }

# EQUIVALENCE
# Each fixed netlist is proved against the fixed RTL, with the hints of its synthesis.
define fix_equiv
fix-equiv-$1: $(FIX_DIR)/$1/final/final.v $(FIX_DIR)/$1/synth/synth.v $(call fix_box_stub,$1)
	$$(call equiv_run,$1,$(FIX_DIR)/$1/equiv,$(FIX_DIR)/$1/final/final.v,$$(fix_$1_FILES),$(FIX_DIR)/$1/synth,$(call fix_box_stub,$1))

# The proof must fail on the fixed netlist with the new nets of two rewired pins crossed.
fix-equiv-fault-$1: $(FIX_DIR)/$1/final/final.v $(call fix_patch_of,$1) $(call fix_box_stub,$1) eco/plant_fault.py
	@mkdir -p $(FIX_DIR)/$1/fault
	$(PYTHON) eco/plant_fault.py --patch $(call fix_patch_of,$1) --netlist $(FIX_DIR)/$1/final/final.v \
	  --output $(FIX_DIR)/$1/fault/crossed.v
	$$(call equiv_run,$1,$(FIX_DIR)/$1/fault/equiv,$(FIX_DIR)/$1/fault/crossed.v,$$(fix_$1_FILES),$(FIX_DIR)/$1/synth,$(call fix_box_stub,$1))

test-fix-equiv-$1:
	@$(MAKE) --no-print-directory fix-equiv-fault-$1 > $(FIX_DIR)/$1/fault.log 2>&1; \
	  grep -h '^plant_fault\|^equivalence of' $(FIX_DIR)/$1/fault.log; \
	  grep -q 'crossed.v: exit 1$$$$' $(FIX_DIR)/$1/fault.log \
	  && echo "test-fix-equiv: the crossed $1 fails the proof, as it must" \
	  || { echo "test-fix-equiv: the crossed $1 was not proved different"; exit 1; }
.PHONY: fix-equiv-$1 fix-equiv-fault-$1 test-fix-equiv-$1
endef
$(foreach level,$(FIX_LAYOUT_LEVELS),$(eval $(call fix_equiv,$(level))))

# SCAN SHIFT
fix-scan-shift-%: $(FIX_DIR)/%/final/final.v $(FIX_DIR)/%/scan/chains.txt | $(addprefix $(FIX_DIR)/,$(FIX_KEPT))
	$(MAKE) --no-print-directory BUILD_DIR=$(FIX_DIR) scan-shift-$*

.PHONY: fix-layout
fix-layout: $(addprefix fix-,$(FIX_LAYOUT_LEVELS))

# SIGN-OFF
# The bank first: the top's check of its levels reads the fixed bank's report.
signoff-fix-erc_bank: fix-erc_bank $(FIX_DIR)/erc_bank/synth/synth.v $(FIX_TB_STAMP) power-sources
	$(SIGNOFF) run signoff/erc_bank.fix.toml $(SIGNOFF_RELEASE) --out build/signoff/erc_bank.fix

signoff-fix-ozieri_erc: fix-ozieri_erc $(FIX_DIR)/ozieri_erc/synth/synth.v $(FIX_TB_STAMP) signoff-fix-erc_bank signoff-erc_seq
	$(SIGNOFF) run signoff/ozieri_erc.fix.toml $(SIGNOFF_RELEASE) --out build/signoff/ozieri_erc.fix

.PHONY: $(addprefix signoff-fix-,$(FIX_LAYOUT_LEVELS))

# ROUTE COMPARISON
# Against its start, a fixed layout may change the wires of the nets that its script routed and of
# none other, clock nets included. The flush-epoch revision is held to the fixed base the same way, and
# may lose only the nets that its patch took away. The fix removes none.
# $(call route_check,LEVEL,BASE DEF,DEF,LISTS FOLDER,TAG...,REPORT,REMOVED NETS)
define route_check
	@mkdir -p $(dir $(6))
	$(PYTHON) eco/route_diff.py --check --base $(2) --eco $(3) \
	  --routed $(foreach tag,$(5),$(4)/$(tag)_nets.txt) --freed $(foreach tag,$(5),$(4)/$(tag)_freed.txt) \
	  $(if $(7),--removed $(7)) --report $(6)
endef

fix-route-check-%: $(FIX_DIR)/%/final/final.def
	$(call route_check,$*,$(BUILD_DIR)/$*/final/final.def,$<,$(FIX_DIR)/$*/eco,fix_route,$(FIX_DIR)/$*/checks/route_check.rpt)

eco-route-check-%: $(ECO_DIR)/%/final/final.def
	$(call route_check,$*,$(FIX_DIR)/$*/final/final.def,$<,$(ECO_DIR)/$*/eco,$(patsubst %_nets.txt,%,$(notdir $(wildcard $(ECO_DIR)/$*/eco/eco_*_nets.txt))),$(ECO_DIR)/$*/checks/route_check.rpt,$(ECO_DIR)/$*/eco/removed_nets.txt)

# CLOCK ARRIVALS
# Late and early arrival at every register clock pin, one corner a session, of a revision's level; the
# comparison fails where the median moves by more than CLOCK_SHIFT_LIMIT ps from the revision below it,
# any pin by more than CLOCK_PIN_SHIFT_LIMIT ps, or a clock pin is lost. A spare flop that the ECO
# renamed keeps its pin under the new name.
CLOCK_SHIFT_LIMIT     ?= 3.0
CLOCK_PIN_SHIFT_LIMIT ?= 10.0

define clock_arrivals
$(1)/$(2)/checks/arrivals_$(3).txt: $(1)/$(2)/final.odb $(1)/$(2)/final/final.spef eco/clock_arrivals.tcl
	@mkdir -p $$(@D)
	LEVEL=$(2) BUILD_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FILE=$(call sdc_of,$(2)) \
	  CORNERS=$(3) ARRIVAL_DB=$(1)/$(2)/final.odb ARRIVAL_SPEF=$(1)/$(2)/final/final.spef ARRIVAL_OUT=$$@.part \
	  $(PNR) eco/clock_arrivals.tcl > $(1)/$(2)/checks/arrivals_$(3).log 2>&1 \
	  || { tail -n 20 $(1)/$(2)/checks/arrivals_$(3).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach dir,$(BUILD_DIR) $(FIX_DIR) $(ECO_DIR),$(foreach level,$(FIX_LAYOUT_LEVELS),$(foreach corner,slow fast, \
  $(eval $(call clock_arrivals,$(dir),$(level),$(corner))))))

# $(call clock_shift,BASE DIR,DIR,LEVEL,PENDING KEY) fails on a shift over the limits, unless the miss
# stands in signoff/pending under the key and is no more than 0.5 ps worse than the figures listed there.
define clock_shift
	@status=0; for corner in slow fast; do \
	  $(PYTHON) eco/route_diff.py --arrivals --limit $(CLOCK_SHIFT_LIMIT) --pin-limit $(CLOCK_PIN_SHIFT_LIMIT) \
	    --base $(1)/$(3)/checks/arrivals_$$corner.txt --eco $(2)/$(3)/checks/arrivals_$$corner.txt \
	    --renamed $(wildcard $(2)/$(3)/eco/renamed_cells.txt) --pending-key $(4) --corner $$corner \
	    > $(2)/$(3)/checks/clock_shift_$$corner.rpt || status=1; \
	  sed "s/^/$(3) $$corner: /" $(2)/$(3)/checks/clock_shift_$$corner.rpt; \
	  grep -q '^arrivals: \(PASS\|FAIL\)' $(2)/$(3)/checks/clock_shift_$$corner.rpt || status=2; \
	done; \
	exit $$status
endef

fix-clock-shift-%: $(foreach corner,slow fast,$(BUILD_DIR)/%/checks/arrivals_$(corner).txt $(FIX_DIR)/%/checks/arrivals_$(corner).txt)
	$(call clock_shift,$(BUILD_DIR),$(FIX_DIR),$*,fix_clock_shift)

eco-clock-shift-%: $(foreach corner,slow fast,$(FIX_DIR)/%/checks/arrivals_$(corner).txt $(ECO_DIR)/%/checks/arrivals_$(corner).txt)
	$(call clock_shift,$(FIX_DIR),$(ECO_DIR),$*,eco_clock_shift)

# OUR OWN CHECKS OF THE FIXED BASE
# As for the flush-epoch revision: each on the revision's databases, taken as they stand (-o). The
# layout check learns which spares the fix uses from its own list.
FIX_FINALS := $(foreach level,$(FIX_LAYOUT_LEVELS),$(FIX_DIR)/$(level)/final.odb \
  $(addprefix $(FIX_DIR)/$(level)/final/final,.v .def .spef))

FIX_OWN_READY := $(addprefix fix-,$(FIX_LAYOUT_LEVELS)) $(FIX_DIR)/ozieri_erc/views/ozieri_erc.lef \
  | $(addprefix $(FIX_DIR)/,$(FIX_KEPT))

fix-flat-timing fix-clock-check: $(FIX_OWN_READY)
	$(MAKE) --no-print-directory BUILD_DIR=$(FIX_DIR) $(addprefix -o ,$(FIX_FINALS)) $(subst fix-,,$@)

fix-layout-check-final: $(FIX_OWN_READY)
	$(MAKE) --no-print-directory BUILD_DIR=$(FIX_DIR) CHECK_RUN_DIR=$(FIX_DIR) \
	  $(foreach level,$(FIX_LAYOUT_LEVELS),$(level)_USED_SPARES=$(FIX_DIR)/$(level)/fix/spares_used.txt) \
	  $(addprefix layout-check-final-,$(FIX_LAYOUT_LEVELS))

fix-four-state: $(FIX_OWN_READY)
	$(MAKE) --no-print-directory FOUR_STATE_DIR=$(FIX_DIR)/checks \
	  FOUR_STATE_NETLIST_erc_bank=$(FIX_DIR)/erc_bank/final/final.v \
	  FOUR_STATE_NETLIST_ozieri_erc=$(FIX_DIR)/ozieri_erc/final/final.v four-state-erc_bank four-state-ozieri_erc

fix-checks: $(addprefix fix-equiv-,$(FIX_LAYOUT_LEVELS)) $(addprefix test-fix-equiv-,$(FIX_LAYOUT_LEVELS)) \
	$(addprefix fix-scan-shift-,$(FIX_LAYOUT_LEVELS)) $(addprefix fix-route-check-,$(FIX_LAYOUT_LEVELS)) \
	$(addprefix fix-clock-shift-,$(FIX_LAYOUT_LEVELS)) fix-start

fix-own-checks: fix-flat-timing fix-clock-check fix-layout-check-final fix-four-state

.PHONY: fix-flat-timing fix-clock-check fix-layout-check-final fix-four-state fix-checks fix-own-checks

# PLANTED FAULTS
# The arrival comparison must fail on a list whose median is 4 ps late, on one whose worst pin is 10.6 ps
# late, and on a lost clock pin, while a renamed spare flop passes with its record and fails without it.
# An open miss must fail when it is worse by more than 0.5 ps than the figures of its pending row
# (tests/cases/pending_planted.txt), or when the row gives none, and a flat summary must fail on any
# fault beside the input hold credits. The fix stage must stop when its held route cannot route, here by
# allowing it no attempt, instead of routing freely.
HELD_TEST_DIR  := $(BUILD_DIR)/tests/held_route
PLANTED_DIR    := $(BUILD_DIR)/tests/open_misses
CLOCK_CASE     := tests/cases/clock_shift
PENDING_CASE   := tests/cases/pending
CLOCK_SHIFT     = $(PYTHON) eco/route_diff.py --arrivals --limit $(CLOCK_SHIFT_LIMIT) --pin-limit $(CLOCK_PIN_SHIFT_LIMIT)

# $(call planted_fails,TEST,CASE,COMMAND,EXPECTED LINE)
define planted_fails
	@mkdir -p $(PLANTED_DIR)
	@if $(3) > $(PLANTED_DIR)/$(2).log 2>&1; then cat $(PLANTED_DIR)/$(2).log; echo "$(1): the $(2) case passed"; exit 1; fi
	@sed "s/^/$(2): /" $(PLANTED_DIR)/$(2).log
	@grep -q -- '$(4)' $(PLANTED_DIR)/$(2).log || { echo "$(1): the $(2) case failed for another reason"; exit 1; }
endef

test-clock-shift: test-pending-figure
	@$(CLOCK_SHIFT) --base $(CLOCK_CASE)_base.txt --eco $(CLOCK_CASE)_base.txt > /dev/null \
	  || { echo "test-clock-shift: equal lists failed"; exit 1; }
	$(call planted_fails,test-clock-shift,late,$(CLOCK_SHIFT) --base $(CLOCK_CASE)_base.txt --eco $(CLOCK_CASE)_late.txt,late shift median +4.00)
	$(call planted_fails,test-clock-shift,pin,$(CLOCK_SHIFT) --base $(CLOCK_CASE)_base.txt --eco $(CLOCK_CASE)_pin.txt,largest +10.60 +10.60 ps)
	@$(CLOCK_SHIFT) --pin-limit 11 --base $(CLOCK_CASE)_base.txt --eco $(CLOCK_CASE)_pin.txt > /dev/null \
	  || { echo "test-clock-shift: the pin case fails at a pin limit of 11 ps"; exit 1; }
	@$(CLOCK_SHIFT) --base $(CLOCK_CASE)_spare_base.txt --eco $(CLOCK_CASE)_spare_renamed.txt \
	  --renamed $(CLOCK_CASE)_renamed_cells.txt || { echo "test-clock-shift: the renamed spare flop failed"; exit 1; }
	$(call planted_fails,test-clock-shift,unrecorded,$(CLOCK_SHIFT) --base $(CLOCK_CASE)_spare_base.txt --eco $(CLOCK_CASE)_spare_renamed.txt,missing spare_sdff_0/CLK)
	$(call planted_fails,test-clock-shift,lost,$(CLOCK_SHIFT) --base $(CLOCK_CASE)_spare_base.txt --eco $(CLOCK_CASE)_spare_lost.txt --renamed $(CLOCK_CASE)_renamed_cells.txt,missing u_c/CLK$$)
	@echo "test-clock-shift: the late list, the late pin and the lost clock pins fail, as they must"

test-pending-figure:
	$(call planted_fails,test-pending-figure,clock_worse,$(CLOCK_SHIFT) --base $(CLOCK_CASE)_base.txt --eco $(CLOCK_CASE)_late.txt --pending $(PENDING_CASE)_planted.txt --pending-key eco_clock_shift,FAIL eco_clock_shift slow_median now 4.00 ps)
	@$(CLOCK_SHIFT) --base $(CLOCK_CASE)_base.txt --eco $(CLOCK_CASE)_late.txt --pending $(PENDING_CASE)_planted.txt \
	  --pending-key eco_clock_shift_held --corner fast | grep '^arrivals: the shift' \
	  || { echo "test-pending-figure: the late list failed against its own figures"; exit 1; }
	$(call planted_fails,test-pending-figure,clock_bare,$(CLOCK_SHIFT) --base $(CLOCK_CASE)_base.txt --eco $(CLOCK_CASE)_late.txt --pending $(PENDING_CASE)_planted.txt --pending-key eco_clock_shift_bare,gives no figures)
	$(call planted_fails,test-pending-figure,credit_worse,$(PYTHON) checks/pending.py --pending $(PENDING_CASE)_planted.txt --key eco_input_credit --flat-summary $(PENDING_CASE)_flat_worse.rpt,FAIL eco_input_credit shortfall now 0.80 ps)
	@$(PYTHON) checks/pending.py --pending $(PENDING_CASE)_planted.txt --key eco_input_credit_held \
	  --flat-summary $(PENDING_CASE)_flat_worse.rpt > /dev/null \
	  || { echo "test-pending-figure: the credit shortfall failed against its own figure"; exit 1; }
	$(call planted_fails,test-pending-figure,credit_other,$(PYTHON) checks/pending.py --pending $(PENDING_CASE)_planted.txt --key eco_input_credit --flat-summary $(PENDING_CASE)_flat_other.rpt,fails on more than input hold credits)
	@echo "test-pending-figure: the worse figures, the bare row and the other fault fail, as they must"

test-held-route: $(BUILD_DIR)/erc_bank/final.odb
	@rm -rf $(HELD_TEST_DIR) && mkdir -p $(HELD_TEST_DIR)
	@if $(MAKE) --no-print-directory FIX_DIR=$(HELD_TEST_DIR) ECO_HELD_ATTEMPTS=0 $(HELD_TEST_DIR)/erc_bank/eco.odb \
	  > $(HELD_TEST_DIR)/make.log 2>&1; then echo "test-held-route: the stage passed without a held route"; exit 1; fi
	@grep -h 'held route of fix_route did not route clean' $(HELD_TEST_DIR)/erc_bank/logs/fix.log \
	  || { tail -n 20 $(HELD_TEST_DIR)/make.log; echo "test-held-route: the stage failed for another reason"; exit 1; }
	@! grep -q 'free route of' $(HELD_TEST_DIR)/erc_bank/logs/fix.log \
	  || { echo "test-held-route: the stage routed freely"; exit 1; }
	@echo "test-held-route: the fix stage stops when its held route fails, as it must"

.PHONY: test-clock-shift test-pending-figure test-held-route

# CELL COUNT OF EACH REVISION
fix-cell-count: $(FIX_OWN_READY)
	$(MAKE) --no-print-directory BUILD_DIR=$(FIX_DIR) CHECK_RUN_DIR=$(FIX_DIR) cell-count

eco-cell-count: $(ECO_OWN_READY)
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) CHECK_RUN_DIR=$(ECO_DIR) cell-count

.PHONY: fix-cell-count eco-cell-count

# PICTURE OF THE FIX
# The fixed layout with the spares that the patch used and the nets that the fix routed marked
fix-picture-%: $(FIX_DIR)/%/final.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(FIX_DIR)/$*/final/final.def \
	  EXTRA_LEFS="$(filter-out $(KIT_LEFS),$(call level_lefs,$*))" IMAGE_FILE=$(FIX_DIR)/$*/final/$*_fix.png IMAGE_WIDTH=1600 \
	  USED_SPARES=$(FIX_DIR)/$*/fix/spares_used.txt PATCH_NETS=$(FIX_DIR)/$*/eco/fix_route_nets.txt \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FIX_DIR)/$*/logs/fix_picture.log 2>&1
