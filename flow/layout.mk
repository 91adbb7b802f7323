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
LAYOUT_STAGES   := floorplan pdn scan place

netlist_of = $(if $(NETLIST_$1),$(NETLIST_$1),$(BUILD_DIR)/$1/synth/synth.v)
sdc_of     = $(if $(SDC_$1),$(SDC_$1),constraints/$1.sdc)

LAYOUT_ENV = LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) NETLIST=$(call netlist_of,$(LEVEL)) \
	SDC_FILE=$(call sdc_of,$(LEVEL)) PACKAGE_FILE=$(PACKAGE_FILE)

# Runs a stage; fails on a script error and on any constraint that matched nothing
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: the tool settings must name the layout tool"; exit 2; }
	@mkdir -p $(BUILD_DIR)/$(LEVEL)/logs $(BUILD_DIR)/$(LEVEL)/reports $(BUILD_DIR)/$(LEVEL)/scan $(BUILD_DIR)/$(LEVEL)/place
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
$(BUILD_DIR)/%/place.odb: $(BUILD_DIR)/%/scan.odb flow/place.tcl
	$(call run_stage,place)

$(BUILD_DIR)/%/place/placed.v $(BUILD_DIR)/%/place/placed.def $(BUILD_DIR)/%/scan/chains.txt: $(BUILD_DIR)/%/place.odb ;

# Netlist and constraints of each level
$(foreach level,$(LAYOUT_LEVELS),$(eval $(BUILD_DIR)/$(level)/floorplan.odb: $(call netlist_of,$(level)) $(call sdc_of,$(level))))

# PARTITION VIEWS
VIEW_STAGE ?= place

define partition_views
$(BUILD_DIR)/$1/views/$1.lef $(BUILD_DIR)/$1/views/$1_slow.lib $(BUILD_DIR)/$1/views/$1_fast.lib: LEVEL = $1
$(BUILD_DIR)/$1/views/$1.lef $(BUILD_DIR)/$1/views/$1_slow.lib &: $(BUILD_DIR)/$1/$(VIEW_STAGE).odb flow/views.tcl
	$$(call run_stage,views,CORNERS=slow VIEW_STAGE=$(VIEW_STAGE),_slow)
$(BUILD_DIR)/$1/views/$1_fast.lib: $(BUILD_DIR)/$1/$(VIEW_STAGE).odb flow/views.tcl
	$$(call run_stage,views,CORNERS=fast VIEW_STAGE=$(VIEW_STAGE),_fast)
views-$1: $(addprefix $(BUILD_DIR)/$1/views/$1,.lef _slow.lib _fast.lib)
endef
$(foreach part,$(PARTITIONS),$(eval $(call partition_views,$(part))))

PARTITION_VIEWS := $(foreach part,$(PARTITIONS),$(addprefix $(BUILD_DIR)/$(part)/views/$(part),.lef _slow.lib _fast.lib))
$(BUILD_DIR)/ozieri_erc/floorplan.odb: $(PARTITION_VIEWS)

# CHECKS AND PICTURES
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
level_lefs = $(KIT_LEFS) $(if $(filter ozieri_erc,$1),$(foreach part,$(PARTITIONS),$(BUILD_DIR)/$(part)/views/$(part).lef))

run_layout_check = $(OPENROAD) -python -exit checks/layout_check.py --level $1 --def $2 \
	$(addprefix --lef ,$(call level_lefs,$1)) --chains $3

.PHONY: $(addprefix floorplan-,$(LAYOUT_LEVELS)) $(addprefix pdn-,$(LAYOUT_LEVELS)) \
	$(addprefix scan-,$(LAYOUT_LEVELS)) $(addprefix place-,$(LAYOUT_LEVELS)) \
	$(addprefix views-,$(PARTITIONS)) layout layout-ci test-layout-check

$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage)-$(level): $(BUILD_DIR)/$(level)/$(stage).odb)))

layout-check-%: $(BUILD_DIR)/%/place.odb
	$(call run_layout_check,$*,$(BUILD_DIR)/$*/place/placed.def,$(BUILD_DIR)/$*/scan/chains.txt)

picture-%: $(BUILD_DIR)/%/place.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD_DIR)/$*/place/placed.def \
	  EXTRA_LEFS="$(filter-out $(KIT_LEFS),$(call level_lefs,$*))" IMAGE_FILE=$(BUILD_DIR)/$*/place/placed.png \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/$*/logs/picture.log 2>&1

layout: $(addprefix layout-check-,$(LAYOUT_LEVELS))

# Continuous integration: the bank through its first global placement and scan stitching
layout-ci: $(BUILD_DIR)/erc_bank/scan.odb

# The check must find every planted fault in this layout and exit 1, no more and no less
test-layout-check:
	@$(call run_layout_check,erc_bank,tests/cases/layout_check_bad.def,tests/cases/layout_check_bad_chains.txt) \
	  > $(BUILD_DIR)/layout_check_bad.log 2>&1; status=$$?; grep -E '^(pass|MISS)' $(BUILD_DIR)/layout_check_bad.log; \
	  test $$status -eq 1 && echo "layout check failed on the bad layout, as it must" \
	  || { echo "layout check exited $$status on the bad layout"; exit 1; }
