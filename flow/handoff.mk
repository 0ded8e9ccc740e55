# Hand-off views

# Each design, frozen, ECO'd and the 900 MHz grade, is handed off at both levels,
# as GDS, LEF, Liberty at each corner, the netlist, SPEF at each corner and one
# SDC a mode.
# The SPEF comes from the kit's one set of extraction rules, so each corner's
# copy holds the same wires, as sign-off reads them.
HANDOFF = build/handoff
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
HANDOFF_DESIGNS ?= frozen eco 900

# results folder of a level in a design
handoff_results_frozen = build/$(1)
handoff_results_eco = build/$(1)_eco
handoff_results_900 = build/$(1)_900

# The grade's constraints are written in a session of its own level, whose
# settings choose the grade's period.
handoff_flow_level_frozen = $(1)
handoff_flow_level_eco = $(1)
handoff_flow_level_900 = $(1)_900

# core clock period of each design in functional mode, in ps
handoff_period_frozen = 1250
handoff_period_eco = 1250
handoff_period_900 = 1111

# the views of one level, $(1) the design and $(2) the level
define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(call handoff_results_$(1),$(2))/final.odb $(call handoff_results_$(1),$(2))/final.spef \
  flow/lib/handoff_sdc.tcl $(FLOW_SDC_$(2)) $(if $(filter 900,$(1)),flow/$(call handoff_flow_level_$(1),$(2))/setup.tcl)
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) constraints, mode $$*"
	$$(call flow_env,$(call handoff_flow_level_$(1),$(2))) FLOW_RESULTS=$(call handoff_results_$(1),$(2)) $(if $(filter eco,$(1)),FLOW_BLOCKS=$$(ECO_BLOCKS)) \
	  FLOW_DB=$(call handoff_results_$(1),$(2))/final.odb FLOW_SPEF=$(call handoff_results_$(1),$(2))/final.spef \
	  FLOW_CORNERS=slow HANDOFF_MODE=$$* HANDOFF_SDC=$$@.raw \
	  $$(PNR) flow/lib/handoff_sdc.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@{ echo "# $(2) constraints, mode $$*, $(1) design, written from the routed database"; \
	  grep -v -e '^# generated-by' -e '^# libraries' $$@.raw; } > $$@
	@rm -f $$@.raw
	@if grep -qE '^[[:space:]]*source|env\(' $$@; then echo "handoff: $$@ reads another file"; exit 1; fi

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(call handoff_results_$(1),$(2))/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/%: $(call handoff_results_$(1),$(2))/%
	@mkdir -p $$(@D)
	cp $$< $$@

handoff-$(1)-$(2): $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2)_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib) \
  $(HANDOFF)/$(1)/$(2)/$(2).lef $(HANDOFF)/$(1)/$(2)/final.gds $(HANDOFF)/$(1)/$(2)/final.v
	@period=$$$$(awk '$$$$1 == "create_clock" && $$$$3 == "clk" {print $$$$5 + 0}' $(HANDOFF)/$(1)/$(2)/$(2)_func.sdc); \
	echo "handoff: $(1) $(2) functional clk period $$$${period:-missing} ps, expected $(handoff_period_$(1))"; \
	[ "$$$$period" = "$(handoff_period_$(1))" ]
endef

$(foreach design,frozen eco 900,$(foreach level,dlc_bank dlc_top,$(eval $(call handoff_level,$(design),$(level)))))

# ---- Top views, one session a corner

build/dlc_top/top_abstract_%.stamp: build/dlc_top/final.odb build/dlc_top/final.spef FORCE
	$(call content_stamp,build/dlc_top/final.odb build/dlc_top/final.spef $(FLOW_SDC_dlc_top) $(FLOW_ABSTRACT_SCRIPTS) flow/dlc_top/setup.tcl $(BANK_VIEWS),$(PNR) $(PLATFORM_DIR) $*)

build/dlc_top/dlc_top_%.lib: build/dlc_top/top_abstract_%.stamp
	@echo "layout: top views at the $* corner"
	$(call flow_env,dlc_top) FLOW_DB=build/dlc_top/final.odb FLOW_SPEF=build/dlc_top/final.spef \
	  FLOW_CORNERS=$* SDC_DRIVING_CELLS=0 \
	  $(PNR) flow/lib/abstract.tcl 2>&1 | tee build/dlc_top/abstract_$*.log

build/dlc_top/dlc_top.lef: build/dlc_top/dlc_top_slow.lib

.PRECIOUS: build/dlc_top/top_abstract_%.stamp build/dlc_top/dlc_top_%.lib

.PHONY: handoff $(foreach design,frozen eco 900,handoff-$(design)-dlc_bank handoff-$(design)-dlc_top)
handoff: $(foreach design,$(HANDOFF_DESIGNS),handoff-$(design)-dlc_bank handoff-$(design)-dlc_top)
	@find $(HANDOFF) -type f ! -name '*.log' | sort | xargs ls -l

# ---- ECO'd top views, one session a corner, on the ECO'd bank's views

build/dlc_top_eco/top_abstract_%.stamp: build/dlc_top_eco/final.odb build/dlc_top_eco/final.spef FORCE
	$(call content_stamp,build/dlc_top_eco/final.odb build/dlc_top_eco/final.spef $(FLOW_SDC_dlc_top) $(FLOW_ABSTRACT_SCRIPTS) flow/dlc_top/setup.tcl $(ECO_BANK_VIEWS),$(PNR) $(PLATFORM_DIR) $*)

