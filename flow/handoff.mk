# Hand-off views

# Each design, frozen and ECO'd, is handed off at both levels as GDS, LEF,
# Liberty at each corner, the netlist, SPEF at each corner and one SDC a mode.
# The SPEF comes from the kit's one set of extraction rules, so each corner's
# copy holds the same wires, as sign-off reads them.
HANDOFF = build/handoff
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
HANDOFF_DESIGNS ?= frozen eco

# results folder of a level in a design
handoff_results_frozen = build/$(1)
handoff_results_eco = build/$(1)_eco

# the views of one level, $(1) the design and $(2) the level
define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(call handoff_results_$(1),$(2))/final.odb $(call handoff_results_$(1),$(2))/final.spef \
  flow/lib/handoff_sdc.tcl $(FLOW_SDC_$(2))
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) constraints, mode $$*"
	$$(call flow_env,$(2)) FLOW_RESULTS=$(call handoff_results_$(1),$(2)) $(if $(filter eco,$(1)),FLOW_BLOCKS=$$(ECO_BLOCKS)) \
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
endef

$(foreach design,frozen eco,$(foreach level,dlc_bank dlc_top,$(eval $(call handoff_level,$(design),$(level)))))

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

.PHONY: handoff $(foreach design,frozen eco,handoff-$(design)-dlc_bank handoff-$(design)-dlc_top)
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

# ---- Figures of the integration notes, from the hand-off views of one design

# The clock, the bank crossings and the bank's outline and pin map, measured on
# the files that make handoff wrote, with the project's clock and flat timing
# scripts. Each SPEF copy holds the same extraction, so the slow one serves both
# corners. The ECO'd bank keeps the frozen floorplan, whose log gives the pin
# groups' shares of the band.
HANDOFF_FIGURES_DESIGN ?= eco
handoff_figures_dir = $(HANDOFF)/figures_$(HANDOFF_FIGURES_DESIGN)
handoff_view = $(HANDOFF)/$(HANDOFF_FIGURES_DESIGN)/$(1)
HANDOFF_FIGURES_SETTINGS = CHECKS_DIR=$(handoff_figures_dir) \
  CHECK_BANK_NETLIST=$(call handoff_view,dlc_bank/final.v) CHECK_BANK_SPEF=$(call handoff_view,dlc_bank/dlc_bank_slow.spef) \
  CHECK_TOP_NETLIST=$(call handoff_view,dlc_top/final.v) CHECK_TOP_SPEF=$(call handoff_view,dlc_top/dlc_top_slow.spef) \
  CHECK_MODES=func

.PHONY: handoff-figures
handoff-figures: handoff-$(HANDOFF_FIGURES_DESIGN)-dlc_bank handoff-$(HANDOFF_FIGURES_DESIGN)-dlc_top
	@mkdir -p $(handoff_figures_dir)
	$(MAKE) check-clock check-clock-bank check-flat $(HANDOFF_FIGURES_SETTINGS)
	python3 -B scripts/bank_clock_pins.py \
	  $(foreach corner,slow fast,--corner $(corner) $(handoff_figures_dir)/clock/dlc_top_$(corner).log $(handoff_figures_dir)/clock/dlc_bank_$(corner).log) \
	  | tee $(handoff_figures_dir)/bank_clock_pins.log
	python3 -B scripts/lef_pins.py $(call handoff_view,dlc_bank/dlc_bank.lef) --macro dlc_bank \
	  --groups-from flow/dlc_bank/setup.tcl --pin clk | tee $(handoff_figures_dir)/bank_pins.log
	@echo "handoff figures: the floorplan's share of the pin band for each group"
	grep '^pins: ' build/dlc_bank/2_floorplan.log | tee $(handoff_figures_dir)/bank_pin_shares.log
