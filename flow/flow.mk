# Layout flow

OPENROAD ?= openroad
PICTURE_WIDTH ?= 1200

# netlists and constraints of each level
FLOW_NETLIST_dlc_bank ?= build/dlc_bank/synth.v
FLOW_NETLIST_dlc_top ?= build/dlc_top/synth.v
FLOW_SDC_dlc_bank = sdc/dlc_bank.sdc
FLOW_SDC_dlc_top = sdc/dlc_top.sdc

# the bank's views that the top reads
BANK_VIEWS = build/dlc_bank/dlc_bank.lef build/dlc_bank/dlc_bank_slow.lib build/dlc_bank/dlc_bank_fast.lib \
  build/dlc_bank/dlc_bank_typical.lib
FLOW_VIEWS_dlc_bank =
FLOW_VIEWS_dlc_top = $(BANK_VIEWS)

# the flow's last bank netlist, scan stitched
BANK_FLOW_NETLIST = build/dlc_bank/3_place.v

# scripts of each stage
FLOW_COMMON = flow/lib/read_design.tcl flow/lib/save.tcl flow/lib/scan.tcl flow/lib/floorplan_util.tcl
FLOW_FLOORPLAN_SCRIPTS = $(FLOW_COMMON) flow/lib/floorplan.tcl
FLOW_PLACE_SCRIPTS = $(FLOW_COMMON) flow/lib/place.tcl flow/lib/spare_islands.tcl flow/lib/report.tcl
FLOW_CLOCK_SCRIPTS = $(FLOW_COMMON) flow/lib/clock.tcl flow/lib/report.tcl
FLOW_GLOBAL_ROUTE_SCRIPTS = $(FLOW_COMMON) flow/lib/global_route.tcl flow/lib/report.tcl flow/lib/eco_hooks.tcl tools/layout_hooks.tcl
FLOW_ROUTE_SCRIPTS = $(FLOW_COMMON) flow/lib/route.tcl flow/lib/report.tcl flow/lib/eco_hooks.tcl tools/layout_hooks.tcl
FLOW_FIX_SCRIPTS = $(FLOW_COMMON) flow/lib/extract.tcl flow/lib/fix.tcl flow/lib/report.tcl flow/lib/eco_hooks.tcl tools/layout_hooks.tcl
FLOW_FINAL_SCRIPTS = $(FLOW_COMMON) flow/lib/final.tcl flow/lib/report.tcl
FLOW_ABSTRACT_SCRIPTS = $(FLOW_COMMON) flow/lib/abstract.tcl

# threads of detailed routing, the other steps taking THREADS
ROUTE_THREADS ?= 8
KLAYOUT ?= klayout

# environment of a layout run, with scan_en and test_mode left free
# The bank's views come from build/dlc_bank unless FLOW_BLOCKS_LEVEL names
# another folder of blocks.
flow_env = FLOW_LEVEL=$(1) FLOW_RESULTS=build/$(1) FLOW_NETLIST=$(FLOW_NETLIST_$(1)) \
  FLOW_SDC=$(FLOW_SDC_$(1)) FLOW_BLOCKS=$(or $(FLOW_BLOCKS_$(1)),build) PLATFORM_DIR=$(PLATFORM_DIR) SDC_TEST_INPUTS_FREE=1

# A level of a speed grade keeps its own setting files in flow/LEVEL and
# sources those of the level that it shares its floorplan, pins, grid and
# clock structure with. FLOW_SHARED_LEVEL lists the shared files, so that
# every stage of the grade is redone when one of them changes.

.PHONY: floorplan-bank place-bank cts-bank global-route-bank route-bank final-bank abstract-bank floorplan-top \
  place-top cts-top global-route-top route-top final-top clock-levels-top layout pictures check-floorplan check-constraints
