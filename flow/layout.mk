# Layout stages of every level: floorplan, pdn, scan, place, then the partition views that the top is placed on.
# PNR names the layout tool and comes from the project's tool settings.

LAYOUT_LOCAL    ?= build/layout/local.mk
-include $(LAYOUT_LOCAL)

BUILD_DIR       ?= build
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS  ?= 4
OPENROAD        ?= openroad
PACKAGE_FILE    ?= rtl/erc_pkg.sv
LAYOUT_LEVELS   := erc_bank erc_seq ozieri_erc
PARTITIONS      := erc_bank erc_seq
LAYOUT_STAGES   := floorplan pdn scan place cts grt route eco final

netlist_of = $(if $(NETLIST_$1),$(NETLIST_$1),$(BUILD_DIR)/$1/synth/synth.v)
sdc_of     = $(if $(SDC_$1),$(SDC_$1),constraints/$1.sdc)

LAYOUT_ENV = LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) NETLIST=$(call netlist_of,$(LEVEL)) \
	SDC_FILE=$(call sdc_of,$(LEVEL)) PACKAGE_FILE=$(PACKAGE_FILE)

# Runs a stage; fails on a script error and on any constraint that matched nothing
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tool settings must name the layout tool"; exit 2; }
	@mkdir -p $(addprefix $(BUILD_DIR)/$(LEVEL)/,logs reports scan place route final)
	@echo "$(LEVEL): $1"
	@$(LAYOUT_ENV) $2 $(PNR) flow/$1.tcl > $(BUILD_DIR)/$(LEVEL)/logs/$1$3.log 2>&1 \
	  || { tail -n 30 $(BUILD_DIR)/$(LEVEL)/logs/$1$3.log; rm -f $@; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(BUILD_DIR)/$(LEVEL)/logs/$1$3.log \
	  || { echo "$(LEVEL): a constraint matches nothing"; rm -f $@; exit 1; }
endef

FLOW_COMMON := flow/common.tcl flow/settings.tcl

# STAGES
$(BUILD_DIR)/%/floorplan.odb: LEVEL = $*
$(BUILD_DIR)/%/floorplan.odb: flow/floorplan.tcl flow/%/floorplan.tcl flow/%/settings.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan)

$(BUILD_DIR)/%/pdn.odb: LEVEL = $*
$(BUILD_DIR)/%/pdn.odb: $(BUILD_DIR)/%/floorplan.odb flow/pdn.tcl flow/%/pdn.tcl
	$(call run_stage,pdn)

$(BUILD_DIR)/%/scan.odb: LEVEL = $*
$(BUILD_DIR)/%/scan.odb: $(BUILD_DIR)/%/pdn.odb flow/scan.tcl $(PACKAGE_FILE)
	$(call run_stage,scan)

$(BUILD_DIR)/%/place.odb: LEVEL = $*
$(BUILD_DIR)/%/place.odb: $(BUILD_DIR)/%/scan.odb flow/place.tcl flow/spares.tcl flow/%/settings.tcl $(FLOW_COMMON)
	$(call run_stage,place)

$(BUILD_DIR)/%/cts.odb: LEVEL = $*
$(BUILD_DIR)/%/cts.odb: $(BUILD_DIR)/%/place.odb flow/cts.tcl flow/%/settings.tcl $(FLOW_COMMON)
	$(call run_stage,cts)

$(BUILD_DIR)/%/grt.odb: LEVEL = $*
$(BUILD_DIR)/%/grt.odb: $(BUILD_DIR)/%/cts.odb flow/grt.tcl
	$(call run_stage,grt)

$(BUILD_DIR)/%/route.odb: LEVEL = $*
$(BUILD_DIR)/%/route.odb: $(BUILD_DIR)/%/grt.odb flow/route.tcl
	$(call run_stage,route)

$(BUILD_DIR)/%/eco.odb: LEVEL = $*
$(BUILD_DIR)/%/eco.odb: $(BUILD_DIR)/%/route.odb flow/eco.tcl
	$(call run_stage,eco)

