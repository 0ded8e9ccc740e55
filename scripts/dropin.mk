# Drop-in check of the 900 MHz grade

DROPIN_DIR = build/checks_$(GRADE)
DROPIN_BANK_LEF = build/dlc_bank/dlc_bank.lef build/$(GRADE_BANK)/dlc_bank.lef
DROPIN_TOP_DEF = build/dlc_top/final.def build/$(GRADE_TOP)/final.def

.PHONY: check-dropin check-dropin-bad

# the grade's bank abstract and top layout against the 800 MHz ones
check-dropin: $(DROPIN_BANK_LEF) $(DROPIN_TOP_DEF)
	@mkdir -p $(DROPIN_DIR)
	python3 -B scripts/check_dropin.py --bank-lef $(DROPIN_BANK_LEF) --top-def $(DROPIN_TOP_DEF) 2>&1 \
	  | tee $(DROPIN_DIR)/dropin.log

# one pin of each of the grade's files moved, which must fail
check-dropin-bad: BAD_DIR = $(DROPIN_DIR)/bad
check-dropin-bad: $(DROPIN_BANK_LEF) $(DROPIN_TOP_DEF)
	@mkdir -p $(BAD_DIR)
	python3 -B scripts/bad_inputs.py pin_moved $(word 2,$(DROPIN_BANK_LEF)) $(BAD_DIR)/dlc_bank_pin_moved.lef --pin drain_end
	python3 -B scripts/bad_inputs.py pin_moved $(word 2,$(DROPIN_TOP_DEF)) $(BAD_DIR)/dlc_top_pin_moved.def --pin list_valid
	$(call expect_failure,dropin_bank,python3 -B scripts/check_dropin.py --bank-lef $(word 1,$(DROPIN_BANK_LEF)) $(BAD_DIR)/dlc_bank_pin_moved.lef)
	$(call expect_failure,dropin_top,python3 -B scripts/check_dropin.py --top-def $(word 1,$(DROPIN_TOP_DEF)) $(BAD_DIR)/dlc_top_pin_moved.def)
