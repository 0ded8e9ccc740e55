# Project checks beyond sign-off

CHECKS_DIR = build/checks
CHECK_CORNERS = slow fast
CHECK_MODES = func shift

# inputs of the checks, the routed levels by default
CHECK_BANK_NETLIST ?= build/dlc_bank/final.v
CHECK_BANK_DEF ?= build/dlc_bank/final.def
CHECK_TOP_NETLIST ?= build/dlc_top/final.v
CHECK_TOP_DEF ?= build/dlc_top/final.def
CHECK_BANK_SYNTH ?= build/dlc_bank/synth.v
CHECK_TOP_SYNTH ?= build/dlc_top/synth.v
CHECK_RTL ?= $(TOP_SOURCES)
# the ID register's value: the revision is 0x01 frozen and 0x02 after the ECO
CHECK_ID ?= 444C4301

# A level's parasitics of one corner, or its only SPEF, picked by the shell
# for a corner named by a shell variable. CHECK_BANK_SPEF and CHECK_TOP_SPEF
# override both.
check_spef = $(or $(CHECK_$(1)_SPEF),$$(f=build/$(2)/final_$(3).spef; [ -f $$f ] || f=build/$(2)/final.spef; echo $$f))

# The speed grade whose period the constraints take. The 800 MHz sessions
# leave DLC_GRADE unset and read the constraints' default, as they always have.
CHECK_GRADE ?= 800

# environment of a timer session: level, corner, mode
check_timer_env = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_MODE=$(3) \
  CHECK_BANK_NETLIST=$(CHECK_BANK_NETLIST) CHECK_BANK_SPEF=$(call check_spef,BANK,dlc_bank,$(2)) \
  CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(call check_spef,TOP,dlc_top,$(2))$(if $(filter-out 800,$(CHECK_GRADE)), DLC_GRADE=$(CHECK_GRADE))

.PHONY: checks check-scan check-scan-bank check-scan-top check-reset check-flat check-clock check-clock-bank \
  check-targets check-bad

checks: check-scan check-reset check-flat check-clock check-clock-bank check-targets

# Every check again on the ECO'd assembly: the ECO'd bank in all four places,
# the ECO'd top, their wires, and the patched RTL.
CHECKS_ECO_SETTINGS = CHECKS_DIR=build/checks_eco \
  CHECK_BANK_NETLIST=build/dlc_bank_eco/final.v CHECK_BANK_DEF=build/dlc_bank_eco/final.def \
  CHECK_BANK_SPEF=build/dlc_bank_eco/final.spef CHECK_BANK_SYNTH=build/dlc_bank_eco/synth.v \
  CHECK_TOP_NETLIST=build/dlc_top_eco/final.v CHECK_TOP_DEF=build/dlc_top_eco/final.def \
  CHECK_TOP_SPEF=build/dlc_top_eco/final.spef CHECK_TOP_SYNTH=build/dlc_top_eco/synth.v \
  CHECK_RTL="$(addprefix $(ECO_SRC)/,$(TOP_SOURCES))" CHECK_ID=444C4302

.PHONY: checks-eco
checks-eco:
	$(MAKE) -k checks $(CHECKS_ECO_SETTINGS)

# Every check again on the 900 MHz grade: its bank in all four places, its top,
# their wires and the patched RTL, with every timer session at 1.111 ns.
CHECKS_900_SETTINGS = CHECKS_DIR=build/checks_900 CHECK_GRADE=900 \
  CHECK_BANK_NETLIST=build/dlc_bank_900/final.v CHECK_BANK_DEF=build/dlc_bank_900/final.def \
  CHECK_BANK_SPEF=build/dlc_bank_900/final.spef CHECK_BANK_SYNTH=build/dlc_bank_900/synth.v \
  CHECK_TOP_NETLIST=build/dlc_top_900/final.v CHECK_TOP_DEF=build/dlc_top_900/final.def \
  CHECK_TOP_SPEF=build/dlc_top_900/final.spef CHECK_TOP_SYNTH=build/dlc_top_900/synth.v \
  CHECK_RTL="$(addprefix $(METAL_SRC)/,$(TOP_SOURCES))" CHECK_ID=444C4303