# The top's link inputs get their hold cells in a session of the fast corner alone
$(BUILD_DIR)/ozieri_erc/eco.odb: LEVEL = ozieri_erc
$(BUILD_DIR)/ozieri_erc/eco.odb: $(BUILD_DIR)/ozieri_erc/route.odb flow/eco.tcl flow/credit.tcl
	@rm -f $(BUILD_DIR)/ozieri_erc/eco/credit_pins.txt
	$(call run_stage,eco)
	$(call run_stage,credit,CORNERS=fast)

$(BUILD_DIR)/%/final.odb: LEVEL = $*
$(BUILD_DIR)/%/final.odb: $(BUILD_DIR)/%/eco.odb flow/final.tcl
	$(call run_stage,final)

$(BUILD_DIR)/%/final/final.def $(BUILD_DIR)/%/final/final.v $(BUILD_DIR)/%/final/final.spef $(BUILD_DIR)/%/final/chains.txt \
  $(BUILD_DIR)/%/final/slvt_barred.txt: $(BUILD_DIR)/%/final.odb ;

$(BUILD_DIR)/%/place/placed.v $(BUILD_DIR)/%/place/placed.def $(BUILD_DIR)/%/place/chains.txt: $(BUILD_DIR)/%/place.odb ;

# Netlist and constraints of each level
$(foreach level,$(LAYOUT_LEVELS),$(eval $(BUILD_DIR)/$(level)/floorplan.odb: $(call netlist_of,$(level)) $(call sdc_of,$(level))))

# PARTITION VIEWS
VIEW_STAGE ?= final

define partition_views
$(BUILD_DIR)/$1/views/$1.lef $(BUILD_DIR)/$1/views/$1_slow.lib $(BUILD_DIR)/$1/views/$1_fast.lib $(BUILD_DIR)/$1/views/$1_typical.lib: LEVEL = $1
$(BUILD_DIR)/$1/views/$1.lef $(BUILD_DIR)/$1/views/$1_slow.lib &: $(BUILD_DIR)/$1/$(VIEW_STAGE).odb flow/views.tcl
	$$(call run_stage,views,CORNERS=slow VIEW_STAGE=$(VIEW_STAGE),_slow)
$(BUILD_DIR)/$1/views/$1_fast.lib: $(BUILD_DIR)/$1/$(VIEW_STAGE).odb flow/views.tcl
	$$(call run_stage,views,CORNERS=fast VIEW_STAGE=$(VIEW_STAGE),_fast)
$(BUILD_DIR)/$1/views/$1_typical.lib: $(BUILD_DIR)/$1/$(VIEW_STAGE).odb flow/views.tcl
	$$(call run_stage,views,CORNERS=typical VIEW_STAGE=$(VIEW_STAGE),_typical)
views-$1: $(addprefix $(BUILD_DIR)/$1/views/$1,.lef _slow.lib _fast.lib _typical.lib)
endef
$(foreach part,$(PARTITIONS),$(eval $(call partition_views,$(part))))

# The top's own views are for the chip's integration
$(eval $(call partition_views,ozieri_erc))
$(BUILD_DIR)/ozieri_erc/views/ozieri_erc_typical.lib: $(foreach part,$(PARTITIONS),$(BUILD_DIR)/$(part)/views/$(part)_typical.lib)

PARTITION_VIEWS := $(foreach part,$(PARTITIONS),$(addprefix $(BUILD_DIR)/$(part)/views/$(part),.lef _slow.lib _fast.lib))
$(BUILD_DIR)/ozieri_erc/floorplan.odb: $(PARTITION_VIEWS)

# MACRO DERATES
# The kit's corner ratios behind the derates of the typical-only macros in the partitions' constraints
STA ?= sta

macro-derate:
	@mkdir -p $(BUILD_DIR)/derate
	PLATFORM_DIR=$(PLATFORM_DIR) DERATE_REPORT=$(BUILD_DIR)/derate/macro_derate.rpt \
	  $(STA) -no_splash -exit flow/macro_derate.tcl > $(BUILD_DIR)/derate/macro_derate.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/derate/macro_derate.log; exit 1; }
	@cat $(BUILD_DIR)/derate/macro_derate.rpt

