# Metal-only ECO of the 900 MHz grade's top

# The Makefile does not include this file: the grade's top is laid out from
# the revision 0x03 sources, so no metal-only stage stands in the build. It
# builds level dlc_top_900_metal of release 1.2 at commit 26ab721, with
# eco/flag_gates.tcl, flow/lib/metal_eco.tcl and their configuration.

# The metal level starts from the grade's routed top, keeps its bank and
# every cell, and connects spares by the gate patch of eco/flag_gates.tcl.
METAL = dlc_top_900_metal
METAL_GATES = eco/flag_gates.tcl
METAL_ECO_SCRIPTS = $(FLOW_COMMON) flow/lib/metal_eco.tcl flow/lib/report.tcl tools/layout_hooks.tcl flow/$(METAL)/setup.tcl \
  flow/$(METAL)/clock.tcl flow/$(METAL)/route.tcl flow/dlc_top_900/setup.tcl flow/dlc_top_900/clock.tcl \
  flow/dlc_top_900/route.tcl $(FLOW_SHARED_dlc_top_900)

FLOW_NETLIST_$(METAL) = build/$(METAL)/synth.v
FLOW_SDC_$(METAL) = sdc/dlc_top.sdc
FLOW_VIEWS_$(METAL) = $(GRADE_BANK_VIEWS)
FLOW_BLOCKS_$(METAL) = $(GRADE_BLOCKS)
FLOW_SHARED_$(METAL) = flow/dlc_top_900/setup.tcl flow/dlc_top_900/route.tcl $(FLOW_SHARED_dlc_top_900)
FLOW_ROUTED_$(METAL) = build/$(METAL)/5_route.odb
BANK_LEF_$(METAL) = build/dlc_bank_900/dlc_bank.lef
GDS_BLOCKS_$(METAL) = build/dlc_bank_900/final.gds

.PHONY: metal metal-synth metal-reach metal-reach-bad metal-eco
metal: build/$(METAL)/final.odb build/$(METAL)/final.gds build/$(METAL)/final.png build/$(METAL)/metal_masks.rpt \
  build/$(METAL)/metal.png
metal-synth: build/$(METAL)/synth.v
metal-reach: build/$(METAL)/metal_reach.rpt
metal-eco: build/$(METAL)/5_route.odb

# environment of a metal ECO run, the base's database read
metal_env = $(call flow_env,$(METAL)) FLOW_DB=build/dlc_top_900/final.odb

# ---- The patched RTL, synthesized as the reference of equivalence

build/$(METAL)/synth.stamp: $(METAL_SRC)/applied FORCE
	$(call content_stamp,$(METAL_SRC)/applied $(SYNTH_SCRIPT) $(SYNTH_BLOCK_LIB),$(SYNTH_SETTINGS) grade=$(GRADE))

build/$(METAL)/synth.v: build/$(METAL)/synth.stamp
	@echo "synthesis: revision 0x03 of dlc_top at the 900 MHz grade into build/$(METAL)"
	cd $(METAL_SRC) && DLC_GRADE=$(GRADE) $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) dlc_top $(CURDIR)/build/$(METAL) $(THREADS) \
	  2>&1 | tee $(CURDIR)/build/$(METAL)/synth.log
	@cat build/$(METAL)/synth_counts.txt

# ---- Reach check on the routed base

# Every net that the patch reads is in the routed base, and each gate finds a
# free spare of its kind within reach. Run it before the base is signed off,
# since the base layers cannot change afterwards.
build/$(METAL)/metal_reach.rpt: build/dlc_top_900/final.odb $(METAL_GATES) $(METAL_ECO_SCRIPTS) $(GRADE_BANK_VIEWS) \
  $(GRADE_BLOCKS)/dlc_bank/dlc_bank_slow.lib
	@mkdir -p build/$(METAL)
	@echo "layout: reach check of $(METAL_GATES) on the routed dlc_top_900"
	$(metal_env) METAL_PATCH=$(METAL_GATES) METAL_CHECK=1 $(PNR) flow/lib/metal_eco.tcl 2>&1 | tee build/$(METAL)/metal_reach.log
	@grep -q "^reach: every net" $@ || { echo "metal: reach check did not pass"; exit 1; }

# The same check on a patch that reads a net the base does not have must fail.
metal-reach-bad: build/dlc_top_900/final.odb
	@mkdir -p build/$(METAL)_bad
	sed 's/u_regs.flags_select/u_regs.flags_selected/' $(METAL_GATES) > build/$(METAL)_bad/bad_gates.tcl
	@if $(call flow_env,$(METAL)) FLOW_RESULTS=build/$(METAL)_bad FLOW_DB=build/dlc_top_900/final.odb \
	    METAL_PATCH=build/$(METAL)_bad/bad_gates.tcl METAL_CHECK=1 $(PNR) flow/lib/metal_eco.tcl \
	    > build/$(METAL)_bad/metal_reach.log 2>&1; then \
	  echo "metal-reach-bad: the reach check passed a patch with a missing net"; exit 1; \
	fi
	@grep "missing net" build/$(METAL)_bad/metal_reach.rpt
	@echo "metal-reach-bad: the reach check failed on the missing net, as it must"

