# Our own checks on the netlists and layouts of each level. Netlists run on the simulator of the tool
# settings (gate_sim), layouts are read in OpenROAD's Python.

BUILD_DIR    ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# CELL MODELS
# The kit models its RVT cells only. LVT and SLVT cells have the same logic, so the models are copied
# under their names into one file, whose primitives are guarded against a second definition.
CELL_MODELS     := $(BUILD_DIR)/cells/asap7_cells.v
KIT_CELL_MODELS  = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                   $(PLATFORM_DIR)/verilog/stdcell/empty.v
SRAM_MODELS     := models/fakeram_256x128.v models/fakeregfile_128x64.v

$(CELL_MODELS): $(KIT_CELL_MODELS) checks/checks.mk
	@mkdir -p $(dir $@)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(KIT_CELL_MODELS))" || { echo "no cell models in $(PLATFORM_DIR)"; exit 1; }
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELL_MODELS); done > $@.part
	mv $@.part $@

# SCAN SHIFT
# Shift runs with scan_en and test_mode at 1 and every reset inactive. At the top the partitions'
# chains pass through to the scan ports that the interface specification assigns them; the partitions
# are their own final netlists, or shift register models with SCAN_PARTITIONS=stub.
NETLIST         ?=
SCAN_PARTITIONS ?= netlist
SCAN_HOLD       := scan_en=1 test_mode=1
erc_bank_SCAN_HOLD    := rst=0
erc_seq_SCAN_HOLD     := rst=0
ozieri_erc_SCAN_HOLD  := core_rst_n=1 fabric_rst_n=1
ozieri_erc_SCAN_PLACE := u_bank0:erc_bank:0 u_bank1:erc_bank:10 u_bank2:erc_bank:20 u_bank3:erc_bank:30 \
                         u_seq:erc_seq:40
PARTITION_NETLIST = $(BUILD_DIR)/$(1)/final/final.v
scan_netlist      = $(if $(NETLIST),$(NETLIST),$(BUILD_DIR)/$(1)/final/final.v)
scan_parts        = $(foreach part,$(sort $(foreach place,$($(1)_SCAN_PLACE),$(word 2,$(subst :, ,$(place))))), \
                      --part $(part) $(call PARTITION_NETLIST,$(part)) $(BUILD_DIR)/$(part)/final/chains.txt $($(part)_CLOCKS))

# $(call scan_shift,LEVEL,NETLIST,CHAINS,FOLDER,REPORT)
define scan_shift
$(PYTHON) checks/scan_shift.py run --top $(1) --netlist $(2) --chains $(3) \
  $(addprefix --clock ,$($(1)_CLOCKS)) $(addprefix --hold ,$(SCAN_HOLD) $($(1)_SCAN_HOLD)) \
  $(call scan_parts,$(1)) $(addprefix --place ,$($(1)_SCAN_PLACE)) $(if $(filter stub,$(SCAN_PARTITIONS)),--stub) \
  --cells $(CELL_MODELS) --models $(SRAM_MODELS) --work $(4) --report $(5) \
  --sim "$(call gate_sim,$(4)/files.f,scan_shift_tb)"
endef

scan-shift-%: $(CELL_MODELS)
	@mkdir -p $(BUILD_DIR)/$*/checks
	@$(call scan_shift,$*,$(call scan_netlist,$*),$(if $(CHAINS),$(CHAINS),$(BUILD_DIR)/$*/final/chains.txt),$(BUILD_DIR)/$*/checks/scan_shift,$(BUILD_DIR)/$*/checks/scan_shift.rpt)

# The placed netlist, built first where it is missing, as continuous integration has no final one
scan-shift-%-placed: $(BUILD_DIR)/%/place.odb $(CELL_MODELS)
	@mkdir -p $(BUILD_DIR)/$*/checks
	@$(call scan_shift,$*,$(BUILD_DIR)/$*/place/placed.v,$(BUILD_DIR)/$*/place/chains.txt,$(BUILD_DIR)/$*/checks/scan_shift_placed,$(BUILD_DIR)/$*/checks/scan_shift_placed.rpt)