floorplan-bank: build/dlc_bank/2_floorplan.odb
place-bank: build/dlc_bank/3_place.odb
cts-bank: build/dlc_bank/4_cts.odb build/dlc_bank/cts.png
global-route-bank: build/dlc_bank/5_1_grt.odb
route-bank: build/dlc_bank/5_route.odb build/dlc_bank/route.png
final-bank: build/dlc_bank/final.odb build/dlc_bank/final.gds build/dlc_bank/final.png
abstract-bank: $(BANK_VIEWS)
floorplan-top: build/dlc_top/2_floorplan.odb
place-top: build/dlc_top/3_place.odb
cts-top: build/dlc_top/4_cts.odb build/dlc_top/cts.png
global-route-top: build/dlc_top/5_1_grt.odb
route-top: build/dlc_top/5_route.odb build/dlc_top/route.png
final-top: build/dlc_top/final.odb build/dlc_top/final.gds build/dlc_top/final.png
layout: place-bank place-top
pictures: $(foreach level,dlc_bank dlc_top,build/$(level)/floorplan.png build/$(level)/place.png)

# keep the stamps, which make would else take for intermediate files
.PRECIOUS: build/%/2_floorplan.stamp build/%/3_place.stamp build/%/4_cts.stamp build/%/5_1_grt.stamp \
  build/%/5_route.stamp build/dlc_top/5_2_fix.stamp build/%/6_final.stamp build/dlc_bank/abstract_%.stamp

# ---- Floorplan, scan swap

build/%/2_floorplan.stamp: FORCE
	$(call content_stamp,$(FLOW_NETLIST_$*) $(FLOW_SDC_$*) $(FLOW_FLOORPLAN_SCRIPTS) flow/$*/setup.tcl flow/$*/floorplan.tcl $(FLOW_VIEWS_$*) $(FLOW_SHARED_$*),$(PNR) $(PLATFORM_DIR) $(FLOW_NETLIST_$*))

build/dlc_bank/2_floorplan.stamp: $(FLOW_NETLIST_dlc_bank)
build/dlc_top/2_floorplan.stamp: $(FLOW_NETLIST_dlc_top) $(BANK_VIEWS)

build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	@echo "layout: floorplan of $*"
	$(call flow_env,$*) $(PNR) flow/lib/floorplan.tcl 2>&1 | tee build/$*/2_floorplan.log

# ---- Placement, scan stitching

build/%/3_place.stamp: build/%/2_floorplan.odb FORCE
	$(call content_stamp,build/$*/2_floorplan.odb $(FLOW_SDC_$*) $(FLOW_PLACE_SCRIPTS) flow/$*/setup.tcl $(FLOW_VIEWS_$*) $(FLOW_SHARED_$*),$(PNR) $(PLATFORM_DIR))

build/%/3_place.odb: build/%/3_place.stamp
	@echo "layout: placement of $*"
	$(call flow_env,$*) FLOW_DB=build/$*/2_floorplan.odb $(PNR) flow/lib/place.tcl 2>&1 | tee build/$*/3_place.log

# ---- Clock tree, timing repair with propagated clocks

build/%/4_cts.stamp: build/%/3_place.odb FORCE
	$(call content_stamp,build/$*/3_place.odb $(FLOW_SDC_$*) $(FLOW_CLOCK_SCRIPTS) flow/$*/setup.tcl flow/$*/clock.tcl $(FLOW_VIEWS_$*) $(FLOW_SHARED_$*),$(PNR) $(PLATFORM_DIR))

build/%/4_cts.odb: build/%/4_cts.stamp
	@echo "layout: clock tree of $*"
	$(call flow_env,$*) FLOW_DB=build/$*/3_place.odb $(PNR) flow/lib/clock.tcl 2>&1 | tee build/$*/4_cts.log

# ---- Global routing, repair on its wires

build/%/5_1_grt.stamp: build/%/4_cts.odb FORCE
	$(call content_stamp,build/$*/4_cts.odb $(FLOW_SDC_$*) $(FLOW_GLOBAL_ROUTE_SCRIPTS) flow/$*/setup.tcl flow/$*/clock.tcl flow/$*/route.tcl $(FLOW_VIEWS_$*) $(FLOW_SHARED_$*),$(PNR) $(PLATFORM_DIR))

build/%/5_1_grt.odb: build/%/5_1_grt.stamp
	@echo "layout: global routing of $*"
	$(call flow_env,$*) FLOW_DB=build/$*/4_cts.odb $(PNR) flow/lib/global_route.tcl 2>&1 | tee build/$*/5_1_grt.log

# ---- Detailed routing and fill

