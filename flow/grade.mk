# 900 MHz speed grade

# The grade implements the ECO'd sources again at a core period of 1.111 ns,
# the top at revision 0x03 (eco/metal.mk), in folders of its own. Its levels
# share the floorplan, pins, grid, macro placement and clock structure of the
# 800 MHz levels, whose setting files their own source, and read the
# constraints with DLC_GRADE=900.
GRADE = 900
GRADE_BANK = dlc_bank_$(GRADE)
GRADE_TOP = dlc_top_$(GRADE)
GRADE_BLOCKS = build/blocks_$(GRADE)

FLOW_NETLIST_dlc_bank_900 = build/dlc_bank_900/synth.v
FLOW_NETLIST_dlc_top_900 = build/dlc_top_900/synth.v
FLOW_SDC_dlc_bank_900 = sdc/dlc_bank.sdc
FLOW_SDC_dlc_top_900 = sdc/dlc_top.sdc
# The grade's floorplans take every pin from the 800 MHz level's floorplan.
FLOW_SHARED_dlc_bank_900 = flow/dlc_bank/setup.tcl flow/dlc_bank/floorplan.tcl flow/dlc_bank/clock.tcl \
  flow/dlc_bank/route.tcl flow/lib/pins_from_def.tcl flow/lib/repair_under.tcl build/dlc_bank/2_floorplan.def
FLOW_SHARED_dlc_top_900 = flow/dlc_top/setup.tcl flow/dlc_top/floorplan.tcl flow/dlc_top/clock.tcl \
  flow/dlc_top/route.tcl flow/dlc_top/fix.tcl flow/lib/pins_from_def.tcl flow/lib/repair_under.tcl build/dlc_top/2_floorplan.def
# The floorplan stage writes each level's DEF beside its database; name that
# here, so that a parallel build of a clean checkout waits for it.
build/dlc_bank/2_floorplan.def build/dlc_top/2_floorplan.def: build/%/2_floorplan.def: build/%/2_floorplan.odb
	@test -s $@ || { echo "layout: no $@"; exit 1; }

GRADE_BANK_VIEWS = build/dlc_bank_900/dlc_bank.lef build/dlc_bank_900/dlc_bank_slow.lib \
  build/dlc_bank_900/dlc_bank_fast.lib build/dlc_bank_900/dlc_bank_typical.lib
FLOW_VIEWS_dlc_bank_900 =
FLOW_VIEWS_dlc_top_900 = $(GRADE_BANK_VIEWS)
FLOW_BLOCKS_dlc_top_900 = $(GRADE_BLOCKS)
BANK_LEF_dlc_top_900 = build/dlc_bank_900/dlc_bank.lef
FLOW_ROUTED_dlc_bank_900 = build/dlc_bank_900/5_route.odb
FLOW_ROUTED_dlc_top_900 = build/dlc_top_900/5_2_fix.odb
GDS_BLOCKS_dlc_top_900 = build/dlc_bank_900/final.gds

.PHONY: synth-bank-900 synth-top-900 floorplan-bank-900 place-bank-900 cts-bank-900 global-route-bank-900 \
  route-bank-900 final-bank-900 abstract-bank-900 floorplan-top-900 place-top-900 cts-top-900 \
  global-route-top-900 route-top-900 final-top-900 grade
synth-bank-900: build/dlc_bank_900/synth.v
synth-top-900: build/dlc_top_900/synth.v
floorplan-bank-900: build/dlc_bank_900/2_floorplan.odb
place-bank-900: build/dlc_bank_900/3_place.odb
cts-bank-900: build/dlc_bank_900/4_cts.odb
global-route-bank-900: build/dlc_bank_900/5_1_grt.odb
route-bank-900: build/dlc_bank_900/5_route.odb
final-bank-900: build/dlc_bank_900/final.odb build/dlc_bank_900/final.gds build/dlc_bank_900/final.png
abstract-bank-900: $(GRADE_BANK_VIEWS)
floorplan-top-900: build/dlc_top_900/2_floorplan.odb
place-top-900: build/dlc_top_900/3_place.odb
cts-top-900: build/dlc_top_900/4_cts.odb
global-route-top-900: build/dlc_top_900/5_1_grt.odb
route-top-900: build/dlc_top_900/5_route.odb
final-top-900: build/dlc_top_900/final.odb build/dlc_top_900/final.gds build/dlc_top_900/final.png

# both levels of the grade to GDS, with the bank's views
grade: final-bank-900 abstract-bank-900 final-top-900

# ---- Synthesis of the ECO'd sources at the grade's period

# The stamp reads the patched sources themselves, so that a change to the
# patch synthesizes the grade again.
build/dlc_bank_900/synth.stamp: $(GRADE_SRC)/applied FORCE
	$(call content_stamp,$(addprefix $(GRADE_SRC)/,$(BANK_SOURCES) sdc/dlc_bank.sdc) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS) grade=$(GRADE))

build/dlc_top_900/synth.stamp: $(METAL_SRC)/applied FORCE
	$(call content_stamp,$(addprefix $(METAL_SRC)/,$(TOP_SOURCES) sdc/dlc_top.sdc) $(SYNTH_SCRIPT) $(SYNTH_BLOCK_LIB),$(SYNTH_SETTINGS) grade=$(GRADE))

