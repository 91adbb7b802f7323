# FLUSH-EPOCH LAYOUT
# Each changed level is patched on the base's routed database (build/LEVEL/final.odb) by eco/LEVEL.tcl into
# build/eco/LEVEL/eco.odb, then filled and written out by the base's final stage. The top is timed on the
# patched bank's views; the sequencer is the base's, linked into build/eco.
ECO_LAYOUT_LEVELS := erc_bank ozieri_erc
ECO_BASE          := $(BUILD_DIR)
ECO_PARTITIONS    := erc_bank
ECO_KEPT          := $(filter-out $(ECO_PARTITIONS),$(PARTITIONS))

ECO_LAYOUT_ENV = LEVEL=$(LEVEL) BUILD_DIR=$(ECO_DIR) BASE_DIR=$(ECO_BASE) PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FILE=$(call sdc_of,$(LEVEL)) PACKAGE_FILE=$(ECO_RTL)/erc_pkg.sv \
	ECO_PATCH=$(ECO_DIR)/$(LEVEL)/eco/cones.patch

# $(call run_eco_stage,SCRIPT,LOG,SETTINGS) runs a script on the patched level, as run_stage does on the base
define run_eco_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tool settings must name the layout tool"; exit 2; }
	@mkdir -p $(addprefix $(ECO_DIR)/$(LEVEL)/,logs reports eco scan final)
	@echo "$(LEVEL), flush-epoch revision: $2"
	@$(ECO_LAYOUT_ENV) $3 $(PNR) $1 > $(ECO_DIR)/$(LEVEL)/logs/$2.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/$(LEVEL)/logs/$2.log; rm -f $@; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(ECO_DIR)/$(LEVEL)/logs/$2.log \
	  || { echo "$(LEVEL): a constraint matches nothing"; rm -f $@; exit 1; }
endef

# CONES
# The cells that the patched netlist adds, found against the routed netlist: registers, macros and ports
# pair by name, and the rest by function. The partitions' base views give their pins at the top.
ECO_CONE_LIBS = $(ALL_SLOW_LIBS) $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
eco_cone_libs = $(ECO_CONE_LIBS) $(if $(filter ozieri_erc,$1),$(foreach part,$(PARTITIONS),$(ECO_BASE)/$(part)/views/$(part)_slow.lib))

define eco_cones
$(ECO_DIR)/$1/eco/cones.patch: $(ECO_BASE)/$1/final/final.v $(ECO_DIR)/$1/synth/synth.v eco/cones.py \
  $(if $(filter ozieri_erc,$1),$(foreach part,$(PARTITIONS),$(ECO_BASE)/$(part)/views/$(part)_slow.lib))
	@mkdir -p $$(@D) $(ECO_DIR)/$1/logs
	@echo "$1, flush-epoch revision: cones"
	@$(PYTHON) eco/cones.py --base $(ECO_BASE)/$1/final/final.v --changed $(ECO_DIR)/$1/synth/synth.v \
	  --lib $(call eco_cone_libs,$1) --hold scan_en=0 test_mode=0 --skip-port scan_out \
	  --dont-use $(foreach pattern,$(SYNTH_DONT_USE),'$(pattern)') --output $$@ > $(ECO_DIR)/$1/logs/cones.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/$1/logs/cones.log; rm -f $$@; exit 1; }
	@grep -h -v '^cones: changed' $(ECO_DIR)/$1/logs/cones.log
endef
$(foreach level,$(ECO_LAYOUT_LEVELS),$(eval $(call eco_cones,$(level))))

# ECO AND FINAL STAGES
ECO_VIEW_FILES = $(foreach part,$(ECO_PARTITIONS),$(addprefix $(ECO_DIR)/$(part)/views/$(part),.lef _slow.lib _fast.lib _typical.lib)) \
	$(foreach part,$(ECO_KEPT),$(addprefix $(BUILD_DIR)/$(part)/views/$(part),.lef _slow.lib _fast.lib _typical.lib))