build/%/5_route.stamp: build/%/5_1_grt.odb FORCE
	$(call content_stamp,build/$*/5_1_grt.odb $(FLOW_SDC_$*) $(FLOW_ROUTE_SCRIPTS) flow/$*/setup.tcl flow/$*/clock.tcl flow/$*/route.tcl $(FLOW_VIEWS_$*) $(FLOW_SHARED_$*),$(PNR) $(PLATFORM_DIR) $(ROUTE_THREADS))

build/%/5_route.odb: build/%/5_route.stamp
	@echo "layout: detailed routing of $*"
	$(call flow_env,$*) FLOW_DB=build/$*/5_1_grt.odb FLOW_ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(PNR) flow/lib/route.tcl 2>&1 | tee build/$*/5_route.log

# ---- Fix stage of the top on its routed wires

# The top's routed database is timed on its extracted wires, hold buffers that
# setup-critical paths no longer need are taken out, and the merged nets are
# routed again (flow/lib/fix.tcl). Extraction runs in a session of its own,
# since it drops the router's patches from the database it reads.
build/dlc_top/5_2_fix.stamp: build/dlc_top/5_route.odb FORCE
	$(call content_stamp,build/dlc_top/5_route.odb $(FLOW_SDC_dlc_top) $(FLOW_FIX_SCRIPTS) flow/dlc_top/setup.tcl flow/dlc_top/clock.tcl flow/dlc_top/route.tcl flow/dlc_top/fix.tcl $(FLOW_VIEWS_dlc_top),$(PNR) $(PLATFORM_DIR) $(ROUTE_THREADS))

build/dlc_top/5_2_fix.odb: build/dlc_top/5_2_fix.stamp
	@echo "layout: fix stage of dlc_top"
	$(call flow_env,dlc_top) FLOW_DB=build/dlc_top/5_route.odb FLOW_SPEF=build/dlc_top/5_route.spef \
	  $(PNR) flow/lib/extract.tcl 2>&1 | tee build/dlc_top/5_2_fix_extract.log
	$(call flow_env,dlc_top) FLOW_DB=build/dlc_top/5_route.odb FLOW_FIX_SPEF=build/dlc_top/5_route.spef \
	  FLOW_ROUTE_THREADS=$(ROUTE_THREADS) $(PNR) flow/lib/fix.tcl 2>&1 | tee build/dlc_top/5_2_fix.log

# ---- Final database, netlist, parasitics and GDS

# the routed database that each level's final stage reads
FLOW_ROUTED_dlc_bank = build/dlc_bank/5_route.odb
FLOW_ROUTED_dlc_top = build/dlc_top/5_2_fix.odb

.SECONDEXPANSION:
build/%/6_final.stamp: $$(FLOW_ROUTED_$$*) FORCE
	$(call content_stamp,$(FLOW_ROUTED_$*) $(FLOW_SDC_$*) $(FLOW_FINAL_SCRIPTS) flow/$*/setup.tcl flow/$*/route.tcl $(FLOW_VIEWS_$*) $(FLOW_SHARED_$*),$(PNR) $(PLATFORM_DIR))

build/%/final.odb: build/%/6_final.stamp
	@echo "layout: final database of $*"
	$(call flow_env,$*) FLOW_DB=$(FLOW_ROUTED_$*) $(PNR) flow/lib/final.tcl 2>&1 | tee build/$*/6_final.log

build/%/final.def build/%/final.v build/%/final.spef: build/%/final.odb
	@test -s $@ || { echo "layout: no $@"; exit 1; }

# The SRAMs have no layout of their own, so their cells stay empty in the GDS.
gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(call picture_lefs,$(1))
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fake.*
GDS_BLOCKS_dlc_top = build/dlc_bank/final.gds

# merge the top again whenever the bank's layout changes
build/dlc_top/final.gds: $(GDS_BLOCKS_dlc_top)

