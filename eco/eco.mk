# Set-index hash ECO

ECO_PATCH = eco/hash_eco.patch
ECO_SRC = build/eco/src
ECO_FOLDERS = rtl tb model tests sdc macros
ECO_FROZEN_FILES = $(shell find $(ECO_FOLDERS) -type f -not -name '*.pyc' 2>/dev/null)
ECO_BENCH_OUT = build/eco/bench

.PHONY: eco-src eco-model-test eco-synth-bank eco-synth-top eco-bench eco-bench-frozen eco-check-patch

eco-src: $(ECO_SRC)/applied

# Copy the frozen sources, apply the patch with no fuzz, and regenerate the
# directed cases and hash vectors from the patched model. A dry run comes
# first, so that a patch that does not apply cleanly leaves no half-patched copy.
# The stamp holds the sums of every file of the copy, so that what reads it
# follows the patched content rather than the time of the copy.
$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_FROZEN_FILES)
	@echo "eco: copying $(ECO_FOLDERS) into $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_FOLDERS) $(ECO_SRC)/
	rm -f $(ECO_SRC)/tests/cases/*.hex
	@echo "eco: applying $(ECO_PATCH)"
	@cd $(ECO_SRC) && patch -p1 --dry-run --batch --fuzz=0 < $(CURDIR)/$(ECO_PATCH) > patch_check.log 2>&1 || \
	  { cat patch_check.log; echo "eco: $(ECO_PATCH) does not apply cleanly to the frozen sources"; exit 1; }
	cd $(ECO_SRC) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	@echo "eco: regenerating the directed cases from the patched model"
	python3 -B $(ECO_SRC)/tests/cases/gen_cases.py
	rm -f $(ECO_SRC)/patch_check.log
	cd $(ECO_SRC) && find . -type f -not -name 'applied*' -not -name '*.pyc' | LC_ALL=C sort | xargs sha256sum > applied.new
	mv $(ECO_SRC)/applied.new $@

# check that the patch still applies to the frozen sources, without a copy
eco-check-patch:
	patch -p1 --dry-run --batch --fuzz=0 < $(ECO_PATCH)

# run the patched model's self-tests and replay the regenerated cases
eco-model-test: $(ECO_SRC)/applied
	cd $(ECO_SRC) && python3 -B -m model.dlc_model --selftest
	cd $(ECO_SRC) && python3 -B tests/cases/gen_cases.py --check
	@cd $(ECO_SRC) && for name in basic spill rounds drain; do \
	  python3 -B -m model.dlc_model --replay tests/cases/$${name}_ops.hex --expect tests/cases/$${name}_expect.hex || exit 1; \
	done
	@for frame in 0010 12345 123456789A 1000 20; do \
	  (cd $(ECO_SRC) && python3 -B -m model.dlc_model --hash $$frame); \
	done

# ---- Synthesis of the patched levels

# Synthesize in the patched copy with the frozen script and constraints, the
# way synth-bank and synth-top do. The top differs from the frozen one only in
# the ID revision. Each stamp reads the patched sources and constraints that
# its synthesis reads, so that a changed patch line synthesizes again.
ECO_SYNTH_SETTINGS = $(SYNTH_SETTINGS) eco

build/dlc_bank_eco/synth.stamp: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(addprefix $(ECO_SRC)/,$(BANK_SOURCES) sdc/dlc_bank.sdc) $(SYNTH_SCRIPT),$(ECO_SYNTH_SETTINGS))

build/dlc_top_eco/synth.stamp: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(addprefix $(ECO_SRC)/,$(TOP_SOURCES) sdc/dlc_top.sdc) $(SYNTH_SCRIPT) $(SYNTH_BLOCK_LIB),$(ECO_SYNTH_SETTINGS))

build/dlc_bank_eco/synth.v build/dlc_top_eco/synth.v: build/%_eco/synth.v: build/%_eco/synth.stamp
	@echo "synthesis: patched $* into build/$*_eco"
	cd $(ECO_SRC) && $(SYNTH) $(CURDIR)/$(SYNTH_SCRIPT) $* $(CURDIR)/build/$*_eco $(THREADS) 2>&1 | tee $(CURDIR)/build/$*_eco/synth.log
	@cat build/$*_eco/synth_counts.txt

eco-synth-bank: build/dlc_bank_eco/synth.v

eco-synth-top: build/dlc_top_eco/synth.v

# ---- Testbench on the patched RTL

# Run every bench entry of the patched top in the simulator, and the same
# entries of the frozen top for comparison. ECO_BENCH_ONLY narrows the runs.
ECO_BENCH_ONLY ?=

eco-bench: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_OUT)
	SIM="$(SIM)" python3 -B scripts/run_bench.py designs/dlc_top_eco.json --out $(ECO_BENCH_OUT)/eco \
	  $(foreach run,$(ECO_BENCH_ONLY),--only $(run)) 2>&1 | tee $(ECO_BENCH_OUT)/eco.log

eco-bench-frozen:
	@mkdir -p $(ECO_BENCH_OUT)
	SIM="$(SIM)" python3 -B scripts/run_bench.py design.json --out $(ECO_BENCH_OUT)/frozen \
	  $(foreach run,$(ECO_BENCH_ONLY),--only $(run)) 2>&1 | tee $(ECO_BENCH_OUT)/frozen.log
