# FOUR-STATE SIMULATION
# Netlists are simulated as they stand in build/. None is a prerequisite, so that a check never
# starts a layout run.
FOUR_STATE_DIR     ?= build/checks
FOUR_STATE_TIMEOUT ?= 900

FOUR_STATE_NETLIST_erc_bank   ?= build/erc_bank/final/final.v
FOUR_STATE_NETLIST_erc_seq    ?= build/erc_seq/final/final.v
FOUR_STATE_NETLIST_ozieri_erc ?= build/ozieri_erc/final/final.v

four_state_bench_erc_bank   := four_state_bank_tb
four_state_bench_erc_seq    := four_state_seq_tb
four_state_bench_ozieri_erc := four_state_top_tb

four_state_groups_erc_bank   := port=erc_bank
four_state_groups_erc_seq    := port=erc_seq
four_state_groups_ozieri_erc := port=ozieri_erc u_bank0=erc_bank u_bank1=erc_bank u_bank2=erc_bank \
                                u_bank3=erc_bank u_seq=erc_seq

four_state_netlists_erc_bank   = $(FOUR_STATE_NETLIST_erc_bank)
four_state_netlists_erc_seq    = $(FOUR_STATE_NETLIST_erc_seq)
four_state_netlists_ozieri_erc = $(FOUR_STATE_NETLIST_erc_bank) $(FOUR_STATE_NETLIST_erc_seq) \
                                 $(FOUR_STATE_NETLIST_ozieri_erc)

four_state_note_ozieri_erc = $(if $(filter %/final/final.v,$(FOUR_STATE_NETLIST_ozieri_erc)),, \
  --note "the top's netlist $(FOUR_STATE_NETLIST_ozieri_erc) stands in for its routed netlist")

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells behave alike, so their
# models are copies with the flavour suffix changed.
ASAP7_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_CELL_FILES   = $(addprefix $(ASAP7_CELL_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                       asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                       asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
FOUR_STATE_CELLS   = $(addprefix $(FOUR_STATE_DIR)/cells/asap7_,R.v L.v SL.v)
FOUR_STATE_MODELS  = models/fakeram_256x128.v models/fakeregfile_128x64.v
FOUR_STATE_RTL     = $(shell $(PYTHON) tools/design_files.py ozieri_erc)

$(FOUR_STATE_DIR)/cells/asap7_%.v: $(ASAP7_CELL_FILES)
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(ASAP7_CELL_FILES) > $@.tmp && mv $@.tmp $@

# RUNS
# $(call four_state_run,NAME,BENCH,GROUPS,DESIGN FILES,TITLE,SIMULATOR OPTIONS,MORE ARGUMENTS)
define four_state_run
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(4) checks/four_state_tb.sv > $(FOUR_STATE_DIR)/four_state_$(1).f
	@echo "$(strip $(5))"
	@$(PYTHON) checks/four_state.py --title "$(5)" \
	  --command "$(call SIM_RUN,$(FOUR_STATE_DIR)/four_state_$(1).f,$(2)) $(6)" \
	  --files $(FOUR_STATE_DIR)/four_state_$(1).f --modules $(3) --sources $(filter-out $(FOUR_STATE_CELLS),$(4)) \
	  --log $(FOUR_STATE_DIR)/four_state_$(1).log --report $(FOUR_STATE_DIR)/four_state_$(1).rpt \
	  --timeout $(FOUR_STATE_TIMEOUT) $(7)
endef

FOUR_STATE_RTL_NOTE = an RTL register whose reset condition is X takes its else branch, so the \
  RTL results are optimistic and the gate-level runs are the reference

# The RTL instantiates the kit's clock gate, so it takes the RVT models too.
four-state-rtl: $(FOUR_STATE_DIR)/cells/asap7_R.v
	$(call four_state_run,rtl,four_state_top_tb,$(four_state_groups_ozieri_erc), \
	  $(FOUR_STATE_DIR)/cells/asap7_R.v $(FOUR_STATE_MODELS) $(FOUR_STATE_RTL), \
	  Four-state simulation of ozieri_erc on the RTL,,--note "$(FOUR_STATE_RTL_NOTE)")

define four_state_level
four-state-$(1): $(FOUR_STATE_CELLS)
	$$(call four_state_run,$(1),$(four_state_bench_$(1)),$(four_state_groups_$(1)), \
	  $(FOUR_STATE_CELLS) $(FOUR_STATE_MODELS) $$(four_state_netlists_$(1)), \
	  Four-state simulation of $(1) at gate level,$(SIM_NETLIST),$$(four_state_note_$(1)))
endef
$(foreach level,erc_bank erc_seq ozieri_erc,$(eval $(call four_state_level,$(level))))

four-state: four-state-rtl four-state-erc_bank four-state-erc_seq four-state-ozieri_erc

# PLANTED FAULT
# The bank's netlist as it stands must pass, and a copy made afresh in which the flop behind ready
# never resets must fail on ready and on nothing else.
FOUR_STATE_FAULT_PORT ?= ready

test-four-state: four-state-erc_bank $(FOUR_STATE_CELLS)
	@mkdir -p $(FOUR_STATE_DIR)/fault
	$(PYTHON) checks/four_state_fault.py $(FOUR_STATE_NETLIST_erc_bank) $(FOUR_STATE_DIR)/fault/erc_bank.v \
	  --module erc_bank --port $(FOUR_STATE_FAULT_PORT)
	@if $(MAKE) --no-print-directory four-state-fault; then \
	  echo "test-four-state: the planted fault on $(FOUR_STATE_FAULT_PORT) passed the check"; exit 1; fi
	@grep -Eq '^port +$(FOUR_STATE_FAULT_PORT) .* FAIL$$' $(FOUR_STATE_DIR)/four_state_fault.rpt \
	  || { echo "test-four-state: $(FOUR_STATE_FAULT_PORT) not reported as unknown"; exit 1; }
	@if grep '^problem:' $(FOUR_STATE_DIR)/four_state_fault.rpt \
	  | grep -v -e 'port\.$(FOUR_STATE_FAULT_PORT):' -e 'simulator exited with 1$$'; then \
	  echo "test-four-state: the planted run failed for another reason"; exit 1; fi
	@echo "test-four-state: PASS, the good netlist passes and the planted fault fails on $(FOUR_STATE_FAULT_PORT)"

four-state-fault: $(FOUR_STATE_CELLS)
	$(call four_state_run,fault,four_state_bank_tb,port=erc_bank, \
	  $(FOUR_STATE_CELLS) $(FOUR_STATE_MODELS) $(FOUR_STATE_DIR)/fault/erc_bank.v, \
	  Four-state simulation of erc_bank with a planted fault on $(FOUR_STATE_FAULT_PORT),$(SIM_NETLIST))

.PHONY: four-state four-state-rtl four-state-erc_bank four-state-erc_seq four-state-ozieri_erc \
	four-state-fault test-four-state
