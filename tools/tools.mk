# Tool commands and their rules

# pin the thread count of every run
THREADS ?= 4

# tool commands
SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -exit
SIM = poppy sim
EQUIV = eqcheck

# platform views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM

# tool versions, part of every content stamp
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -n 1)

# ---- Synthesis

# sources of each level, the package first
COMMON_SOURCES = rtl/common/dlc_pkg.sv $(filter-out rtl/common/dlc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
BANK_SOURCES = $(COMMON_SOURCES) $(sort $(wildcard rtl/bank/*.sv))
TOP_SOURCES = $(BANK_SOURCES) $(sort $(wildcard rtl/top/*.sv))
SYNTH_SCRIPT = tools/synth.tcl

# Pass the script's settings on: threshold flavours (SYNTH_VT), a slow view of
# the bank for the top (SYNTH_BLOCK_LIB), the goal (SYNTH_GOAL) and a build that
# keeps every module (SYNTH_BY_MODULE). All are empty by default.
export SYNTH_VT SYNTH_BLOCK_LIB SYNTH_GOAL SYNTH_BY_MODULE
SYNTH_SETTINGS = $(SYNTH_VERSION) $(THREADS) vt=$(SYNTH_VT) goal=$(SYNTH_GOAL) by_module=$(SYNTH_BY_MODULE)

# stamp the content of each level's inputs
build/dlc_bank/synth.stamp: FORCE
	$(call content_stamp,$(BANK_SOURCES) sdc/dlc_bank.sdc $(SYNTH_SCRIPT),$(SYNTH_SETTINGS))

build/dlc_top/synth.stamp: FORCE
	$(call content_stamp,$(TOP_SOURCES) sdc/dlc_top.sdc $(SYNTH_SCRIPT) $(SYNTH_BLOCK_LIB),$(SYNTH_SETTINGS))

# synthesize a level alone, the bank as a black box at the top
build/%/synth.v: build/%/synth.stamp
	@echo "synthesis: $* into build/$*"
	$(SYNTH) $(SYNTH_SCRIPT) $* build/$* $(THREADS) 2>&1 | tee build/$*/synth.log
	@cat build/$*/synth_counts.txt

# ---- Equivalence

# Prove a netlist against the RTL of its level. The reference loses the scan
# outputs, a copy of the netlist loses them too, and scan_en is held low. The
# checker refuses links and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below.
EQUIV_CELL_LIBS = $(foreach flavour,RVT LVT SLVT,\
  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz)
EQUIV_BUDGET_S ?= 3600

# name the checks after the checker too
.PHONY: eqcheck-bank eqcheck-bank-synth eqcheck-top-synth eqcheck-bank-eco
eqcheck-bank: equiv-bank
eqcheck-bank-synth: equiv-bank-synth
eqcheck-top-synth: equiv-top-synth
eqcheck-bank-eco: build/equiv/bank_eco/result

# each job: its netlist, level, sources, SRAM view, clocks and reference options
EQUIV_NETLIST_bank = $(BANK_FLOW_NETLIST)
EQUIV_NETLIST_bank_synth = build/dlc_bank/synth.v
EQUIV_NETLIST_top_synth = build/dlc_top/synth.v
EQUIV_LEVEL_bank = dlc_bank
EQUIV_LEVEL_bank_synth = dlc_bank
EQUIV_LEVEL_top_synth = dlc_top
EQUIV_SOURCES_dlc_bank = $(BANK_SOURCES)
EQUIV_SOURCES_dlc_top = $(TOP_SOURCES)
EQUIV_MACRO_dlc_bank = fakeregfile_128x64
EQUIV_MACRO_dlc_top = fakeram_256x64
EQUIV_CLOCKS_dlc_bank = clk
EQUIV_CLOCKS_dlc_top = clk,reg_clk
EQUIV_REF_OPTIONS_dlc_bank =
EQUIV_REF_OPTIONS_dlc_top = --blackbox dlc_bank

# The ECO'd bank is proved against the patched RTL, with the patched
# synthesis's stages as hints. A job names its own sources, synthesis folder
# and hints where they differ from its level's.
ECO_SRC ?= build/eco/src
EQUIV_NETLIST_bank_eco = build/dlc_bank_eco/final.v
EQUIV_LEVEL_bank_eco = dlc_bank
EQUIV_JOB_SOURCES_bank_eco = $(addprefix $(ECO_SRC)/,$(BANK_SOURCES))
EQUIV_BUILD_bank_eco = build/dlc_bank_eco
equiv_sources = $(or $(EQUIV_JOB_SOURCES_$(1)),$(EQUIV_SOURCES_$(EQUIV_LEVEL_$(1))))
equiv_build = $(or $(EQUIV_BUILD_$(1)),build/$(EQUIV_LEVEL_$(1)))

# keep the stamps, which make would else take for intermediate files
.PRECIOUS: build/equiv/%/stamp

build/equiv/%/stamp: FORCE
	$(call content_stamp,$(call equiv_sources,$*) $(EQUIV_NETLIST_$*) tools/eqcheck_job.tcl tools/remove_ports.tcl,$(SYNTH_VERSION) $(EQUIV_VERSION) $(THREADS) $(EQUIV_BUDGET_S))

.SECONDEXPANSION:
build/equiv/%/result: build/equiv/%/stamp $$(call equiv_build,$$*)/synth.v
	@echo "equivalence: $(EQUIV_NETLIST_$*) against the RTL of $(EQUIV_LEVEL_$*)"
	rm -rf build/equiv/$*/in $@
	mkdir -p build/equiv/$*/in
	$(SYNTH) ref --top $(EQUIV_LEVEL_$*) $(EQUIV_REF_OPTIONS_$(EQUIV_LEVEL_$*)) \
	  --lib $(LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --lib $(LIBERTY_DIR)/$(EQUIV_MACRO_$(EQUIV_LEVEL_$*)).lib --remove-port scan_out \
	  --findings build/equiv/$*/in/ref.findings -o build/equiv/$*/in/ref.v $(call equiv_sources,$*)
	tclsh tools/remove_ports.tcl $(EQUIV_NETLIST_$*) build/equiv/$*/in/net.v scan_out
	cp -r $(call equiv_build,$*)/stages build/equiv/$*/in/stages
	tclsh tools/eqcheck_job.tcl build/equiv/$*/job.yaml $(EQUIV_LEVEL_$*) $(EQUIV_CLOCKS_$(EQUIV_LEVEL_$*)) \
	  $(THREADS) $(EQUIV_BUDGET_S) $(EQUIV_CELL_LIBS) $(LIBERTY_DIR)/$(EQUIV_MACRO_$(EQUIV_LEVEL_$*)).lib
	cd $$(readlink -f build/equiv/$*) && $(EQUIV) --config job.yaml 2>&1 | tee run.log
	@echo "equivalence: $(EQUIV_NETLIST_$*) is equal to the RTL of $(EQUIV_LEVEL_$*)" | tee $@

# ---- Cells by unit

# Synthesize the top a second time with every module kept, into a folder of its
# own, and list each module's cells, flops and area. The flow never reads this
# netlist, and the flat synthesis above stays as it is.
BY_MODULE = build/dlc_top_by_module

.PHONY: synth-top-by-module
synth-top-by-module: $(BY_MODULE)/synth_units.txt

$(BY_MODULE)/synth.stamp: FORCE
	$(call content_stamp,$(TOP_SOURCES) sdc/dlc_top.sdc $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(THREADS) by_module=1)

$(BY_MODULE)/synth_units.txt: $(BY_MODULE)/synth.stamp
	@echo "synthesis: dlc_top with every module kept, into $(BY_MODULE)"
	SYNTH_BY_MODULE=1 SYNTH_VT= SYNTH_GOAL= SYNTH_BLOCK_LIB= $(SYNTH) $(SYNTH_SCRIPT) dlc_top $(BY_MODULE) $(THREADS) 2>&1 | tee $(BY_MODULE)/synth.log
	awk -f tools/cells_by_module.awk $(BY_MODULE)/synth_cell_usage.txt > $@.new
	@test -s $@.new || { echo "synth-top-by-module: no modules in $(BY_MODULE)/synth_cell_usage.txt"; exit 1; }
	mv $@.new $@
	@cat $@