# The grade's top is revision 0x03, the copy with the FLAGS bit 6 patches.
GRADE_SYNTH_SRC_dlc_bank = $(GRADE_SRC)
GRADE_SYNTH_SRC_dlc_top = $(METAL_SRC)

build/dlc_bank_900/synth.v build/dlc_top_900/synth.v: build/%_900/synth.v: build/%_900/synth.stamp
	@echo "synthesis: patched $* at the 900 MHz grade into build/$*_900"
	cd $(GRADE_SYNTH_SRC_$*) && DLC_GRADE=$(GRADE) $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) $* $(CURDIR)/build/$*_900 $(THREADS) \
	  2>&1 | tee $(CURDIR)/build/$*_900/synth.log
	@cat build/$*_900/synth_counts.txt

# ---- Layout: the stages of flow/flow.mk, with the grade's inputs

build/dlc_bank_900/2_floorplan.stamp: $(FLOW_NETLIST_dlc_bank_900) build/dlc_bank/2_floorplan.odb
build/dlc_top_900/2_floorplan.stamp: $(FLOW_NETLIST_dlc_top_900) build/dlc_top/2_floorplan.odb $(GRADE_BANK_VIEWS) $(GRADE_BLOCKS)/dlc_bank/dlc_bank_slow.lib

# point the grade top's block folder at the grade's bank
$(GRADE_BLOCKS)/dlc_bank/dlc_bank_slow.lib: $(GRADE_BANK_VIEWS)
	@mkdir -p $(GRADE_BLOCKS)
	ln -sfn ../dlc_bank_900 $(GRADE_BLOCKS)/dlc_bank

# the top's fix stage on its routed wires, as for the 800 MHz top
.PRECIOUS: build/dlc_top_900/5_2_fix.stamp build/dlc_bank_900/abstract_%.stamp
build/dlc_top_900/5_2_fix.stamp: build/dlc_top_900/5_route.odb FORCE
	$(call content_stamp,build/dlc_top_900/5_route.odb $(FLOW_SDC_dlc_top_900) $(FLOW_FIX_SCRIPTS) flow/dlc_top_900/setup.tcl flow/dlc_top_900/clock.tcl flow/dlc_top_900/route.tcl flow/dlc_top_900/fix.tcl $(FLOW_VIEWS_dlc_top_900) $(FLOW_SHARED_dlc_top_900),$(PNR) $(PLATFORM_DIR) $(ROUTE_THREADS))

build/dlc_top_900/5_2_fix.odb: build/dlc_top_900/5_2_fix.stamp
	@echo "layout: fix stage of dlc_top_900"
	$(call flow_env,dlc_top_900) FLOW_DB=build/dlc_top_900/5_route.odb FLOW_SPEF=build/dlc_top_900/5_route.spef \
	  $(PNR) flow/lib/extract.tcl 2>&1 | tee build/dlc_top_900/5_2_fix_extract.log
	$(call flow_env,dlc_top_900) FLOW_DB=build/dlc_top_900/5_route.odb FLOW_FIX_SPEF=build/dlc_top_900/5_route.spef \
	  FLOW_ROUTE_THREADS=$(ROUTE_THREADS) $(PNR) flow/lib/fix.tcl 2>&1 | tee build/dlc_top_900/5_2_fix.log

# merge the grade's top again whenever its bank's layout changes
build/dlc_top_900/final.gds: $(GDS_BLOCKS_dlc_top_900)

# ---- The grade bank's views for the top, one session a corner

build/dlc_bank_900/abstract_%.stamp: build/dlc_bank_900/final.odb build/dlc_bank_900/final.spef FORCE
	$(call content_stamp,build/dlc_bank_900/final.odb build/dlc_bank_900/final.spef $(FLOW_SDC_dlc_bank_900) $(FLOW_ABSTRACT_SCRIPTS) flow/dlc_bank_900/setup.tcl $(FLOW_SHARED_dlc_bank_900),$(PNR) $(PLATFORM_DIR) $*)

build/dlc_bank_900/dlc_bank_%.lib: build/dlc_bank_900/abstract_%.stamp
	@echo "layout: grade bank views at the $* corner"
	$(call flow_env,dlc_bank_900) FLOW_DB=build/dlc_bank_900/final.odb FLOW_SPEF=build/dlc_bank_900/final.spef \
	  FLOW_CORNERS=$* SDC_DRIVING_CELLS=0 \
	  $(PNR) flow/lib/abstract.tcl 2>&1 | tee build/dlc_bank_900/abstract_$*.log

build/dlc_bank_900/dlc_bank.lef: build/dlc_bank_900/dlc_bank_slow.lib
	@test -s $@ || { echo "layout: no $@"; exit 1; }

# ---- The 800 MHz grade stays as built in run R23

# Fail unless the 800 MHz levels' final DEFs are byte for byte those of run
# R23, whose sums runs/r23_final_defs.sha256 holds (written by sha256sum).
.PHONY: check-800-defs
check-800-defs: build/dlc_bank/final.def build/dlc_top/final.def build/dlc_bank_eco/final.def build/dlc_top_eco/final.def
	@sha256sum -c runs/r23_final_defs.sha256 && echo "800 MHz grade: the four final DEFs equal run R23's"
