# Spill rate measurement

SPILL_RATE_DIR = build/spill_rate
SPILL_RATE_JOBS ?= 4

.PHONY: spill-rate spill-rate-bad

# Run every case at both grades, the 900 MHz grade on its own sources and
# bench package, and write the table to $(SPILL_RATE_DIR)/summary.txt.
spill-rate: $(METAL_SRC)/applied
	@mkdir -p $(SPILL_RATE_DIR)
	SIM="$(SIM)" python3 -B scripts/spill_rate.py --out $(SPILL_RATE_DIR) --jobs $(SPILL_RATE_JOBS) 2>&1 \
	  | tee $(SPILL_RATE_DIR)/run.log

# The loss check on a count short by one record and on a region word left
# out. Each run must fail, and the target fails when one passes.
spill-rate-bad:
	@mkdir -p $(SPILL_RATE_DIR)/bad
	SIM="$(SIM)" python3 -B scripts/spill_rate.py --out $(SPILL_RATE_DIR)/bad --grade 800 --bad count
	SIM="$(SIM)" python3 -B scripts/spill_rate.py --out $(SPILL_RATE_DIR)/bad --grade 800 --bad region
