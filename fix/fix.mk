# METAL FIX OF RELEASE 1.1
# The fixed base is the frozen rtl/ with fix/rtl.patch applied to a copy in build/fix/rtl. Its changed
# levels are synthesized by the base rules into build/fix/LEVEL/synth, for the equivalence of the
# fixed layouts and for sign-off's files.synth. The flush-epoch revision is patched onto this copy.
FIX_DIR   ?= build/fix
FIX_RTL   := $(FIX_DIR)/rtl
FIX_PATCH := fix/rtl.patch
FIX_STAMP := $(FIX_RTL)/.patched

# PATCHED RTL
# The patch must apply exactly, as the flush epoch's does.
$(FIX_STAMP): $(FIX_PATCH) $(wildcard rtl/*.sv rtl/*/*.sv)
	rm -rf $(FIX_RTL) && mkdir -p $(FIX_RTL)
	cp -r rtl/. $(FIX_RTL)/
	patch -p1 -d $(FIX_DIR) --fuzz=0 --forward --batch --no-backup-if-mismatch < $(FIX_PATCH) > $(FIX_DIR)/patch.log 2>&1 \
	  || { cat $(FIX_DIR)/patch.log; echo "$(FIX_PATCH) does not apply to rtl/"; exit 1; }
	@! grep -i 'offset\|fuzz' $(FIX_DIR)/patch.log || { echo "$(FIX_PATCH) does not apply exactly to rtl/"; exit 1; }
	@cat $(FIX_DIR)/patch.log
	touch $@

$(FIX_RTL)/%.sv: | $(FIX_STAMP) ;

fix-rtl: $(FIX_STAMP)

# SYNTHESIS
FIX_CHANGED         := $(patsubst b/%,%,$(shell sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(FIX_PATCH)))
FIX_LEVELS          := $(foreach level,$(SYNTH_LEVELS),$(if $(filter $(FIX_CHANGED),$(call level_files,$(level))),$(level)))
FIX_PARTITION_FILES := $(patsubst rtl/%,$(FIX_RTL)/%,$(PARTITION_FILES))
fix_box_stub         = $(if $($(1)_BOXES),$(FIX_DIR)/$(1)/synth/boxes.v)

$(foreach level,$(SYNTH_LEVELS),$(eval fix_$(level)_FILES := $(patsubst rtl/%,$(FIX_RTL)/%,$(call level_files,$(level)))))

$(eval $(call box_build,$(FIX_DIR)/ozieri_erc/synth/boxes.v,FIX_PARTITION_FILES))
$(FIX_DIR)/ozieri_erc/synth/boxes.v: $(FIX_STAMP)

define fix_level
$(call synth_build,$(1),$(FIX_DIR)/$(1)/synth,fix_$(1)_FILES,$(call fix_box_stub,$(1)))

$(FIX_DIR)/$(1)/synth/synth.v: $(FIX_STAMP)

synth-fix-$(1): $(FIX_DIR)/$(1)/synth/synth.v
.PHONY: synth-fix-$(1)
endef
$(foreach level,$(FIX_LEVELS),$(eval $(call fix_level,$(level))))

synth-fix: $(addprefix synth-fix-,$(FIX_LEVELS))

fix-ports: $(FIX_DIR)/ozieri_erc/synth/boxes.v build/ozieri_erc/synth/boxes.v
	@cmp $^ || { echo "the fixed RTL changes the ports of $(TOP_PARTITIONS)"; exit 1; }
	@echo "fix-ports: the ports of $(TOP_PARTITIONS) are the base revision's"

.PHONY: fix-rtl synth-fix fix-ports