build/dlc_top_eco/dlc_top_%.lib: build/dlc_top_eco/top_abstract_%.stamp
	@echo "layout: ECO'd top views at the $* corner"
	$(eco_top_env) FLOW_DB=build/dlc_top_eco/final.odb FLOW_SPEF=build/dlc_top_eco/final.spef \
	  FLOW_CORNERS=$* SDC_DRIVING_CELLS=0 \
	  $(PNR) flow/lib/abstract.tcl 2>&1 | tee build/dlc_top_eco/abstract_$*.log

build/dlc_top_eco/dlc_top.lef: build/dlc_top_eco/dlc_top_slow.lib

.PRECIOUS: build/dlc_top_eco/top_abstract_%.stamp build/dlc_top_eco/dlc_top_%.lib

# ---- Grade top views, one session a corner, on the grade bank's views

build/dlc_top_900/top_abstract_%.stamp: build/dlc_top_900/final.odb build/dlc_top_900/final.spef FORCE
	$(call content_stamp,build/dlc_top_900/final.odb build/dlc_top_900/final.spef $(FLOW_SDC_dlc_top_900) $(FLOW_ABSTRACT_SCRIPTS) flow/dlc_top_900/setup.tcl $(FLOW_SHARED_dlc_top_900) $(GRADE_BANK_VIEWS),$(PNR) $(PLATFORM_DIR) $*)

# The grade's block folder is named in a file read after this one, so its
# name is expanded late, once every file has been read.
build/dlc_top_900/dlc_top_%.lib: build/dlc_top_900/top_abstract_%.stamp $$(GRADE_BLOCKS)/dlc_bank/dlc_bank_slow.lib
	@echo "layout: grade top views at the $* corner"
	$(call flow_env,dlc_top_900) FLOW_DB=build/dlc_top_900/final.odb FLOW_SPEF=build/dlc_top_900/final.spef \
	  FLOW_CORNERS=$* SDC_DRIVING_CELLS=0 \
	  $(PNR) flow/lib/abstract.tcl 2>&1 | tee build/dlc_top_900/abstract_$*.log

build/dlc_top_900/dlc_top.lef: build/dlc_top_900/dlc_top_slow.lib
	@test -s $@ || { echo "layout: no $@"; exit 1; }

.PRECIOUS: build/dlc_top_900/top_abstract_%.stamp build/dlc_top_900/dlc_top_%.lib

# ---- Figures of the integration notes, from the hand-off views of one design

# The clock, the bank crossings and the bank's outline and pin map, measured on
# the files that make handoff wrote, with the project's clock and flat timing
# scripts. Each SPEF copy holds the same extraction, so the slow one serves both
# corners. The ECO'd bank keeps the frozen floorplan, whose log gives the pin
# groups' shares of the band. The grade's bank has a floorplan of its own with
# every pin copied from the 800 MHz one, and its timer sessions read the
# grade's period.
HANDOFF_FIGURES_DESIGN ?= eco
handoff_figures_dir = $(HANDOFF)/figures_$(HANDOFF_FIGURES_DESIGN)
handoff_view = $(HANDOFF)/$(HANDOFF_FIGURES_DESIGN)/$(1)
handoff_floorplan_log_frozen = build/dlc_bank/2_floorplan.log
handoff_floorplan_log_eco = build/dlc_bank/2_floorplan.log
handoff_floorplan_log_900 = build/dlc_bank_900/2_floorplan.log
HANDOFF_FIGURES_SETTINGS = CHECKS_DIR=$(handoff_figures_dir) \
  CHECK_BANK_NETLIST=$(call handoff_view,dlc_bank/final.v) CHECK_BANK_SPEF=$(call handoff_view,dlc_bank/dlc_bank_slow.spef) \
  CHECK_TOP_NETLIST=$(call handoff_view,dlc_top/final.v) CHECK_TOP_SPEF=$(call handoff_view,dlc_top/dlc_top_slow.spef) \
  CHECK_MODES=func $(if $(filter 900,$(HANDOFF_FIGURES_DESIGN)),CHECK_GRADE=900)

# Flat timing runs last, so that the clock and pin figures are measured even
# where it fails.
.PHONY: handoff-figures
handoff-figures: handoff-$(HANDOFF_FIGURES_DESIGN)-dlc_bank handoff-$(HANDOFF_FIGURES_DESIGN)-dlc_top
	@mkdir -p $(handoff_figures_dir)
	$(MAKE) check-clock check-clock-bank $(HANDOFF_FIGURES_SETTINGS)
	python3 -B scripts/bank_clock_pins.py \
	  $(foreach corner,slow fast,--corner $(corner) $(handoff_figures_dir)/clock/dlc_top_$(corner).log $(handoff_figures_dir)/clock/dlc_bank_$(corner).log) \
	  | tee $(handoff_figures_dir)/bank_clock_pins.log
	python3 -B scripts/lef_pins.py $(call handoff_view,dlc_bank/dlc_bank.lef) --macro dlc_bank \
	  --groups-from flow/dlc_bank/setup.tcl --pin clk | tee $(handoff_figures_dir)/bank_pins.log
	@echo "handoff figures: the floorplan's share of the pin band for each group"
	grep '^pins: ' $(handoff_floorplan_log_$(HANDOFF_FIGURES_DESIGN)) | tee $(handoff_figures_dir)/bank_pin_shares.log
	$(MAKE) check-flat $(HANDOFF_FIGURES_SETTINGS)