.PHONY: checks-900 check-bad-900
checks-900:
	$(MAKE) -k checks check-contexts $(CHECKS_900_SETTINGS)

check-bad-900:
	$(MAKE) check-bad check-contexts-bad $(CHECKS_900_SETTINGS)

# ---- Scan shift through every chain

check-scan: check-scan-bank check-scan-top

check-scan-bank:
	@mkdir -p $(CHECKS_DIR)
	SIM="$(SIM)" python3 -B scripts/scan_shift.py dlc_bank --netlist $(CHECK_BANK_NETLIST) \
	  --out $(CHECKS_DIR)/scan_dlc_bank 2>&1 | tee $(CHECKS_DIR)/scan_dlc_bank.log

check-scan-top:
	@mkdir -p $(CHECKS_DIR)
	SIM="$(SIM)" python3 -B scripts/scan_shift.py dlc_top --netlist $(CHECK_TOP_NETLIST) \
	  --bank-netlist $(CHECK_BANK_NETLIST) --out $(CHECKS_DIR)/scan_dlc_top 2>&1 | tee $(CHECKS_DIR)/scan_dlc_top.log

# ---- Four-state reset simulation: RTL, synthesized and stitched netlists
#
# The bench clocks the core at the period of CHECK_GRADE, which the script
# reads from the top's constraints.

check-reset:
	@mkdir -p $(CHECKS_DIR)
	SIM="$(SIM)" python3 -B scripts/reset_x.py --rtl $(CHECK_RTL) \
	  --netlist synthesized $(CHECK_TOP_SYNTH) $(CHECK_BANK_SYNTH) \
	  --netlist stitched $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) \
	  --id $(CHECK_ID) --grade $(CHECK_GRADE) --out $(CHECKS_DIR)/reset 2>&1 | tee $(CHECKS_DIR)/reset.log

# ---- Flat timing and clock over both levels, one corner and mode a session

check-flat:
	@mkdir -p $(CHECKS_DIR)/flat
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    log=$(CHECKS_DIR)/flat/$${mode}_$$corner.log; \
	    echo "flat: $$mode at $$corner, log $$log"; \
	    env $(call check_timer_env,dlc_top,$$corner,$$mode) $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep '^flat: ' $$log || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat: FAIL in at least one session"; else echo "flat: PASS in every session"; fi; \
	exit $$status

check-clock:
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_DIR)/clock/dlc_top_$$corner.log; \
	  echo "clock: dlc_top at $$corner, log $$log"; \
	  env $(call check_timer_env,dlc_top,$$corner,func) $(PNR) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep '^clock: ' $$log || status=1; \
	done; \
	exit $$status

# the bank's own share of insertion and skew
check-clock-bank:
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_DIR)/clock/dlc_bank_$$corner.log; \
	  echo "clock: dlc_bank at $$corner, log $$log"; \
	  env $(call check_timer_env,dlc_bank,$$corner,func) $(PNR) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep '^clock: ' $$log || status=1; \
	done; \
	exit $$status

# ---- Utilization, channels and SLVT share of the routed levels

check-targets:
	@mkdir -p $(CHECKS_DIR)
	python3 -B scripts/check_targets.py --bank-def $(CHECK_BANK_DEF) --top-def $(CHECK_TOP_DEF) 2>&1 \
	  | tee $(CHECKS_DIR)/targets.log

# ---- The bank's port budgets against its four placed contexts
#
# Flat timing over both levels, at SS for the latest arrivals and at FF for the
# earliest, turned into the input and output delays each bank instance needs,
# and judged against the bank's budgets of the grade. It runs on the 900 MHz
# assembly, whose budgets the plan derives from these figures.