# PLANTED FAULTS
# The check must pass on the good case and fail on each fault: two chains' links swapped, a chain
# stuck at 0 halfway, a clock gate's test enable tied off, two members listed in the wrong order, and
# a spare flop taken off its chain (what it fed takes its scan input). test-scan-shift runs the small
# case in tests/cases, test-scan-shift-LEVEL the level's netlist.
SCAN_FAULTS         := swap stuck gate order spare
SCAN_CASE_NETLIST   := tests/cases/scan_case.v
SCAN_CASE_CHAINS    := tests/cases/scan_case_chains.txt
scan_case_CLOCKS    := clk
scan_case_SCAN_HOLD := rst=0

# $(call scan_faults,LEVEL,NETLIST,CHAINS,FOLDER)
define scan_faults
	@rm -rf $(4) && mkdir -p $(4)
	@$(call scan_shift,$(1),$(2),$(3),$(4)/good,$(4)/good.rpt) > $(4)/good.log \
	  || { cat $(4)/good.log; echo "test-scan-shift: the good $(1) failed"; exit 1; }
	@echo "test-scan-shift: good $(1) passes: $$(tail -1 $(4)/good.rpt)"
	@for fault in $(SCAN_FAULTS); do \
	  $(PYTHON) checks/scan_shift.py plant --fault $$fault --netlist $(2) --chains $(3) \
	    --output-netlist $(4)/$$fault.v --output-chains $(4)/$$fault.chains.txt || exit 1; \
	  if $(call scan_shift,$(1),$(4)/$$fault.v,$(4)/$$fault.chains.txt,$(4)/$$fault,$(4)/$$fault.rpt) > $(4)/$$fault.log; then \
	    cat $(4)/$$fault.log; echo "test-scan-shift: fault $$fault in $(1) was not found"; exit 1; \
	  fi; \
	  if ! tail -1 $(4)/$$fault.rpt 2>/dev/null | grep -q '^FAIL: [0-9]'; then \
	    cat $(4)/$$fault.log; echo "test-scan-shift: fault $$fault in $(1) did not run"; exit 1; \
	  fi; \
	  echo "test-scan-shift: fault $$fault in $(1) fails as it must: $$(tail -1 $(4)/$$fault.rpt)"; \
	done
endef

test-scan-shift: $(CELL_MODELS)
	$(call scan_faults,scan_case,$(SCAN_CASE_NETLIST),$(SCAN_CASE_CHAINS),$(BUILD_DIR)/tests/scan_shift)

test-scan-shift-%: $(CELL_MODELS)
	$(call scan_faults,$*,$(call scan_netlist,$*),$(BUILD_DIR)/$*/final/chains.txt,$(BUILD_DIR)/$*/checks/scan_faults)

.PHONY: test-scan-shift

# LAYOUT CHECK
# CHECK_RUN_DIR is the build folder whose layouts are checked, so that a kept run can be checked where
# it lies; reports always go to BUILD_DIR. Placement is built first only when the run is our own.
CHECK_RUN_DIR ?= $(BUILD_DIR)
check_lefs = $(KIT_LEFS) $(if $(filter ozieri_erc,$1),$(foreach part,$(PARTITIONS),$(CHECK_RUN_DIR)/$(part)/views/$(part).lef))
run_layout_check = $(OPENROAD) -python -exit checks/layout_check.py --level $1 --def $2 $3

layout-check-%: $(if $(filter $(BUILD_DIR),$(CHECK_RUN_DIR)),$(BUILD_DIR)/%/place.odb)
	@mkdir -p $(BUILD_DIR)/checks
	$(call run_layout_check,$*,$(CHECK_RUN_DIR)/$*/place/placed.def,$(addprefix --lef ,$(call check_lefs,$*)) \
	  --chains $(CHECK_RUN_DIR)/$*/place/chains.txt --pending tb/pending --report $(BUILD_DIR)/checks/layout_check_placed_$*.rpt)