# CHECKS AND PICTURES
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
level_lefs = $(KIT_LEFS) $(if $(filter ozieri_erc,$1),$(foreach part,$(PARTITIONS),$(BUILD_DIR)/$(part)/views/$(part).lef))

.PHONY: macro-derate $(addprefix floorplan-,$(LAYOUT_LEVELS)) $(addprefix pdn-,$(LAYOUT_LEVELS)) \
	$(addprefix scan-,$(LAYOUT_LEVELS)) $(addprefix place-,$(LAYOUT_LEVELS)) \
	$(addprefix views-,$(LAYOUT_LEVELS)) layout layout-ci clock-check test-clock-check test-link-credit

$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage)-$(level): $(BUILD_DIR)/$(level)/$(stage).odb)))

# CI lays the bank out through placement
layout-ci: $(BUILD_DIR)/erc_bank/place.odb

# The partitions' register arrivals against the top's, on the routed top at the slow corner
clock-check: LEVEL = ozieri_erc
clock-check: $(BUILD_DIR)/ozieri_erc/final.odb flow/clock_check.tcl
	$(call run_stage,clock_check,CORNERS=slow)
	@cat $(BUILD_DIR)/ozieri_erc/checks/clock_check.rpt

# A partition built 100 ps slower than its view says must fail the check
test-clock-check: LEVEL = ozieri_erc
test-clock-check: $(BUILD_DIR)/ozieri_erc/final.odb flow/clock_check.tcl
	@$(LAYOUT_ENV) CORNERS=slow CLOCK_CHECK_OFFSET=100 $(PNR) flow/clock_check.tcl > $(BUILD_DIR)/ozieri_erc/logs/clock_check_bad.log 2>&1; \
	  status=$$?; grep -h FAIL $(BUILD_DIR)/ozieri_erc/checks/clock_check.rpt; \
	  test $$status -eq 1 && grep -q "clock check: FAIL" $(BUILD_DIR)/ozieri_erc/checks/clock_check.rpt \
	  && echo "clock check failed on the offset partitions, as it must" \
	  || { echo "clock check exited $$status on the offset partitions"; exit 1; }

# The link credit stage must fail where four hold cells cannot bring a link input to its credit: asked for
# 1,000 ps of margin on a copy of the top's routed database, every link input stays short.
CREDIT_TEST_DIR = $(BUILD_DIR)/tests/credit
test-link-credit: LEVEL = ozieri_erc
test-link-credit: $(BUILD_DIR)/ozieri_erc/eco.odb flow/credit.tcl
	@rm -rf $(CREDIT_TEST_DIR) && mkdir -p $(addprefix $(CREDIT_TEST_DIR)/ozieri_erc/,eco logs reports)
	@cp $(BUILD_DIR)/ozieri_erc/eco.odb $(CREDIT_TEST_DIR)/ozieri_erc/eco.odb
	@for part in $(PARTITIONS); do ln -s $(abspath $(BUILD_DIR))/$$part $(CREDIT_TEST_DIR)/$$part; done
	@$(LAYOUT_ENV) BUILD_DIR=$(CREDIT_TEST_DIR) CORNERS=fast LINK_CREDIT_MARGIN=1000 $(PNR) flow/credit.tcl \
	  > $(CREDIT_TEST_DIR)/credit.log 2>&1; status=$$?; grep -h '^credit: u_\|FAIL' $(CREDIT_TEST_DIR)/credit.log | cut -c1-160; \
	  test $$status -ne 0 && grep -q "link inputs still short of their credit" $(CREDIT_TEST_DIR)/credit.log \
	  && echo "test-link-credit: the stage fails where a link input stays short, as it must" \
	  || { echo "test-link-credit: the stage exited $$status with every link input asked for 1,000 ps more"; exit 1; }