.PHONY: check-contexts check-contexts-bad
check-contexts:
	@mkdir -p $(CHECKS_DIR)/contexts
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS_DIR)/contexts/func_$$corner.log; \
	  echo "contexts: func at $$corner, log $$log"; \
	  env $(call check_timer_env,dlc_top,$$corner,func) $(PNR) scripts/bank_contexts.tcl > $$log 2>&1 || status=1; \
	  grep '^contexts: ' $$log | grep -v 'read \|parasitics' || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "contexts: FAIL in at least one session"; else echo "contexts: PASS in every session"; fi; \
	exit $$status

# an input budget of 300 ps, which the latest functional input exceeds
check-contexts-bad:
	@mkdir -p $(BAD_DIR)
	$(call expect_failure,contexts,env $(call check_timer_env,dlc_top,slow,func) \
	  CHECK_BANK_BUDGETS="input 300 input_hold -25 output 500 output_hold -60 scan_input 800 scan_input_hold -10" \
	  $(PNR) scripts/bank_contexts.tcl)

# ---- Each check on a corrupted input, which must fail

BAD_DIR = $(CHECKS_DIR)/bad

# run a check that must fail: $(1) name, $(2) command
define expect_failure
	@echo "bad input: $(1)"
	@if $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
	  echo "bad input: $(1) passed, the check is blind to it"; exit 1; \
	else \
	  grep -E ': (FAIL|PASS)' $(BAD_DIR)/$(1).log | tail -n 4; echo "bad input: $(1) failed as it must"; \
	fi
endef

check-bad:
	@mkdir -p $(BAD_DIR)
	python3 -B scripts/bad_inputs.py scan_enable $(CHECK_BANK_NETLIST) $(BAD_DIR)/dlc_bank_scan_enable.v
	python3 -B scripts/bad_inputs.py output_driver $(CHECK_TOP_SYNTH) $(BAD_DIR)/dlc_top_list_valid.v
	python3 -B scripts/bad_inputs.py clock_capacitance $(call check_spef,BANK,dlc_bank,slow) $(BAD_DIR)/dlc_bank_clock.spef
	python3 -B scripts/bad_inputs.py clock_capacitance $(call check_spef,TOP,dlc_top,slow) $(BAD_DIR)/dlc_top_clock.spef
	python3 -B scripts/bad_inputs.py bank_moved $(CHECK_TOP_DEF) $(BAD_DIR)/dlc_top_bank_moved.def
	$(call expect_failure,scan,SIM="$(SIM)" python3 -B scripts/scan_shift.py dlc_bank --netlist $(BAD_DIR)/dlc_bank_scan_enable.v --out $(BAD_DIR)/scan)
	$(call expect_failure,reset,SIM="$(SIM)" python3 -B scripts/reset_x.py --netlist synthesized $(BAD_DIR)/dlc_top_list_valid.v $(CHECK_BANK_SYNTH) --id $(CHECK_ID) --grade $(CHECK_GRADE) --out $(BAD_DIR)/reset)
	$(call expect_failure,flat,env $(call check_timer_env,dlc_top,slow,func) CHECK_TOP_SPEF=$(BAD_DIR)/dlc_top_clock.spef $(PNR) scripts/flat_timing.tcl)
	$(call expect_failure,clock,env $(call check_timer_env,dlc_top,slow,func) CHECK_TOP_SPEF=$(BAD_DIR)/dlc_top_clock.spef $(PNR) scripts/clock_tree.tcl)
	$(call expect_failure,clock_bank,env $(call check_timer_env,dlc_bank,slow,func) CHECK_BANK_SPEF=$(BAD_DIR)/dlc_bank_clock.spef $(PNR) scripts/clock_tree.tcl)
	$(call expect_failure,targets,python3 -B scripts/check_targets.py --bank-def $(CHECK_BANK_DEF) --top-def $(BAD_DIR)/dlc_top_bank_moved.def)