# ---- The ECO stage on the routed base

.PRECIOUS: build/$(METAL)/5_route.stamp
build/$(METAL)/5_route.stamp: build/dlc_top_900/final.odb build/$(METAL)/metal_reach.rpt FORCE
	$(call content_stamp,build/dlc_top_900/final.odb $(METAL_GATES) $(METAL_ECO_SCRIPTS) $(GRADE_BANK_VIEWS),$(PNR) $(PLATFORM_DIR) $(ROUTE_THREADS))

build/$(METAL)/5_route.odb: build/$(METAL)/5_route.stamp
	@echo "layout: metal-only ECO of dlc_top_900"
	$(metal_env) METAL_PATCH=$(METAL_GATES) FLOW_ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(PNR) flow/lib/metal_eco.tcl 2>&1 | tee build/$(METAL)/5_route.log

# list the cells, nets and masks that the ECO changed against the base
build/$(METAL)/metal_masks.rpt: build/dlc_top_900/final.def build/$(METAL)/final.def flow/lib/metal_masks.py
	python3 -B flow/lib/metal_masks.py build/dlc_top_900/final.def build/$(METAL)/final.def > $@.new
	mv $@.new $@
	@tail -n 2 $@

# merge the metal level again whenever the grade's bank changes
build/$(METAL)/final.gds: $(GDS_BLOCKS_$(METAL))

# ---- The project's checks on the metal ECO'd assembly

# The grade's bank in all four places, the metal ECO'd top, their wires and
# the revision 0x03 RTL, with every timer session at 1.111 ns.
CHECKS_METAL_SETTINGS = CHECKS_DIR=build/checks_metal CHECK_GRADE=900 \
  CHECK_BANK_NETLIST=build/dlc_bank_900/final.v CHECK_BANK_DEF=build/dlc_bank_900/final.def \
  CHECK_BANK_SPEF=build/dlc_bank_900/final.spef CHECK_BANK_SYNTH=build/dlc_bank_900/synth.v \
  CHECK_TOP_NETLIST=build/$(METAL)/final.v CHECK_TOP_DEF=build/$(METAL)/final.def \
  CHECK_TOP_SPEF=build/$(METAL)/final.spef CHECK_TOP_SYNTH=build/$(METAL)/synth.v \
  CHECK_RTL="$(addprefix $(METAL_SRC)/,$(TOP_SOURCES))" CHECK_ID=444C4303

.PHONY: checks-metal
checks-metal:
	$(MAKE) -k checks check-contexts $(CHECKS_METAL_SETTINGS)

# ---- Picture: every spare, the spares taken and the nets changed

build/$(METAL)/metal.png: build/$(METAL)/final.def build/$(METAL)/5_route.odb flow/lib/metal_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(call picture_lefs,$(METAL))" PICTURE_DEF=build/$(METAL)/final.def \
	  PICTURE_REPORT=build/$(METAL)/metal_eco.rpt PICTURE_PNG=$(CURDIR)/$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit flow/lib/metal_picture.tcl > build/$(METAL)/metal_picture.log 2>&1
	@test -s $@ || { echo "layout: no picture in $@"; exit 1; }

# ---- Sign-off of the metal level

# Build the metal level and run the sign-off command on it, with the project's
# checks on its assembly alongside. It reads the grade bank's passing run of
# make signoff-900, so run it after that, and never beside another top-level
# sign-off.
.PHONY: signoff-metal
signoff-metal: metal metal-synth
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) -k checks-metal > $(SIGNOFF_LOGS)/checks_metal.log 2>&1 & checks=$$!; \
	$(call signoff_level,$(METAL)) || status=1; \
	wait $$checks || status=1; \
	grep -E '^(scan|reset|flat|clock|targets|contexts): (PASS|FAIL)|^scan: dlc_(bank|top) (PASS|FAIL)' $(SIGNOFF_LOGS)/checks_metal.log; \
	tail -n 1 $(SIGNOFF_LOGS)/$(METAL).log; \
	exit $$status

# copy the metal level's picture into runs/img, named after the run that
# RUN_PICTURE_RUN gives
.PHONY: run-picture-metal
run-picture-metal: build/$(METAL)/metal.png
	@mkdir -p runs/img
	cp build/$(METAL)/metal.png runs/img/$(METAL)_$(RUN_PICTURE_RUN)_spares.png