picture-%: $(BUILD_DIR)/%/place.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD_DIR)/$*/place/placed.def \
	  EXTRA_LEFS="$(filter-out $(KIT_LEFS),$(call level_lefs,$*))" IMAGE_FILE=$(BUILD_DIR)/$*/place/placed.png \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/$*/logs/picture.log 2>&1

layout: $(addprefix layout-check-,$(LAYOUT_LEVELS)) $(addprefix gds-,$(LAYOUT_LEVELS)) $(addprefix views-,$(LAYOUT_LEVELS))

# GDS
# Each level streams its routed DEF with the cells' layouts and, at the top, the partitions' own GDS.
# The SRAM and register file models have no layout and stay empty cells.
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
level_gds = $(KIT_GDS) $(if $(filter ozieri_erc,$1),$(foreach part,$(PARTITIONS),$(BUILD_DIR)/$(part)/final/final.gds))
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

$(BUILD_DIR)/%/final/final.gds: $(BUILD_DIR)/%/final.odb flow/gds.py
	$(PYTHON_KLAYOUT) flow/gds.py --def $(BUILD_DIR)/$*/final/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(call level_lefs,$*)) $(addprefix --gds ,$(call level_gds,$*)) \
	  --allow-empty 'fake*' --output $@ > $(BUILD_DIR)/$*/logs/gds.log 2>&1 || { cat $(BUILD_DIR)/$*/logs/gds.log; rm -f $@; exit 1; }
	@cat $(BUILD_DIR)/$*/logs/gds.log

$(BUILD_DIR)/ozieri_erc/final/final.gds: $(foreach part,$(PARTITIONS),$(BUILD_DIR)/$(part)/final/final.gds)

gds-%: $(BUILD_DIR)/%/final/final.gds ;

# Pictures of the routed layout, full size and small for the README
final-picture-%: $(BUILD_DIR)/%/final.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD_DIR)/$*/final/final.def \
	  EXTRA_LEFS="$(filter-out $(KIT_LEFS),$(call level_lefs,$*))" IMAGE_FILE=$(BUILD_DIR)/$*/final/$*.png IMAGE_WIDTH=1600 \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/$*/logs/final_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD_DIR)/$*/final/final.def \
	  EXTRA_LEFS="$(filter-out $(KIT_LEFS),$(call level_lefs,$*))" IMAGE_FILE=$(BUILD_DIR)/$*/final/$*_small.png IMAGE_WIDTH=480 \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl >> $(BUILD_DIR)/$*/logs/final_picture.log 2>&1

# The placement that the global route was judged on
grt-picture-%: $(BUILD_DIR)/%/grt.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD_DIR)/$*/route/grt.def \
	  EXTRA_LEFS="$(filter-out $(KIT_LEFS),$(call level_lefs,$*))" IMAGE_FILE=$(BUILD_DIR)/$*/route/grt.png IMAGE_WIDTH=1600 \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/$*/logs/grt_picture.log 2>&1

# LEAKAGE AT SS
# Read from the final layouts as they stand, never rebuilt: make leakage BUILD_DIR=FOLDER reports
# another build, such as a release's.
.PHONY: leakage $(addprefix leakage-,$(LAYOUT_LEVELS))
$(addprefix leakage-,$(LAYOUT_LEVELS)): leakage-%:
	@test -f $(BUILD_DIR)/$*/final.odb || { echo "leakage: no $(BUILD_DIR)/$*/final.odb"; exit 1; }
	$(call run_stage,leakage,LEVEL=$* CORNERS=slow)
leakage-ozieri_erc: LEVEL = ozieri_erc
leakage-erc_bank: LEVEL = erc_bank
leakage-erc_seq: LEVEL = erc_seq
leakage: $(addprefix leakage-,$(LAYOUT_LEVELS))
	@cat $(foreach level,$(LAYOUT_LEVELS),$(BUILD_DIR)/$(level)/reports/leakage_ss.rpt)