build/%/final.gds: build/%/final.def flow/lib/merge_gds.py
	@echo "layout: GDS of $*"
	$(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=build/$*/final.def \
	  -rd lef_files="$(call gds_lefs,$*)" -rd gds_files="$(GDS_CELLS) $(GDS_BLOCKS_$*)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd design=$(patsubst %_900,%,$(patsubst %_eco,%,$(patsubst %_metal,%,$*))) -rd gds_file=$@ \
	  -r flow/lib/merge_gds.py 2>&1 | tee build/$*/final_gds.log
	@test -s $@ || { echo "layout: no $@"; exit 1; }

# ---- Clock insertion and skew over both levels, one session a corner

# The banks are timed from their own routed netlists and wires here, so that
# every register and SRAM clock pin of both levels counts, in functional mode.
build/dlc_top/final_levels_clock_%.rpt: build/dlc_top/final.odb build/dlc_bank/final.v build/dlc_bank/final.spef \
  flow/lib/clock_levels.tcl flow/dlc_top/setup.tcl $(FLOW_SDC_dlc_top)
	@echo "layout: clock over both levels at the $* corner"
	$(call flow_env,dlc_top) FLOW_CORNERS=$* SDC_TEST_INPUTS_FREE=0 \
	  $(PNR) flow/lib/clock_levels.tcl 2>&1 | tee build/dlc_top/levels_clock_$*.log
	@test -s $@ || { echo "layout: no $@"; exit 1; }

clock-levels-top: build/dlc_top/final_levels_clock_slow.rpt build/dlc_top/final_levels_clock_fast.rpt

# ---- Bank views for the top, one session a corner

build/dlc_bank/abstract_%.stamp: build/dlc_bank/final.odb build/dlc_bank/final.spef FORCE
	$(call content_stamp,build/dlc_bank/final.odb build/dlc_bank/final.spef $(FLOW_SDC_dlc_bank) $(FLOW_ABSTRACT_SCRIPTS) flow/dlc_bank/setup.tcl,$(PNR) $(PLATFORM_DIR) $*)

build/dlc_bank/dlc_bank_%.lib: build/dlc_bank/abstract_%.stamp
	@echo "layout: bank views at the $* corner"
	$(call flow_env,dlc_bank) FLOW_DB=build/dlc_bank/final.odb FLOW_SPEF=build/dlc_bank/final.spef \
	  FLOW_CORNERS=$* SDC_DRIVING_CELLS=0 \
	  $(PNR) flow/lib/abstract.tcl 2>&1 | tee build/dlc_bank/abstract_$*.log

build/dlc_bank/dlc_bank.lef: build/dlc_bank/dlc_bank_slow.lib

# ---- Pictures, drawn from the DEF

picture_lefs = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(if $(filter dlc_top%,$(1)),$(CURDIR)/$(or $(BANK_LEF_$(1)),build/dlc_bank/dlc_bank.lef))

build/%/floorplan.png: build/%/2_floorplan.odb flow/lib/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(call picture_lefs,$*)" PICTURE_DEF=build/$*/2_floorplan.def \
	  PICTURE_PNG=$(CURDIR)/$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui -exit flow/lib/picture.tcl > build/$*/floorplan_picture.log 2>&1
	@test -s $@ || { echo "layout: no picture in $@"; exit 1; }

build/%/place.png: build/%/3_place.odb flow/lib/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(call picture_lefs,$*)" PICTURE_DEF=build/$*/3_place.def \
	  PICTURE_PNG=$(CURDIR)/$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui -exit flow/lib/picture.tcl > build/$*/place_picture.log 2>&1
	@test -s $@ || { echo "layout: no picture in $@"; exit 1; }

build/%/cts.png: build/%/4_cts.odb flow/lib/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(call picture_lefs,$*)" PICTURE_DEF=build/$*/4_cts.def \
	  PICTURE_PNG=$(CURDIR)/$@ PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_CLOCK=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui -exit flow/lib/picture.tcl > build/$*/cts_picture.log 2>&1
	@test -s $@ || { echo "layout: no picture in $@"; exit 1; }

build/%/route.png: build/%/5_route.odb flow/lib/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(call picture_lefs,$*)" PICTURE_DEF=build/$*/5_route.def \
	  PICTURE_PNG=$(CURDIR)/$@ PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui -exit flow/lib/picture.tcl > build/$*/route_picture.log 2>&1
	@test -s $@ || { echo "layout: no picture in $@"; exit 1; }

build/%/final.png: build/%/final.def flow/lib/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(call picture_lefs,$*)" PICTURE_DEF=build/$*/final.def \
	  PICTURE_PNG=$(CURDIR)/$@ PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -gui -exit flow/lib/picture.tcl > build/$*/final_picture.log 2>&1
	@test -s $@ || { echo "layout: no picture in $@"; exit 1; }

# ---- Floorplan and scan check

check-floorplan: build/dlc_bank/3_place.odb build/dlc_top/3_place.odb
	python3 scripts/check_floorplan.py dlc_bank
	python3 scripts/check_floorplan.py dlc_top

# the 900 MHz grade's levels, with their spare islands
.PHONY: check-floorplan-900 check-floorplan-bad-900
check-floorplan-900: build/dlc_bank_900/3_place.odb build/dlc_top_900/3_place.odb
	python3 scripts/check_floorplan.py dlc_bank_900
	python3 scripts/check_floorplan.py dlc_top_900

# one island of the grade's bank without its XOR2, which must fail
check-floorplan-bad-900: BAD_DIR = build/checks_900/bad
check-floorplan-bad-900: build/dlc_bank_900/3_place.odb
	@mkdir -p $(BAD_DIR)
	python3 -B scripts/bad_inputs.py island_cell_removed build/dlc_bank_900/3_place.def $(BAD_DIR)/dlc_bank_900_island.def
	$(call expect_failure,floorplan_islands,python3 -B scripts/check_floorplan.py dlc_bank_900 --def $(BAD_DIR)/dlc_bank_900_island.def)
	@grep '^FAIL' $(BAD_DIR)/floorplan_islands.log

# ---- Constraint gaps at placement

# Fail on an unconstrained endpoint, a port without a delay or a loop, as the
# placement's check lists them, and on a constraint that matched nothing.
CONSTRAINT_LEVELS ?= dlc_bank dlc_top
check-constraints: $(foreach level,$(CONSTRAINT_LEVELS),build/$(level)/3_place.odb)
	@status=0; \
	for level in $(CONSTRAINT_LEVELS); do \
	  report=build/$$level/3_place_constraints.rpt; \
	  if [ ! -f $$report ]; then echo "constraints: $$level: no $$report"; status=1; continue; fi; \
	  gaps=$$(grep -c '^Warning' $$report || true); \
	  unmatched=$$(grep -cE 'not found|does nothing' build/$$level/3_place.log || true); \
	  echo "constraints: $$level: $$gaps gap warnings, $$unmatched constraints that match nothing"; \
	  grep -A4 '^Warning' $$report || true; \
	  grep -E 'not found|does nothing' build/$$level/3_place.log || true; \
	  if [ $$gaps -ne 0 ] || [ $$unmatched -ne 0 ]; then status=1; fi; \
	done; \
	exit $$status

# ---- Hash ECO of the bank, on the frozen routed database

# The ECO writes into its own folder and reads the frozen bank, which stays as
# it is. The patched netlist comes from synthesis of the patched RTL.
ECO_BANK = build/dlc_bank_eco
ECO_BANK_MODULES = dlc_set_hash dlc_unhash
ECO_BANK_CORNERS = slow fast typical
FLOW_ECO_SCRIPTS = $(FLOW_COMMON) flow/lib/eco.tcl flow/lib/report.tcl flow/dlc_bank/eco.tcl flow/dlc_bank/setup.tcl \
  flow/dlc_bank/clock.tcl flow/dlc_bank/route.tcl

.PHONY: eco-bank eco-patch-bank
eco-patch-bank: $(ECO_BANK)/eco_patch.tcl
eco-bank: $(ECO_BANK)/final.gds $(ECO_BANK)/final.png $(ECO_BANK)/lef_unchanged.txt \
  $(foreach corner,$(ECO_BANK_CORNERS),$(ECO_BANK)/dlc_bank_$(corner).lib)

build/dlc_bank/synth_modules.v: build/dlc_bank/synth.v
	@test -s $@ || { echo "layout: no $@"; exit 1; }

$(ECO_BANK)/synth_modules.v: $(ECO_BANK)/synth.v
	@test -s $@ || { echo "layout: no $@"; exit 1; }

# list the new cones' cells on the frozen database's nets
$(ECO_BANK)/eco_patch.tcl: build/dlc_bank/synth_modules.v $(ECO_BANK)/synth_modules.v flow/lib/eco_patch.py
	@echo "layout: ECO patch of dlc_bank"
	python3 flow/lib/eco_patch.py --frozen build/dlc_bank/synth_modules.v --patched $(ECO_BANK)/synth_modules.v \
	  --top dlc_bank --modules $(ECO_BANK_MODULES) --out $@

# rebuild the cones in their regions and reroute the changed nets
$(ECO_BANK)/5_route.odb: build/dlc_bank/final.odb build/dlc_bank/final.v build/dlc_bank/synth_modules.v $(ECO_BANK)/eco_patch.tcl \
  $(FLOW_ECO_SCRIPTS) flow/lib/eco_patch.py $(FLOW_SDC_dlc_bank)
	@echo "layout: hash ECO of dlc_bank"
	$(call flow_env,dlc_bank) FLOW_RESULTS=$(ECO_BANK) FLOW_DB=build/dlc_bank/final.odb \
	  FLOW_ECO_PATCH=$(ECO_BANK)/eco_patch.tcl FLOW_ECO_FROZEN_MODULES=build/dlc_bank/synth_modules.v \
	  FLOW_ECO_FROZEN_NETLIST=build/dlc_bank/final.v \
	  FLOW_ECO_MODULES="$(ECO_BANK_MODULES)" FLOW_ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(PNR) flow/lib/eco.tcl 2>&1 | tee $(ECO_BANK)/eco.log
	@test -s $@ || { echo "layout: no $@"; exit 1; }

$(ECO_BANK)/final.odb: $(ECO_BANK)/5_route.odb $(FLOW_FINAL_SCRIPTS) flow/dlc_bank/setup.tcl flow/dlc_bank/route.tcl
	@echo "layout: final database of the ECO'd dlc_bank"
	$(call flow_env,dlc_bank) FLOW_RESULTS=$(ECO_BANK) FLOW_DB=$(ECO_BANK)/5_route.odb \
	  $(PNR) flow/lib/final.tcl 2>&1 | tee $(ECO_BANK)/6_final.log

$(ECO_BANK)/final.gds: $(ECO_BANK)/final.def flow/lib/merge_gds.py
	@echo "layout: GDS of the ECO'd dlc_bank"
	$(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(ECO_BANK)/final.def \
	  -rd lef_files="$(call gds_lefs,dlc_bank)" -rd gds_files="$(GDS_CELLS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd design=dlc_bank -rd gds_file=$@ \
	  -r flow/lib/merge_gds.py 2>&1 | tee $(ECO_BANK)/final_gds.log
	@test -s $@ || { echo "layout: no $@"; exit 1; }

# write the views one corner a session, as for the frozen bank
$(ECO_BANK)/dlc_bank_%.lib: $(ECO_BANK)/final.odb $(ECO_BANK)/final.spef $(FLOW_ABSTRACT_SCRIPTS) flow/dlc_bank/setup.tcl
	@echo "layout: ECO'd bank views at the $* corner"
	$(call flow_env,dlc_bank) FLOW_RESULTS=$(ECO_BANK) FLOW_DB=$(ECO_BANK)/final.odb FLOW_SPEF=$(ECO_BANK)/final.spef \
	  FLOW_CORNERS=$* SDC_DRIVING_CELLS=0 \
	  $(PNR) flow/lib/abstract.tcl 2>&1 | tee $(ECO_BANK)/abstract_$*.log

$(ECO_BANK)/dlc_bank.lef: $(ECO_BANK)/dlc_bank_slow.lib
	@test -s $@ || { echo "layout: no $@"; exit 1; }

# The outline, pins and abstract must not change: fail unless the LEF is the frozen one.
$(ECO_BANK)/lef_unchanged.txt: $(ECO_BANK)/dlc_bank.lef build/dlc_bank/dlc_bank.lef
	@if cmp -s build/dlc_bank/dlc_bank.lef $(ECO_BANK)/dlc_bank.lef; then \
	  echo "layout: the ECO'd bank LEF equals the frozen one" | tee $@; \
	else \
	  diff build/dlc_bank/dlc_bank.lef $(ECO_BANK)/dlc_bank.lef | head -20; \
	  echo "layout: the ECO'd bank LEF differs from the frozen one"; rm -f $@; exit 1; \
	fi