# The final layouts are read as they stand, so a missing one fails the check instead of starting the
# layout. The top's own LEF view must leave the reserved M7 bands open. A metal fix names the spares it
# takes at a level in LEVEL_USED_SPARES, and without it every spare must still be tied and open.
final_view_ozieri_erc = --view-lef $(CHECK_RUN_DIR)/ozieri_erc/views/ozieri_erc.lef

layout-check-final-%:
	@mkdir -p $(BUILD_DIR)/checks
	@rm -f $(BUILD_DIR)/checks/layout_check_final_$*.rpt
	@$(call run_layout_check,$*,$(CHECK_RUN_DIR)/$*/final/final.def,$(addprefix --lef ,$(call check_lefs,$*)) \
	  --chains $(CHECK_RUN_DIR)/$*/final/chains.txt --final $(final_view_$*) $(addprefix --used-spares ,$($*_USED_SPARES)) \
	  --slvt-barred $(CHECK_RUN_DIR)/$*/final/slvt_barred.txt \
	  --report $(BUILD_DIR)/checks/layout_check_final_$*.rpt) \
	  > $(BUILD_DIR)/checks/layout_check_final_$*.log 2>&1; status=$$?; \
	  cat $(BUILD_DIR)/checks/layout_check_final_$*.rpt 2>/dev/null || tail -n 20 $(BUILD_DIR)/checks/layout_check_final_$*.log; \
	  exit $$status

layout-check-final: $(addprefix layout-check-final-,$(LAYOUT_LEVELS))

# METAL GAPS
# Every gap between metal shapes of a level's final GDS, over the whole layout and whatever the lengths
# of its edges (metal_gaps.py). The GDS is read as it stands, so a missing one fails the check instead
# of starting the layout. The short-edge gaps stay open under the level's row in tb/pending,
# metal_gaps_LEVEL (the flush-epoch revision's metal_gaps_eco_LEVEL), up to the count that it lists.
METAL_GAP_KEY ?= metal_gaps

metal-gaps-%:
	@mkdir -p $(BUILD_DIR)/checks
	@$(PYTHON_KLAYOUT) checks/metal_gaps.py run --gds $(CHECK_RUN_DIR)/$*/final/final.gds --threads $(TOOL_THREADS) \
	  --pending tb/pending --key $(METAL_GAP_KEY)_$* \
	  --report $(BUILD_DIR)/checks/metal_gaps_$*.rpt > $(BUILD_DIR)/checks/metal_gaps_$*.log 2>&1; status=$$?; \
	  grep -v '^        ' $(BUILD_DIR)/checks/metal_gaps_$*.rpt 2>/dev/null | grep -v '^pass\|^none' \
	    || tail -n 20 $(BUILD_DIR)/checks/metal_gaps_$*.log; \
	  exit $$status

metal-gaps: $(addprefix metal-gaps-,$(LAYOUT_LEVELS))

# Planted layouts: a partition's via pad below its outline with the top's wire end 16 nm from it (the
# shape of the fault that the check was written for) and 18 nm from it, a wire end 19 nm from the pad's
# corner, a pin shape 16 nm beside it, a 16 nm notch in one polygon, two M5 wires 23 nm apart, and a
# 30 nm edge 21 nm beside a long wire; then a GDS that is not there and a pending row that does not
# read. CASE:LIST:EXIT:ITEM, with the item's spaces written as underscores: LIST is none (no row), one
# or zero (a row that lists one short-edge gap, or none), and the item's line must read MISS for exit 1
# and open for exit 0.
METAL_GAP_DIR   := $(BUILD_DIR)/tests/metal_gaps
METAL_GAP_CASES := tip_to_pad:one:1:M3_least_spacing_18_nm tip_clear:none:1:M3_short_edges_S.2_25_nm \
                   tip_clear:one:0:short_edges_listed tip_clear:zero:1:short_edges_listed \
                   corner:one:1:M3_corner_to_corner_20_nm pin:one:1:M3_least_spacing_18_nm \
                   notch:one:1:M3_least_spacing_18_nm m5:one:1:M5_least_spacing_24_nm \
                   short_side:none:1:M3_short_edges_S.2_25_nm short_side:one:0:M3_short_edges_S.2_25_nm

