# Sources of the 900 MHz grade

# The grade takes the ECO'd sources with the nets that a metal-only change
# reads kept under their names (grade_hooks.patch). Revision 0x03 is a second
# pair of patches over that copy: the RTL and model in flag_eco.patch, the
# bench in flag_bench.patch. The grade's bank is synthesized from the first
# copy and its top from the second.
GRADE_SRC = build/grade/src
GRADE_HOOKS_PATCH = eco/grade_hooks.patch
METAL_SRC = build/metal/src
METAL_PATCHES = eco/flag_eco.patch eco/flag_bench.patch

.PHONY: grade-src metal-src metal-model-test

grade-src: $(GRADE_SRC)/applied

metal-src: $(METAL_SRC)/applied

# Copy a source tree, apply the patches in order with no fuzz, regenerate the
# directed cases from the patched model, and write the sums of every file of
# the copy into the stamp, so that what reads the stamp follows its content.
# $(1) is the tree copied, $(2) the copy, $(3) the patches.
define patched_copy
	@echo "eco: copying $(1) into $(2)"
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1)/. $(2)/
	rm -f $(2)/applied $(2)/patch_check.log $(2)/tests/cases/*.hex
	@for patch in $(3); do \
	  echo "eco: applying $$patch"; \
	  (cd $(2) && patch -p1 --dry-run --batch --fuzz=0 < $(CURDIR)/$$patch > patch_check.log 2>&1) || \
	    { cat $(2)/patch_check.log; echo "eco: $$patch does not apply cleanly to $(1)"; exit 1; }; \
	  (cd $(2) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	rm -f $(2)/patch_check.log
	@echo "eco: regenerating the directed cases of $(2)"
	python3 -B $(2)/tests/cases/gen_cases.py
	cd $(2) && find . -type f -not -name 'applied*' -not -name '*.pyc' | LC_ALL=C sort | xargs sha256sum > applied.new
	mv $(2)/applied.new $(2)/applied
endef

$(GRADE_SRC)/applied: $(ECO_SRC)/applied $(GRADE_HOOKS_PATCH)
	$(call patched_copy,$(ECO_SRC),$(GRADE_SRC),$(GRADE_HOOKS_PATCH))

$(METAL_SRC)/applied: $(GRADE_SRC)/applied $(METAL_PATCHES)
	$(call patched_copy,$(GRADE_SRC),$(METAL_SRC),$(METAL_PATCHES))

# run the patched model's self-tests and replay the regenerated cases
metal-model-test: $(METAL_SRC)/applied
	cd $(METAL_SRC) && python3 -B -m model.dlc_model --selftest
	cd $(METAL_SRC) && python3 -B tests/cases/gen_cases.py --check
	@cd $(METAL_SRC) && for name in basic spill rounds drain; do \
	  python3 -B -m model.dlc_model --replay tests/cases/$${name}_ops.hex --expect tests/cases/$${name}_expect.hex || exit 1; \
	done
