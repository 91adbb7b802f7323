# Correlation of the flow's final timing with sign-off's, on one routed layout. Each step changes one
# thing of the flow's own timing towards sign-off's, and the summary gives the slack that each step
# moves, endpoint by endpoint, until the last step's endpoints are set against sign-off's own.
# It reads the build folder and a finished sign-off run as they stand.

CORRELATE_SIGNOFF ?= $(BUILD_DIR)/signoff
CORRELATE_OUT     ?= $(BUILD_DIR)/correlate
CORRELATE_STEPS   := flow parasitics mode loaded sessions libraries

correlate_spef = $(CORRELATE_SIGNOFF)/$1/parasitics/$2.spef
correlate_libs = $(CORRELATE_SIGNOFF)/$1/liberty$(PLATFORM_DIR)/lib/NLDM

CORRELATE_ENV = LEVEL=$1 BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	SDC_FILE=$(call sdc_of,$1) PACKAGE_FILE=$(PACKAGE_FILE) CORRELATE_LIBS= CORRELATE_SPEF_FIRST=0 \
	CORRELATE_SPEF_slow=$(BUILD_DIR)/$1/final/final.spef CORRELATE_SPEF_fast=$(BUILD_DIR)/$1/final/final.spef

SIGNOFF_PARASITICS = CORRELATE_SPEF_slow=$(call correlate_spef,$1,SS) CORRELATE_SPEF_fast=$(call correlate_spef,$1,FF)

# LEVEL STEP CORNERS SETTINGS
define correlate_run
	@mkdir -p $(CORRELATE_OUT)/$1/$2
	@echo "correlate $1: $2 $3"
	@$(call CORRELATE_ENV,$1) CORNERS="$3" CORRELATE_DIR=$(CORRELATE_OUT)/$1/$2 $4 \
	  $(PNR) flow/correlate.tcl > $(CORRELATE_OUT)/$1/$2/run.log 2>&1 \
	  || { tail -n 20 $(CORRELATE_OUT)/$1/$2/run.log; exit 1; }
endef

define correlate_level
correlate-$1:
	@test -f $$(call correlate_spef,$1,SS) || { echo "no sign-off parasitics for $1 in $$(CORRELATE_SIGNOFF)"; exit 1; }
	$$(call correlate_run,$1,flow,slow fast,)
	$$(call correlate_run,$1,parasitics,slow fast,$$(call SIGNOFF_PARASITICS,$1))
	$$(call correlate_run,$1,mode,slow fast,$$(call SIGNOFF_PARASITICS,$1) SIGNOFF_MODE=func)
	$$(call correlate_run,$1,loaded,slow fast,$$(call SIGNOFF_PARASITICS,$1) SIGNOFF_MODE=func CORRELATE_SPEF_FIRST=1)
	$$(call correlate_run,$1,sessions/slow,slow,$$(call SIGNOFF_PARASITICS,$1) SIGNOFF_MODE=func CORRELATE_SPEF_FIRST=1)
	$$(call correlate_run,$1,sessions/fast,fast,$$(call SIGNOFF_PARASITICS,$1) SIGNOFF_MODE=func CORRELATE_SPEF_FIRST=1)
	$$(call correlate_run,$1,libraries/slow,slow,$$(call SIGNOFF_PARASITICS,$1) SIGNOFF_MODE=func CORRELATE_SPEF_FIRST=1 CORRELATE_LIBS=$$(call correlate_libs,$1))
	$$(call correlate_run,$1,libraries/fast,fast,$$(call SIGNOFF_PARASITICS,$1) SIGNOFF_MODE=func CORRELATE_SPEF_FIRST=1 CORRELATE_LIBS=$$(call correlate_libs,$1))
	$$(PYTHON) flow/correlate_summary.py --level $1 --folder $$(CORRELATE_OUT)/$1 --steps $$(CORRELATE_STEPS) \
	  --signoff $$(CORRELATE_SIGNOFF)/$1 --output $$(CORRELATE_OUT)/$1/summary.rpt
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call correlate_level,$(level))))

correlate: $(addprefix correlate-,$(LAYOUT_LEVELS))

.PHONY: correlate $(addprefix correlate-,$(LAYOUT_LEVELS))