define eco_level_rules
$(ECO_DIR)/$1/eco.odb $(ECO_DIR)/$1/final.odb $(ECO_DIR)/$1/final/final.gds: LEVEL = $1
$(ECO_DIR)/$1/eco.odb: $(ECO_BASE)/$1/final.odb $(ECO_BASE)/$1/final/chains.txt $(ECO_DIR)/$1/eco/cones.patch \
  eco/$1.tcl eco/procs.tcl eco/settings.tcl eco/route_held.tcl eco/branch_wire.py $(FLOW_COMMON) $(if $(filter ozieri_erc,$1),$(ECO_VIEW_FILES) | $(addprefix $(ECO_DIR)/,$(ECO_KEPT)))
	@rm -f $(ECO_DIR)/$1/eco/*_nets.txt $(ECO_DIR)/$1/eco/*_freed.txt
	$$(call run_eco_stage,eco/$1.tcl,eco)

$(ECO_DIR)/$1/final.odb: $(ECO_DIR)/$1/eco.odb flow/final.tcl
	$$(call run_eco_stage,flow/final.tcl,final)

$(ECO_DIR)/$1/final/final.def $(ECO_DIR)/$1/final/final.v $(ECO_DIR)/$1/final/final.spef: $(ECO_DIR)/$1/final.odb ;
$(ECO_DIR)/$1/place/chains.txt: $(ECO_DIR)/$1/eco.odb ;

$(ECO_DIR)/$1/final/final.gds: $(ECO_DIR)/$1/final.odb flow/gds.py \
  $(if $(filter ozieri_erc,$1),$(foreach part,$(PARTITIONS),$(ECO_DIR)/$(part)/final/final.gds))
	$(PYTHON_KLAYOUT) flow/gds.py --def $(ECO_DIR)/$1/final/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$(call eco_level_lefs,$1)) $$(addprefix --gds ,$(call eco_level_gds,$1)) \
	  --allow-empty 'fake*' --output $$@ > $(ECO_DIR)/$1/logs/gds.log 2>&1 \
	  || { cat $(ECO_DIR)/$1/logs/gds.log; rm -f $$@; exit 1; }
	@cat $(ECO_DIR)/$1/logs/gds.log

eco-$1: $(ECO_DIR)/$1/final/final.gds $(if $(filter $(ECO_PARTITIONS),$1),$(addprefix $(ECO_DIR)/$1/views/$1,.lef _slow.lib _fast.lib _typical.lib))
.PHONY: eco-$1
endef

# Sign-off's frozen clock tree sees each spare flop that the top's ECO took as a sink removed and its
# register as one added. The top's configuration includes this list, since which spares are taken
# follows the base's placement.
$(ECO_DIR)/ozieri_erc/eco/frozen.toml: $(ECO_DIR)/ozieri_erc/eco.odb
	@awk 'BEGIN { printf "[frozen]\nexcept = [" } \
	  NF == 2 { gsub(/\\/, "", $$2); printf "%s\"%s\", \"%s\"", (count++ ? ", " : ""), $$1, $$2 } \
	  NF != 2 { exit 1 } END { print "]" }' $(ECO_DIR)/ozieri_erc/eco/renamed_cells.txt > $@ \
	  || { rm -f $@; echo "$(ECO_DIR)/ozieri_erc/eco/renamed_cells.txt not read"; exit 1; }

eco-ozieri_erc: $(ECO_DIR)/ozieri_erc/eco/frozen.toml

eco_level_lefs = $(KIT_LEFS) $(if $(filter ozieri_erc,$1),$(foreach part,$(PARTITIONS),$(ECO_DIR)/$(part)/views/$(part).lef))
eco_level_gds  = $(KIT_GDS) $(if $(filter ozieri_erc,$1),$(foreach part,$(PARTITIONS),$(ECO_DIR)/$(part)/final/final.gds))
$(foreach level,$(ECO_LAYOUT_LEVELS),$(eval $(call eco_level_rules,$(level))))

# PARTITION VIEWS
# One session a corner, as for the base
define eco_views
$(ECO_DIR)/$1/views/$1.lef $(ECO_DIR)/$1/views/$1_slow.lib $(ECO_DIR)/$1/views/$1_fast.lib $(ECO_DIR)/$1/views/$1_typical.lib: LEVEL = $1
$(ECO_DIR)/$1/views/$1.lef $(ECO_DIR)/$1/views/$1_slow.lib &: $(ECO_DIR)/$1/final.odb flow/views.tcl
	$$(call run_eco_stage,flow/views.tcl,views_slow,CORNERS=slow VIEW_STAGE=final)
$(ECO_DIR)/$1/views/$1_fast.lib: $(ECO_DIR)/$1/final.odb flow/views.tcl
	$$(call run_eco_stage,flow/views.tcl,views_fast,CORNERS=fast VIEW_STAGE=final)
$(ECO_DIR)/$1/views/$1_typical.lib: $(ECO_DIR)/$1/final.odb flow/views.tcl
	$$(call run_eco_stage,flow/views.tcl,views_typical,CORNERS=typical VIEW_STAGE=final)
endef
$(foreach level,$(ECO_LAYOUT_LEVELS),$(eval $(call eco_views,$(level))))

# A partition that the patch leaves alone is the base's, views, netlist and chains included.
$(addprefix $(ECO_DIR)/,$(ECO_KEPT)): $(ECO_DIR)/%: | $(BUILD_DIR)/%/final/final.gds
	@mkdir -p $(ECO_DIR)
	ln -sfn ../$* $@

# Its layout and views are reached through the link. Without this rule a parallel make would take them
# for files of the base's stages and look for their databases under build/eco.
ECO_KEPT_FILES := $(foreach part,$(ECO_KEPT),$(part)/final/final.gds \
	$(addprefix $(part)/views/$(part),.lef _slow.lib _fast.lib _typical.lib))
$(addprefix $(ECO_DIR)/,$(ECO_KEPT_FILES)): $(ECO_DIR)/%: $(BUILD_DIR)/% | $(addprefix $(ECO_DIR)/,$(ECO_KEPT))
	@test -e $@ || { echo "$@: missing behind the link"; exit 1; }

# EQUIVALENCE
# Each patched netlist is proved against the patched RTL, with the hints of its synthesis, as the placed
# netlist of the base is.
define eco_equiv
eco-equiv-$1: $(ECO_DIR)/$1/final/final.v $(ECO_DIR)/$1/synth/synth.v $(call eco_box_stub,$1)
	$$(call equiv_run,$1,$(ECO_DIR)/$1/equiv,$(ECO_DIR)/$1/final/final.v,$$(eco_$1_FILES),$(ECO_DIR)/$1/synth,$(call eco_box_stub,$1))
.PHONY: eco-equiv-$1
endef
$(foreach level,$(ECO_LAYOUT_LEVELS),$(eval $(call eco_equiv,$(level))))

# The proof must fail on the revision with the new nets of two rewired register pins crossed, as a
# patch applied to the wrong pins would leave them; only a proof of difference (exit 1) counts.
define eco_equiv_fault
eco-equiv-fault-$1: $(ECO_DIR)/$1/final/final.v $(ECO_DIR)/$1/eco/cones.patch $(call eco_box_stub,$1) eco/plant_fault.py
	@mkdir -p $(ECO_DIR)/$1/fault
	$(PYTHON) eco/plant_fault.py --patch $(ECO_DIR)/$1/eco/cones.patch --netlist $(ECO_DIR)/$1/final/final.v \
	  --output $(ECO_DIR)/$1/fault/crossed.v
	$$(call equiv_run,$1,$(ECO_DIR)/$1/fault/equiv,$(ECO_DIR)/$1/fault/crossed.v,$$(eco_$1_FILES),$(ECO_DIR)/$1/synth,$(call eco_box_stub,$1))

test-eco-equiv-$1:
	@$(MAKE) --no-print-directory eco-equiv-fault-$1 > $(ECO_DIR)/$1/fault.log 2>&1; \
	  grep -h '^plant_fault\|^equivalence of' $(ECO_DIR)/$1/fault.log; \
	  grep -q 'crossed.v: exit 1$$$$' $(ECO_DIR)/$1/fault.log \
	  && echo "test-eco-equiv: the crossed $1 fails the proof, as it must" \
	  || { echo "test-eco-equiv: the crossed $1 was not proved different"; exit 1; }
.PHONY: eco-equiv-fault-$1 test-eco-equiv-$1
endef
$(foreach level,$(ECO_LAYOUT_LEVELS),$(eval $(call eco_equiv_fault,$(level))))

# SCAN SHIFT
# The scan shift simulation of the patched levels, through the chains that the ECO wrote (the new
# registers in theirs) and, at the top, the patched bank's netlist.
eco-scan-shift-%: $(ECO_DIR)/%/final/final.v $(ECO_DIR)/%/place/chains.txt | $(addprefix $(ECO_DIR)/,$(ECO_KEPT))
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) scan-shift-$*

# SIGN-OFF
# The bank first: the top's check of its levels reads the bank's report of this revision.
signoff-eco-erc_bank: eco-erc_bank $(ECO_TB_STAMP)
	@$(call signoff_run,signoff/erc_bank.eco.toml,build/signoff/erc_bank.eco)

signoff-eco-ozieri_erc: eco-ozieri_erc $(ECO_TB_STAMP) signoff-eco-erc_bank signoff-erc_seq
	@$(call signoff_run,signoff/ozieri_erc.eco.toml,build/signoff/ozieri_erc.eco)

# Our own checks of the revision
eco-checks: $(addprefix eco-equiv-,$(ECO_LAYOUT_LEVELS)) $(addprefix eco-scan-shift-,$(ECO_LAYOUT_LEVELS)) \
	$(addprefix test-eco-equiv-,$(ECO_LAYOUT_LEVELS)) $(addprefix eco-route-check-,$(ECO_LAYOUT_LEVELS)) \
	$(addprefix eco-clock-shift-,$(ECO_LAYOUT_LEVELS))

.PHONY: $(addprefix eco-,$(ECO_LAYOUT_LEVELS)) $(addprefix signoff-eco-,$(ECO_LAYOUT_LEVELS)) eco-checks

# OUR OWN CHECKS OF THE REVISION
# Flat timing, the clock check, the final layout check, the four-state simulation and the metal gaps,
# each on the revision's databases, which these sub-makes take as they stand (-o) rather than rebuild.
ECO_FINALS := $(foreach level,$(ECO_LAYOUT_LEVELS),$(ECO_DIR)/$(level)/final.odb \
  $(addprefix $(ECO_DIR)/$(level)/final/final,.v .def .spef))

ECO_OWN_READY := $(addprefix eco-,$(ECO_LAYOUT_LEVELS)) $(ECO_DIR)/ozieri_erc/views/ozieri_erc.lef \
  | $(addprefix $(ECO_DIR)/,$(ECO_KEPT))

eco-clock-check: $(ECO_OWN_READY)
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) $(addprefix -o ,$(ECO_FINALS)) $(subst eco-,,$@)

# Flat timing fails the revision unless its only faults are input hold credits below the partitions'
# claim, tb/pending lists them (eco_input_credit), and the largest shortfall is no more than 0.5 ps
# over the one listed there. Those stay open.
eco-flat-timing: $(ECO_OWN_READY)
	@$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) $(addprefix -o ,$(ECO_FINALS)) flat-timing; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^eco_input_credit[[:space:]]' tb/pending 2>/dev/null \
	  && $(PYTHON) checks/pending.py --key eco_input_credit --flat-summary $(ECO_DIR)/ozieri_erc/flat/summary.rpt; then \
	  echo "eco-flat-timing: the input hold credit shortfall stands open in tb/pending (eco_input_credit)"; status=0; fi; \
	exit $$status

eco-layout-check-final: $(ECO_OWN_READY)
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) CHECK_RUN_DIR=$(ECO_DIR) \
	  $(foreach level,$(ECO_LAYOUT_LEVELS),$(level)_USED_SPARES=$(ECO_DIR)/$(level)/fix/spares_used.txt) \
	  $(addprefix layout-check-final-,$(ECO_LAYOUT_LEVELS))

eco-four-state: $(ECO_OWN_READY)
	$(MAKE) --no-print-directory FOUR_STATE_DIR=$(ECO_DIR)/checks \
	  FOUR_STATE_NETLIST_erc_bank=$(ECO_DIR)/erc_bank/final/final.v \
	  FOUR_STATE_NETLIST_ozieri_erc=$(ECO_DIR)/ozieri_erc/final/final.v four-state-erc_bank four-state-ozieri_erc

eco-metal-gaps: $(ECO_OWN_READY)
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) CHECK_RUN_DIR=$(ECO_DIR) METAL_GAP_KEY=metal_gaps_eco \
	  $(addprefix metal-gaps-,$(ECO_LAYOUT_LEVELS))

eco-own-checks: eco-flat-timing eco-clock-check eco-layout-check-final eco-four-state eco-metal-gaps

.PHONY: eco-flat-timing eco-clock-check eco-layout-check-final eco-four-state eco-metal-gaps
.PHONY: eco-own-checks

# WAY CHECK SLACK
# Setup slack at SS of the registers whose inputs the bank's patch rewires (the way checks' hit
# registers), from the cycle session on a bank's final netlist with sign-off's parasitics, against the
# 60 ps kept on them for the epoch compare. eco-way-slack times the routed base, and
# eco-way-slack-revision the patched bank once its sign-off has run, with the slack that the patch took
# at each endpoint. Both read the layouts as they stand.
WAY_RESERVE ?= 60
WAY_DIR     := $(ECO_DIR)/way_slack
WAY_PATCH   := $(ECO_DIR)/erc_bank/eco/cones.patch

# $(call way_slack,LABEL,LAYOUT UNDER BUILD_DIR,SIGN-OFF RUN UNDER BUILD_DIR[,BASE ENDPOINTS])
define way_slack
	@mkdir -p $(WAY_DIR)
	@$(MAKE) --no-print-directory CYCLE_RUN_DIR=$(BUILD_DIR) CYCLE_DIR=$(WAY_DIR)/$1 CYCLE_CORNER=slow CYCLE_MODE=func \
	  CYCLE_LAYOUT_erc_bank=$2 CYCLE_SIGNOFF_erc_bank=$3 cycle-erc_bank > $(WAY_DIR)/$1.log 2>&1 \
	  || { tail -n 20 $(WAY_DIR)/$1.log; exit 1; }
	@$(PYTHON) eco/way_slack.py --patch $(WAY_PATCH) --endpoints $(WAY_DIR)/$1/erc_bank/endpoints.tsv \
	  $(if $4,--base $4) --reserve $(WAY_RESERVE) --label $1 --report $(WAY_DIR)/$1.rpt
endef

eco-way-slack: $(WAY_PATCH) eco/way_slack.py
	$(call way_slack,base,erc_bank,signoff/erc_bank)

# The revision is set beside the base's list, which eco-way-slack leaves
eco-way-slack-revision: $(WAY_PATCH) eco/way_slack.py
	$(call way_slack,revision,$(patsubst $(BUILD_DIR)/%,%,$(ECO_DIR))/erc_bank,signoff/erc_bank.eco,$(WAY_DIR)/base/erc_bank/endpoints.tsv)

# PLANTED WAY CHECK SLACK
# On the base's endpoint list: the list cut before its end line, a patch that rewires a pin that the
# session did not time, and a patch that rewires nothing must each fail as unread.
WAY_TEST_DIR := $(ECO_DIR)/test/way_slack
WAY_SLACK     = $(PYTHON) eco/way_slack.py --reserve $(WAY_RESERVE)

test-eco-way-slack:
	@test -s $(WAY_DIR)/base/erc_bank/endpoints.tsv || { echo "test-eco-way-slack: run make eco-way-slack first"; exit 1; }
	@rm -rf $(WAY_TEST_DIR) && mkdir -p $(WAY_TEST_DIR)
	@head -n -1 $(WAY_DIR)/base/erc_bank/endpoints.tsv > $(WAY_TEST_DIR)/cut.tsv
	@{ cat $(WAY_PATCH); echo 'rewire u_check.absent_q$$_DFF_P_ D new:eco_net_0'; } > $(WAY_TEST_DIR)/untimed.patch
	@grep -v '^rewire' $(WAY_PATCH) > $(WAY_TEST_DIR)/bare.patch
	$(call planted_fails,test-eco-way-slack,cut,$(WAY_SLACK) --patch $(WAY_PATCH) --endpoints $(WAY_TEST_DIR)/cut.tsv --report $(WAY_TEST_DIR)/cut.rpt,cut.tsv: truncated,$(WAY_TEST_DIR))
	$(call planted_fails,test-eco-way-slack,untimed,$(WAY_SLACK) --patch $(WAY_TEST_DIR)/untimed.patch --endpoints $(WAY_DIR)/base/erc_bank/endpoints.tsv --report $(WAY_TEST_DIR)/untimed.rpt,endpoints are not timed: u_check.absent_q,$(WAY_TEST_DIR))
	$(call planted_fails,test-eco-way-slack,bare,$(WAY_SLACK) --patch $(WAY_TEST_DIR)/bare.patch --endpoints $(WAY_DIR)/base/erc_bank/endpoints.tsv --report $(WAY_TEST_DIR)/bare.rpt,bare.patch rewires no pin,$(WAY_TEST_DIR))
	@echo "test-eco-way-slack: the cut list, the untimed pin and the bare patch fail as unread, as they must"

.PHONY: eco-way-slack eco-way-slack-revision test-eco-way-slack