# PLANTED TRUNK WIRES
# The route stage's trunk check runs alone, on hand-drawn layouts under the bank's rule (M5 and M6). In
# tests/cases/trunk_rule_beside.def a signal net runs on the track next to the trunk on M5 and on M6, and
# must fail. trunk_rule_clear.def has it three tracks off, another net at exactly the rule's spacing, one
# beside the trunk on M4, below the rule's layers, and one beside a tapered end of the trunk and one in
# line with its M5 end, which are reported only. It must pass, but fail with the router's taper warning
# planted in its log and with a taper warning that gives no length, pass with one that gives 0.0 um, pass
# with the warning in an earlier call of the router and none in the last (FINAL_LOG), fail with it in the
# last call alone, and fail again where its rule keeps only the layer's own spacing on M5.
TRUNK_TEST_DIR := $(BUILD_DIR)/tests/trunk_rule
TRUNK_CASE     := tests/cases/trunk_rule
TRUNK_REPORT   := $(TRUNK_TEST_DIR)/erc_bank/reports/route_trunks.rpt
trunk_check     = LEVEL=erc_bank BUILD_DIR=$(TRUNK_TEST_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
                  ROUTED_DEF=$1 ROUTE_LOG=$(TRUNK_CASE)_$2.log $(if $4,FINAL_LOG=$(TRUNK_CASE)_$4.log) \
                  $(PNR) flow/route.tcl > $(TRUNK_TEST_DIR)/$3.log 2>&1; \
                  status=$$?; test ! -f $(TRUNK_REPORT) || mv $(TRUNK_REPORT) $(TRUNK_TEST_DIR)/$3.rpt

.PHONY: test-trunk-rule
test-trunk-rule:
	@rm -rf $(TRUNK_TEST_DIR) && mkdir -p $(TRUNK_TEST_DIR)/erc_bank/route $(TRUNK_TEST_DIR)/erc_bank/reports
	@cp $(TRUNK_CASE)_trunks.txt $(TRUNK_TEST_DIR)/erc_bank/route/trunks.txt
	@$(call trunk_check,$(TRUNK_CASE)_clear.def,clean,clear); test $$status -eq 0 \
	  && grep -qx 'trunk rule: PASS' $(TRUNK_TEST_DIR)/clear.rpt \
	  && grep -qx 'wires of other nets at a taper or a wire end: 2, 0.4 um alongside' $(TRUNK_TEST_DIR)/clear.rpt \
	  || { tail -n 20 $(TRUNK_TEST_DIR)/clear.log; echo "test-trunk-rule: the clear layout did not pass"; exit 1; }
	@$(call trunk_check,$(TRUNK_CASE)_beside.def,clean,beside); cat $(TRUNK_TEST_DIR)/beside.rpt; test $$status -eq 1 \
	  && grep -qx "wires of other nets within the rule's spacing of a trunk wire: 2, 3.1 um alongside" $(TRUNK_TEST_DIR)/beside.rpt \
	  && grep -qx '  n_beside M5 (4.356 1.488) (4.380 3.012), 0.024 um from clk_trunk along 1.524 um' $(TRUNK_TEST_DIR)/beside.rpt \
	  && grep -qx '  n_beside M6 (4.984 3.568) (6.516 3.600), 0.032 um from clk_trunk along 1.532 um' $(TRUNK_TEST_DIR)/beside.rpt \
	  && grep -qx 'trunk rule: FAIL' $(TRUNK_TEST_DIR)/beside.rpt \
	  || { tail -n 20 $(TRUNK_TEST_DIR)/beside.log; echo "test-trunk-rule: the wires beside the trunk did not fail as planted"; exit 1; }
	@$(call trunk_check,$(TRUNK_CASE)_clear.def,taper,taper); test $$status -eq 1 \
	  && grep -qx 'router messages on non-default rules, last call: 1, warnings 1, warnings of no measurable taper 0' $(TRUNK_TEST_DIR)/taper.rpt \
	  && grep -qx "wires of other nets within the rule's spacing of a trunk wire: 0, 0.0 um alongside" $(TRUNK_TEST_DIR)/taper.rpt \
	  && grep -qx 'trunk rule: FAIL' $(TRUNK_TEST_DIR)/taper.rpt \
	  || { tail -n 20 $(TRUNK_TEST_DIR)/taper.log; echo "test-trunk-rule: the taper warning did not fail"; exit 1; }
	@$(call trunk_check,$(TRUNK_CASE)_clear.def,slight,slight); test $$status -eq 0 \
	  && grep -qx 'router messages on non-default rules, last call: 2, warnings 0, warnings of no measurable taper 1' $(TRUNK_TEST_DIR)/slight.rpt \
	  && grep -qx 'trunk rule: PASS' $(TRUNK_TEST_DIR)/slight.rpt \
	  || { tail -n 20 $(TRUNK_TEST_DIR)/slight.log; echo "test-trunk-rule: the warning of 0.0 um of taper was not passed and listed"; exit 1; }
	@$(call trunk_check,$(TRUNK_CASE)_clear.def,unmeasured,unmeasured); test $$status -eq 1 \
	  && grep -qx 'router messages on non-default rules, last call: 1, warnings 1, warnings of no measurable taper 0' $(TRUNK_TEST_DIR)/unmeasured.rpt \
	  && grep -qx 'trunk rule: FAIL' $(TRUNK_TEST_DIR)/unmeasured.rpt \
	  || { tail -n 20 $(TRUNK_TEST_DIR)/unmeasured.log; echo "test-trunk-rule: a taper warning without a length did not fail"; exit 1; }
	@$(call trunk_check,$(TRUNK_CASE)_clear.def,taper,repaired,clean); test $$status -eq 0 \
	  && grep -qx 'router messages on non-default rules, every call: 1' $(TRUNK_TEST_DIR)/repaired.rpt \
	  && grep -qx 'router messages on non-default rules, last call: 0, warnings 0, warnings of no measurable taper 0' $(TRUNK_TEST_DIR)/repaired.rpt \
	  && grep -qx 'trunk rule: PASS' $(TRUNK_TEST_DIR)/repaired.rpt \
	  || { tail -n 20 $(TRUNK_TEST_DIR)/repaired.log; echo "test-trunk-rule: a taper warning of an earlier call, gone in the last, was not passed"; exit 1; }
	@$(call trunk_check,$(TRUNK_CASE)_clear.def,clean,unrepaired,taper); test $$status -eq 1 \
	  && grep -qx 'router messages on non-default rules, last call: 1, warnings 1, warnings of no measurable taper 0' $(TRUNK_TEST_DIR)/unrepaired.rpt \
	  && grep -qx 'trunk rule: FAIL' $(TRUNK_TEST_DIR)/unrepaired.rpt \
	  || { tail -n 20 $(TRUNK_TEST_DIR)/unrepaired.log; echo "test-trunk-rule: a taper warning in the last call did not fail"; exit 1; }
	@sed 's/LAYER M5 WIDTH 24 SPACING 72/LAYER M5 WIDTH 24 SPACING 24/' $(TRUNK_CASE)_clear.def > $(TRUNK_TEST_DIR)/narrow.def
	@$(call trunk_check,$(TRUNK_TEST_DIR)/narrow.def,clean,narrow); test $$status -eq 1 \
	  && grep -qx 'FAIL: clock_trunk does not keep the track beside a trunk free on M5' $(TRUNK_TEST_DIR)/narrow.log \
	  || { tail -n 20 $(TRUNK_TEST_DIR)/narrow.log; echo "test-trunk-rule: the narrow rule was not refused"; exit 1; }
	@grep -h '^FAIL' $(TRUNK_TEST_DIR)/beside.log $(TRUNK_TEST_DIR)/taper.log $(TRUNK_TEST_DIR)/unmeasured.log \
	  $(TRUNK_TEST_DIR)/unrepaired.log $(TRUNK_TEST_DIR)/narrow.log
	@echo "test-trunk-rule: wires beside a trunk, a tapered trunk, a taper warning without a length or in the last call, and a narrow rule fail, as they must"
