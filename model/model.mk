# Protocol models and reference model

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

ROUND_RULES := CHECK_CUTS_WRITTEN CLEAR_FILTERS COUNT_SPILLS COMPARE_SLOT
PIPELINE_RULES := FORWARD_TWO_AHEAD CHECK_SPILL_ROOM CLEAR_FILTER BUFFER_COMPARES_SLOT

MODEL_ENV := MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT)

.PHONY: model model-test

# check both Murphi models, then each design rule switched off
model:
	@command -v rumur >/dev/null 2>&1 || { echo "error: rumur is not installed; install the Debian package rumur (apt-get install rumur)"; exit 1; }
	@$(MODEL_ENV) sh model/check_model.sh round
	@$(MODEL_ENV) sh model/check_model.sh pipeline
	@for rule in $(ROUND_RULES); do $(MODEL_ENV) sh model/check_model.sh round $$rule || exit 1; done
	@for rule in $(PIPELINE_RULES); do $(MODEL_ENV) sh model/check_model.sh pipeline $$rule || exit 1; done

# run the reference model's own checks and replay the directed cases
model-test:
	python3 -m model.dlc_model --selftest
	python3 tests/cases/gen_cases.py --check
	@for name in basic spill rounds drain; do \
	  python3 -m model.dlc_model --replay tests/cases/$${name}_ops.hex --expect tests/cases/$${name}_expect.hex || exit 1; \
	done
