# TOOL COMMANDS
# Every run is held to four threads, because the machine is shared.
TOOL_THREADS ?= 4
SYNTH        ?= gatesyn
PNR_EXE      ?= $(shell command -v laypnr)
PNR          ?= $(PNR_EXE) -threads $(TOOL_THREADS) -no_splash -exit
SIM          ?= poppy sim --threads $(TOOL_THREADS)
VERILATE     ?= poppy verilate
EQUIV        ?= eqcheck
PYTHON       ?= python3

# GATE-LEVEL SIMULATION
# Netlists run on the kit's cell models with their specify blocks off: they hold only zero delays and
# timing checks. $(call gate_sim,FILE_LIST,TOP) compiles and runs at once.
GATE_SIM_FLAGS ?= -nospecify --timescale 1ns/10ps
gate_sim        = $(SIM) $(GATE_SIM_FLAGS) -f $(1) --top $(2)

# SIMULATION
# $(call SIM_RUN,FILELIST,TOP) runs a bench in four states, every register and memory starting
# unknown. Netlists add SIM_NETLIST, which leaves the cell models' specify blocks out: no delays are
# annotated, so their zero paths and zero-limit checks would only add work.
SIM_RUN      = $(SIM) -f $(1) --top $(2) --seed 1
SIM_NETLIST ?= -nospecify

# LIBRARIES
# Synthesis maps at the slow corner (SS, 0.63 V, 100 C) in all three flavours; the first file sets
# the units. SYNTH_VT = L R drops SLVT where its share runs over the limit.
FLOW_HOME     ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT      ?= L R SL
SLOW_LIBS      = $(foreach vt,$(SYNTH_VT),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
                   AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib \
                   SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz))
ALL_SLOW_LIBS  = $(foreach vt,L R SL,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
                   AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib \
                   SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz))

# Drive strengths below one, the hold buffers (HB*xp67) among them, as in the platform. DFFHQx4 and
# DFFLQx4 have no scan twin, and scan flops come from the scan step, not from synthesis.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*

# LEVELS
# The top is read with its partitions as black boxes; their Liberty views join TOP_PARTITION_LIBS
# once the partitions are laid out.
SYNTH_LEVELS        := erc_bank erc_seq ozieri_erc
erc_bank_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib
erc_bank_CLOCKS     := clk
erc_bank_RESETS     := rst
erc_seq_MACRO_LIBS  := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
erc_seq_CLOCKS      := clk
erc_seq_RESETS      := rst
TOP_PARTITIONS      := erc_bank erc_seq
TOP_PARTITION_LIBS  ?=
ozieri_erc_MACRO_LIBS = $(TOP_PARTITION_LIBS)
ozieri_erc_CLOCKS   := core_clk fabric_clk
ozieri_erc_RESETS   := core_rst_n fabric_rst_n
ozieri_erc_BOXES    := $(TOP_PARTITIONS)
ozieri_erc_KEEP     := erc_cmd_port erc_cmd_info erc_steer erc_order_queue erc_beat_buffer erc_merge \
                       erc_update_hub erc_backend_port erc_desc_port erc_counters erc_regs erc_core_state \
                       erc_ahb_slave erc_bridge_core
ozieri_erc_EXTRA_SDC := constraints/ozieri_erc.channels.sdc

level_files = $(shell $(PYTHON) tools/design_files.py $(1) $(if $($(1)_BOXES),--without $($(1)_BOXES)))
box_stub    = $(if $($(1)_BOXES),build/$(1)/synth/boxes.v)

SYNTH_EFFORT ?= medium

