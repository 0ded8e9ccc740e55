# ECO'd top

# The ECO'd top starts from the frozen routed top and reads the ECO'd bank's
# views, which keep the frozen outline, pins and abstract.
ECO_BANK_VIEWS = build/dlc_bank_eco/dlc_bank.lef build/dlc_bank_eco/dlc_bank_slow.lib \
  build/dlc_bank_eco/dlc_bank_fast.lib build/dlc_bank_eco/dlc_bank_typical.lib
ECO_BLOCKS = build/eco_blocks
GDS_BLOCKS_dlc_top_eco = build/dlc_bank_eco/final.gds

# environment of a top ECO run
eco_top_env = FLOW_LEVEL=dlc_top FLOW_RESULTS=build/dlc_top_eco FLOW_SDC=$(FLOW_SDC_dlc_top) \
  FLOW_BLOCKS=$(ECO_BLOCKS) PLATFORM_DIR=$(PLATFORM_DIR) SDC_TEST_INPUTS_FREE=1

.PHONY: eco-top
eco-top: build/dlc_top_eco/final.odb build/dlc_top_eco/final.gds build/dlc_top_eco/frozen_except.toml

# the ECO stage lists the cells it changed for the frozen comparison
build/dlc_top_eco/frozen_except.toml: build/dlc_top_eco/5_route.odb
	@test -s $@ || { echo "eco: $@ was not written"; exit 1; }

# point the top's block folder at the ECO'd bank
$(ECO_BLOCKS)/dlc_bank/dlc_bank_slow.lib: $(ECO_BANK_VIEWS)
	@mkdir -p $(ECO_BLOCKS)
	ln -sfn ../dlc_bank_eco $(ECO_BLOCKS)/dlc_bank

build/dlc_top_eco/5_route.stamp: build/dlc_top/final.odb $(ECO_BANK_VIEWS) FORCE
	$(call content_stamp,build/dlc_top/final.odb $(FLOW_SDC_dlc_top) $(FLOW_ROUTE_SCRIPTS) flow/lib/eco_top.tcl flow/dlc_top/setup.tcl flow/dlc_top/route.tcl flow/dlc_top/eco.tcl $(ECO_BANK_VIEWS),$(PNR) $(PLATFORM_DIR) $(ROUTE_THREADS))

build/dlc_top_eco/5_route.odb: build/dlc_top_eco/5_route.stamp $(ECO_BLOCKS)/dlc_bank/dlc_bank_slow.lib
	@echo "layout: revision ECO of dlc_top"
	$(eco_top_env) FLOW_DB=build/dlc_top/final.odb FLOW_ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(PNR) flow/lib/eco_top.tcl 2>&1 | tee build/dlc_top_eco/5_route.log

build/dlc_top_eco/6_final.stamp: build/dlc_top_eco/5_route.odb FORCE
	$(call content_stamp,build/dlc_top_eco/5_route.odb $(FLOW_SDC_dlc_top) $(FLOW_FINAL_SCRIPTS) flow/dlc_top/setup.tcl flow/dlc_top/route.tcl $(ECO_BANK_VIEWS),$(PNR) $(PLATFORM_DIR))

build/dlc_top_eco/final.odb: build/dlc_top_eco/6_final.stamp
	@echo "layout: final database of the ECO'd dlc_top"
	$(eco_top_env) FLOW_DB=build/dlc_top_eco/5_route.odb $(PNR) flow/lib/final.tcl 2>&1 | tee build/dlc_top_eco/6_final.log

build/dlc_top_eco/final.gds: $(GDS_BLOCKS_dlc_top_eco)

.PRECIOUS: build/dlc_top_eco/5_route.stamp build/dlc_top_eco/6_final.stamp