test-metal-gaps:
	@rm -rf $(METAL_GAP_DIR) && mkdir -p $(METAL_GAP_DIR)
	@echo "metal_gaps_case  planted (short-edge gaps: 1)" > $(METAL_GAP_DIR)/one.txt
	@echo "metal_gaps_case  planted (short-edge gaps: 0)" > $(METAL_GAP_DIR)/zero.txt
	@echo "metal_gaps_case  planted, with no count" > $(METAL_GAP_DIR)/bad.txt
	@for entry in $(METAL_GAP_CASES); do \
	  IFS=: read -r case list expect item <<< "$$entry"; name=$$case.$$list; \
	  option=$$(test $$list = none || echo "--pending $(METAL_GAP_DIR)/$$list.txt --key metal_gaps_case"); \
	  $(PYTHON_KLAYOUT) checks/metal_gaps.py plant --case $$case --output $(METAL_GAP_DIR)/$$case.gds || exit 1; \
	  $(PYTHON_KLAYOUT) checks/metal_gaps.py run --gds $(METAL_GAP_DIR)/$$case.gds $$option --threads 1 \
	    --report $(METAL_GAP_DIR)/$$name.rpt > $(METAL_GAP_DIR)/$$name.log 2>&1; status=$$?; \
	  word=$$(test $$expect = 1 && echo MISS || echo open); \
	  if [ $$status -ne $$expect ] || ! grep -q "^$$word  *$${item//_/ } " $(METAL_GAP_DIR)/$$name.rpt; then \
	    cat $(METAL_GAP_DIR)/$$name.log; echo "test-metal-gaps: $$case, row $$list, gave exit $$status, not $$expect with $$word $$item"; exit 1; \
	  fi; \
	  echo "test-metal-gaps: $$case, row $$list, exits $$status: $$(grep "^$$word  *$${item//_/ } " $(METAL_GAP_DIR)/$$name.rpt)"; \
	done
	@for bad in absent:none tip_clear:bad; do \
	  IFS=: read -r gds list <<< "$$bad"; \
	  option=$$(test $$list = none || echo "--pending $(METAL_GAP_DIR)/$$list.txt --key metal_gaps_case"); \
	  $(PYTHON_KLAYOUT) checks/metal_gaps.py run --gds $(METAL_GAP_DIR)/$$gds.gds $$option --report $(METAL_GAP_DIR)/$$gds.$$list.rpt \
	    > $(METAL_GAP_DIR)/$$gds.$$list.log 2>&1; status=$$?; \
	  test $$status -eq 2 || { cat $(METAL_GAP_DIR)/$$gds.$$list.log; echo "test-metal-gaps: $$gds, row $$list, gave exit $$status, not 2"; exit 1; }; \
	  echo "test-metal-gaps: $$gds, row $$list, exits 2: $$(tail -1 $(METAL_GAP_DIR)/$$gds.$$list.rpt)"; \
	done

.PHONY: metal-gaps test-metal-gaps

# CELL COUNT
cell-count:
	@mkdir -p $(BUILD_DIR)/checks
	$(PYTHON) checks/cell_count.py --top ozieri_erc $(foreach level,$(LAYOUT_LEVELS),--def $(level)=$(CHECK_RUN_DIR)/$(level)/final/final.def) \
	  --report $(BUILD_DIR)/checks/cell_count.rpt

# PLANTED LAYOUTS
# Each case names its level, layout and options, then the result that each named item must have, with
# the spaces in an item's name written as underscores. The first case holds one fault of most items, the
# outlines lie half a row inside and one and a half rows outside the sequencer's limit, and the top has a
# route over a reserved band and a view with a band open and one with a band closed. The spare cases are
# a few spares on a tie-high cell, one of them on the wrong master, and the bank's placed layout of the
# run with the spare gates of the west third of its rows taken out. The other spare cases are one
# group whose two spare flops stand on the chain, before and after a planted fix that takes an inverter
# and a flop, read with the fix's list, without it and with a bad list; the same group with an unused
# flop's scan output feeding a port as well; the group with its flops off the chain, unused and used; and
# the group with a register that must stay out of SLVT in SLVT, or missing.
LAYOUT_CASES         := bad outline_fit outline_tall outline_short outline_listed bands_open bands_blocked spares_bad spares_west \
                        spares_tied spares_used spares_unlisted spares_tied_used spares_list_bad spares_logic \
                        spares_off_chain spares_used_off_chain slvt_barred slvt_barred_missing
CASE_DIR             := tests/cases
bad_CASE             := erc_bank $(CASE_DIR)/layout_check_bad.def --chains $(CASE_DIR)/layout_check_bad_chains.txt
bad_EXPECT           := MISS:utilization MISS:keep-outs MISS:SLVT_share MISS:taps MISS:macro_orientation \
                        MISS:pin_sides pass:routing_layers pass:pin_layers MISS:scan_chains MISS:spare_cells \
                        MISS:spare_pins MISS:spare_flop_clocks MISS:spare_spread MISS:spare_density
outline_fit_CASE     := erc_seq $(CASE_DIR)/layout_check_outline_fit.def
outline_fit_EXPECT   := pass:utilization pass:keep-outs
outline_tall_CASE    := erc_seq $(CASE_DIR)/layout_check_outline_tall.def
outline_tall_EXPECT  := MISS:utilization pass:keep-outs
outline_short_CASE   := erc_seq $(CASE_DIR)/layout_check_outline_short.def
outline_short_EXPECT := MISS:utilization pass:keep-outs
# The tall outline misses by 1.5 rows, and the pending list holds it open at 1.2 rows only
outline_listed_CASE  := erc_seq $(CASE_DIR)/layout_check_outline_tall.def --pending $(CASE_DIR)/pending_utilization.txt
outline_listed_EXPECT := MISS:utilization pass:keep-outs
bands_open_CASE      := ozieri_erc $(CASE_DIR)/layout_check_bands.def --view-lef $(CASE_DIR)/layout_check_view_open.lef
bands_open_EXPECT    := MISS:reserved_M7_open pass:view_M7_bands
bands_blocked_CASE   := ozieri_erc $(CASE_DIR)/layout_check_bands.def --view-lef $(CASE_DIR)/layout_check_view_blocked.lef
bands_blocked_EXPECT := MISS:view_M7_bands
spares_bad_CASE      := erc_bank $(CASE_DIR)/layout_check_spares_bad.def
spares_bad_EXPECT    := MISS:spare_cells MISS:spare_pins MISS:spare_flop_clocks MISS:spare_spread
spares_west_CASE     := erc_bank $(BUILD_DIR)/tests/layout_check_spares_west.def --chains $(CHECK_RUN_DIR)/erc_bank/place/chains.txt
spares_west_EXPECT   := MISS:spare_spread pass:spare_cells pass:spare_pins pass:spare_flop_clocks pass:scan_chains
SPARE_CHAINS         := --chains $(CASE_DIR)/layout_check_spares_chained_chains.txt
SPARE_CASE           := $(CASE_DIR)/layout_check_spares_chained
spares_tied_CASE          := erc_bank $(SPARE_CASE).def $(SPARE_CHAINS)
spares_tied_EXPECT        := pass:scan_chains pass:spare_pins pass:spare_flop_clocks
spares_used_CASE          := erc_bank $(SPARE_CASE)_used.def $(SPARE_CHAINS) \
                             --used-spares $(CASE_DIR)/layout_check_used_spares.txt
spares_used_EXPECT        := pass:scan_chains pass:spare_pins pass:used_spares pass:spare_flop_clocks
spares_unlisted_CASE      := erc_bank $(SPARE_CASE)_used.def $(SPARE_CHAINS)
spares_unlisted_EXPECT    := MISS:spare_pins pass:scan_chains
spares_tied_used_CASE     := erc_bank $(SPARE_CASE).def $(SPARE_CHAINS) \
                             --used-spares $(CASE_DIR)/layout_check_used_spares.txt
spares_tied_used_EXPECT   := MISS:spare_pins pass:used_spares pass:scan_chains
spares_list_bad_CASE      := erc_bank $(SPARE_CASE)_used.def $(SPARE_CHAINS) \
                             --used-spares $(CASE_DIR)/layout_check_used_spares_bad.txt
spares_list_bad_EXPECT    := MISS:used_spares pass:spare_pins
spares_logic_CASE         := erc_bank $(SPARE_CASE)_logic.def $(SPARE_CHAINS)
spares_logic_EXPECT       := MISS:spare_pins pass:scan_chains
OFF_CHAIN            := --chains $(CASE_DIR)/layout_check_spares_chains.txt
spares_off_chain_CASE     := erc_bank $(CASE_DIR)/layout_check_spares_tied.def $(OFF_CHAIN)
spares_off_chain_EXPECT   := MISS:scan_chains pass:spare_pins pass:spare_flop_clocks
spares_used_off_chain_CASE   := erc_bank $(CASE_DIR)/layout_check_spares_used.def $(OFF_CHAIN) \
                                --used-spares $(CASE_DIR)/layout_check_used_spares.txt
spares_used_off_chain_EXPECT := MISS:scan_chains pass:used_spares
# A register that the flow keeps out of SLVT, once in SLVT and once missing from the layout
slvt_barred_CASE          := erc_bank $(BUILD_DIR)/tests/layout_check_slvt_barred.def $(SPARE_CHAINS) \
                             --slvt-barred $(CASE_DIR)/layout_check_slvt_barred.txt
slvt_barred_EXPECT        := MISS:registers_out_of_SLVT pass:scan_chains
slvt_barred_missing_CASE  := erc_bank $(SPARE_CASE).def $(SPARE_CHAINS) \
                             --slvt-barred $(CASE_DIR)/layout_check_slvt_barred_missing.txt
slvt_barred_missing_EXPECT := MISS:registers_out_of_SLVT pass:scan_chains

# Every case has misses, so the check must exit 1 on it and give each named item its result
test-layout-check: $(addprefix test-layout-check-,$(LAYOUT_CASES))

test-layout-check-%:
	@mkdir -p $(BUILD_DIR)/tests
	@$(call run_layout_check,$(word 1,$($*_CASE)),$(word 2,$($*_CASE)),$(addprefix --lef ,$(KIT_LEFS)) \
	  $(wordlist 3,$(words $($*_CASE)),$($*_CASE))) > $(BUILD_DIR)/tests/layout_check_$*.log 2>&1; status=$$?; \
	  echo "$*:"; grep -E '^(pass|MISS)' $(BUILD_DIR)/tests/layout_check_$*.log | sed 's/^/  /'; \
	  test $$status -eq 1 || { echo "test-layout-check: $* exited $$status, not 1"; exit 1; }; \
	  for expect in $($*_EXPECT); do \
	    line="$${expect%%:*}  $$(echo $${expect#*:} | tr _ ' ')"; \
	    grep -q "^$$line " $(BUILD_DIR)/tests/layout_check_$*.log || { echo "test-layout-check: $* has no '$$line'"; exit 1; }; \
	  done; \
	  echo "test-layout-check: $* gives $(words $($*_EXPECT)) named items their results"

test-layout-check-spares_west: $(BUILD_DIR)/tests/layout_check_spares_west.def
test-layout-check-slvt_barred: $(BUILD_DIR)/tests/layout_check_slvt_barred.def

$(BUILD_DIR)/tests/layout_check_slvt_barred.def: $(SPARE_CASE).def
	@mkdir -p $(dir $@)
	sed 's/- reg_0 SDFHx1_ASAP7_75t_R /- reg_0 SDFHx1_ASAP7_75t_SL /' $< > $@
	grep -q 'reg_0 SDFHx1_ASAP7_75t_SL ' $@

$(BUILD_DIR)/tests/layout_check_spares_west.def: $(CHECK_RUN_DIR)/erc_bank/place/placed.def checks/spare_fault.py
	@mkdir -p $(dir $@)
	$(PYTHON) checks/spare_fault.py $< $@

.PHONY: layout-check-final cell-count test-layout-check