# SYNTHESIS
# The netlist is built for the functional mode, in which scan_en and test_mode are 0; shift runs at
# an eighth of the clock. make synth-LEVEL writes build/LEVEL/synth/synth.v, the SDC it was built under, the log and the
# reports (summary.rpt: cells, area, slack of the estimate, share of each flavour).
# $(call synth_build,LEVEL,FOLDER,FILES VARIABLE,BOX STUB) is the rule of one netlist, so that another
# revision of the RTL can be built into a folder of its own.
define synth_build
$(2)/synth.v: $$($(3)) $(4) constraints/$(1).sdc $$($(1)_EXTRA_SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(2)
	cp constraints/$(1).sdc $(2)/$(1).sdc
	@echo "synthesis of $(1) into $(2)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(4) $$($(3))" \
	SYNTH_BLACKBOXES="$$($(1)_BOXES)" SYNTH_LIBS="$$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" SYNTH_SDC=constraints/$(1).sdc SYNTH_RESETS="$$($(1)_RESETS)" \
	SYNTH_KEEP="$$($(1)_KEEP)" SYNTH_EXTRA_SDC="$$($(1)_EXTRA_SDC)" \
	SYNTH_THREADS=$$(TOOL_THREADS) SYNTH_EFFORT=$$(SYNTH_EFFORT) SIGNOFF_MODE=func \
	$$(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	@grep -h 'FLOW-040' $(2)/synth.log || true
	@cat $(2)/summary.rpt
endef

define synth_level
$(1)_FILES ?= $$(call level_files,$(1))

$(call synth_build,$(1),build/$(1)/synth,$(1)_FILES,$(call box_stub,$(1)))

synth-$(1): build/$(1)/synth/synth.v
.PHONY: synth-$(1)
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

synth: $(addprefix synth-,$(SYNTH_LEVELS))
.PHONY: synth

# Ports of the partitions for the top's black boxes, taken from their RTL.
# $(call box_build,STUB,FILES VARIABLE) writes the stub and, beside it, the ports it was made from.
uniq            = $(if $(1),$(firstword $(1)) $(call uniq,$(filter-out $(firstword $(1)),$(1))))
PARTITION_FILES = $(call uniq,$(foreach partition,$(TOP_PARTITIONS),$($(partition)_FILES)))

define box_build
$(1): $$($(2)) tools/box_stub.py
	@mkdir -p $$(@D)
	$$(SYNTH) ports $$(addprefix --top ,$$(TOP_PARTITIONS)) -o $$(basename $$@).json $$($(2))
	$$(PYTHON) tools/box_stub.py $$(basename $$@).json $$@ $$(TOP_PARTITIONS)
endef
$(eval $(call box_build,build/ozieri_erc/synth/boxes.v,PARTITION_FILES))

# EQUIVALENCE
# make equiv-LEVEL proves build/LEVEL/synth/synth.v against the RTL; make equiv-LEVEL-placed proves
# the netlist that placement writes (PLACED_NETLIST). The scan outputs are taken off both designs and
# scan_en and test_mode are held at 0, so scan is compared in functional mode. Where the reference
# reports values that the RTL leaves open (x, reads past an end), any value of them passes. The checker refuses
# paths through links and inputs in its own folder, so it runs in the real folder with in/ below.
EQUIV_BUDGET   ?= 3600
PLACED_NETLIST  = build/$(1)/place/placed.v

# $(call equiv_run,LEVEL,FOLDER,NETLIST,FILES,SYNTHESIS FOLDER,BOX STUB) proves a netlist of another revision of
# the RTL when the last three are given; they default to the base revision's.
define equiv_run
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(ALL_SLOW_LIBS) $($(1)_MACRO_LIBS)) \
	  $(addprefix --blackbox ,$($(1)_BOXES)) --remove-port scan_out --findings $(2)/in/ref.findings \
	  -o $(2)/in/ref.v $(if $(4),$(6),$(call box_stub,$(1))) $(if $(4),$(4),$($(1)_FILES)) > $(2)/ref.log 2>&1 \
	  || (cat $(2)/ref.log; exit 1)
	$(PYTHON) tools/strip_ports.py $(3) $(2)/in/net.v $(1) scan_out
	if [ -d $(if $(5),$(5),build/$(1)/synth)/stages ]; then cp -r $(if $(5),$(5),build/$(1)/synth)/stages $(2)/in/stages; fi
	$(PYTHON) tools/equiv_job.py --top $(1) --libs $(abspath $(ALL_SLOW_LIBS) $($(1)_MACRO_LIBS)) \
	  --clocks $($(1)_CLOCKS) --hold scan_en test_mode $$([ -d $(2)/in/stages ] && echo --hints) \
	  --findings $(2)/in/ref.findings --budget $(EQUIV_BUDGET) --threads $(TOOL_THREADS) --output $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log || tail -5 run.log; \
	  echo "equivalence of $(3): exit $$status"; exit $$status
endef

define equiv_level
equiv-$(1): build/$(1)/synth/synth.v
	$$(call equiv_run,$(1),build/$(1)/equiv/synth,build/$(1)/synth/synth.v)

equiv-$(1)-placed: $$(call PLACED_NETLIST,$(1)) $$(call box_stub,$(1))
	$$(call equiv_run,$(1),build/$(1)/equiv/placed,$$(call PLACED_NETLIST,$(1)))

.PHONY: equiv-$(1) equiv-$(1)-placed
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call equiv_level,$(level))))

equiv: $(addprefix equiv-,$(SYNTH_LEVELS))
.PHONY: equiv

# COVERAGE
# poppy verilate builds no coverage counts (PVCOVER: the file is written without points), so
# Verilator itself builds the bench for coverage. The C++ is compiled at -O0: the bench's initial
# block alone is 25 MB of C++, which took 11 minutes to compile at the default level.
COVER_BUILD    ?= verilator --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-SPECIFYIGN -j $(TOOL_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" tools/coverage.vlt
cover_build     = $(COVER_BUILD) --top-module $(1) --Mdir $(2) -o bench $(3)
COVER_DATA_ARG ?= +verilator+coverage+file+
COVER_MERGE    ?= verilator_coverage --write
COVER_ANNOTATE ?= verilator_coverage --annotate-all --annotate-min 1 --annotate

# TOOL CHECK
# CI fails at once when a command that the flow uses is missing.
REQUIRED_COMMANDS = signoff gatesyn laypnr poppy eqcheck openroad verilator yosys
check-tools:
	@for tool in $(REQUIRED_COMMANDS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; echo "tools: all found"
.PHONY: check-tools
