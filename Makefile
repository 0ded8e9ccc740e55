# LenaDelta-DLC build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# Rewrite a stamp only when the content of its inputs or its command line
# changes, so that a stage is redone for new content and never for a new date.
# $(1) is the list of input files, $(2) the words of the command.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed inputs: $@"; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/eco.mk
include eco/metal.mk
include flow/grade.mk
-include model/model.mk
include scripts/checks.mk
include eco/eco.mk
include scripts/dropin.mk
include scripts/spill_rate.mk

# the flow's last bank netlist, which flow/flow.mk may name
BANK_FLOW_NETLIST ?= build/dlc_bank/final.v

.PHONY: help synth-bank synth-top equiv-bank equiv-bank-synth equiv-top-synth equiv-bank-eco counts ci ci-function ci-flow ci-early ci-grade

help:
	@echo "targets: ci synth-bank synth-top layout equiv-bank equiv-top-synth counts checks model signoff release"
	@echo "900 MHz grade: grade signoff-900 checks-900 check-dropin check-800-defs run-picture-900"
	@echo "hash ECO: eco-src eco-model-test eco-synth-bank eco-synth-top eco-bench"
	@echo "sources of the 900 MHz grade: grade-src metal-src metal-model-test"

# ---- Synthesis

synth-bank: build/dlc_bank/synth.v

synth-top: build/dlc_top/synth.v

# ---- Equivalence

# the flow's last bank netlist, scan inserted, against the RTL
equiv-bank: build/equiv/bank/result

# the synthesized bank against the RTL
equiv-bank-synth: build/equiv/bank_synth/result

# the synthesized top against the RTL, the banks as black boxes
equiv-top-synth: build/equiv/top_synth/result

# the ECO'd bank's routed netlist against the patched RTL
equiv-bank-eco: build/equiv/bank_eco/result

# ---- Cell counts

# Compare each level's synthesized cell count with its planned size in the
# Plan, section Sizes, and fail where a count is missing or over it.
BANK_PLANNED_CELLS = 24000
TOP_PLANNED_CELLS = 36000

counts: build/dlc_bank/synth.v build/dlc_top/synth.v
	@status=0; \
	printf '%-10s %8s %8s %7s %7s %6s\n' level cells planned ratio flops slvt%; \
	for entry in dlc_bank:$(BANK_PLANNED_CELLS) dlc_top:$(TOP_PLANNED_CELLS); do \
	  level=$${entry%%:*}; planned=$${entry##*:}; file=build/$$level/synth_counts.txt; \
	  if [ ! -s $$file ]; then echo "$$level: no cell count in $$file"; status=1; continue; fi; \
	  cells=$$(awk '$$1 == "cells" {print $$2}' $$file); \
	  flops=$$(awk '$$1 == "flops" {print $$2}' $$file); \
	  slvt=$$(awk '$$1 == "slvt_percent" {print $$2}' $$file); \
	  if [ -z "$$cells" ]; then echo "$$level: unreadable $$file"; status=1; continue; fi; \
	  ratio=$$(awk -v c=$$cells -v p=$$planned 'BEGIN {printf "%.2f", c / p}'); \
	  printf '%-10s %8s %8s %7s %7s %6s\n' $$level $$cells $$planned $$ratio $$flops $$slvt; \
	  if [ $$cells -gt $$planned ]; then echo "$$level: $$cells cells, over the planned $$planned"; status=1; fi; \
	done; \
	exit $$status

# ---- Continuous integration

# The test command of the README. Sign-off checks that need only the sources
# (lock, design, bench, mutants and coverage), the bank through global
# placement with its constraint and floorplan checks, equivalence of that
# netlist with the RTL, and the early sign-off of each level. Every step stops
# the run when it fails.
CI_OUT = build/ci

ci: ci-function ci-flow ci-early ci-grade
	@echo "ci: every step passed"

ci-function:
	signoff run signoff/dlc_bank.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/dlc_bank_function
	signoff run signoff/dlc_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/dlc_top_function

ci-flow: build/dlc_bank/3_place.odb
	$(MAKE) check-constraints CONSTRAINT_LEVELS=dlc_bank
	python3 scripts/check_floorplan.py dlc_bank
	$(MAKE) equiv-bank BANK_FLOW_NETLIST=build/dlc_bank/3_place.v

ci-early: build/dlc_bank/3_place.odb build/dlc_top/synth.v
	signoff run signoff/dlc_bank.toml --early build/dlc_bank/3_place.def --out $(CI_OUT)/dlc_bank_early
	signoff run signoff/dlc_top.toml --early build/dlc_top/synth.v --out $(CI_OUT)/dlc_top_early

# What differs at the 900 MHz grade: its configurations and design files, the
# revision 0x03 copy's patched model, and its bank through placement at
# 1.111 ns with the constraint check and the floorplan check, spare islands
# included.
ci-grade: build/dlc_bank_900/3_place.odb metal-src
	signoff run signoff/dlc_bank_900.toml --only lock,design --out $(CI_OUT)/dlc_bank_900_design
	signoff run signoff/dlc_top_900.toml --only lock,design --out $(CI_OUT)/dlc_top_900_design
	$(MAKE) metal-model-test
	$(MAKE) check-constraints CONSTRAINT_LEVELS=dlc_bank_900
	python3 scripts/check_floorplan.py dlc_bank_900

# ---- Sign-off and hand-off

# Rebuild both levels to GDS, the hash ECO included, and run the sign-off
# command on the bank and the ECO'd bank side by side, then on the top and the
# ECO'd top one after the other, since a top's run needs its bank's passing
# run, and two top-level runs at once can exhaust a machine of 48 GB. The
# project's checks on the frozen and on the ECO'd assembly run alongside. Each
# step runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# main figures. The banks' runs then go one after another too, so that no two
# runs write their figures at once.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = build/signoff_logs
signoff_level = signoff run signoff/$(1).toml $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1
.PHONY: signoff
signoff: final-bank abstract-bank final-top eco-bank eco-synth-top eco-top
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) -k checks > $(SIGNOFF_LOGS)/checks.log 2>&1 & checks=$$!; \
	$(MAKE) checks-eco > $(SIGNOFF_LOGS)/checks_eco.log 2>&1 & checks_eco=$$!; \
	if echo "$(SIGNOFF_ARGS)" | grep -q -- --record; then \
	  $(call signoff_level,dlc_bank) || status=1; \
	  $(call signoff_level,dlc_bank_eco) || status=1; \
	else \
	  $(call signoff_level,dlc_bank) & bank=$$!; \
	  $(call signoff_level,dlc_bank_eco) & bank_eco=$$!; \
	  wait $$bank || status=1; \
	  wait $$bank_eco || status=1; \
	fi; \
	$(call signoff_level,dlc_top) || status=1; \
	$(call signoff_level,dlc_top_eco) || status=1; \
	wait $$checks || status=1; \
	wait $$checks_eco || status=1; \
	cat $(SIGNOFF_LOGS)/checks.log $(SIGNOFF_LOGS)/checks_eco.log; \
	for level in dlc_bank dlc_top dlc_bank_eco dlc_top_eco; do tail -n 1 $(SIGNOFF_LOGS)/$$level.log; done; \
	exit $$status

# The 900 MHz grade: build it, check that the 800 MHz final DEFs still equal
# those of run R23, and run the sign-off command on its bank, then on its top,
# with the project's checks on its assembly alongside. Each step runs even
# when an earlier one fails, and the target fails if any did. Run it after
# make signoff, or alone; never beside another top-level sign-off.
.PHONY: signoff-900
signoff-900: grade check-800-defs
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) -k checks-900 > $(SIGNOFF_LOGS)/checks_900.log 2>&1 & checks=$$!; \
	$(call signoff_level,dlc_bank_900) || status=1; \
	$(call signoff_level,dlc_top_900) || status=1; \
	wait $$checks || status=1; \
	grep -E '^(scan|reset|flat|clock|targets|contexts): (PASS|FAIL)|^scan: dlc_(bank|top) (PASS|FAIL)' $(SIGNOFF_LOGS)/checks_900.log; \
	for level in dlc_bank_900 dlc_top_900; do tail -n 1 $(SIGNOFF_LOGS)/$$level.log; done; \
	exit $$status

# A release signs each level off once, with the sign-off command's release
# bars, in which an open item fails, so it stops before the build when
# signoff/pending or tb/pending holds a row. Each run writes where a plain run
# would (build/signoff/NAME), because a top's levels check reads its bank's
# passing run there, and its log into build/release. The banks run side by
# side while the project's checks run on the three assemblies, one set after
# another. The tops then run one after the other and never beside another top,
# since a top-level run needs most of the machine's memory. A top whose bank
# failed in the same release is not run. A release run cannot record figures,
# so a change that moves them is recorded first in a plain run with
# SIGNOFF_ARGS=--record. RELEASE_LEVELS picks some levels.
RELEASE_OUT = build/release
RELEASE_BANKS = dlc_bank dlc_bank_eco dlc_bank_900
RELEASE_TOPS = dlc_top dlc_top_eco dlc_top_900
RELEASE_LEVELS ?= $(RELEASE_BANKS) $(RELEASE_TOPS)
RELEASE_CHECKS ?= checks checks-eco checks-900
release_bank_dlc_top = dlc_bank
release_bank_dlc_top_eco = dlc_bank_eco
release_bank_dlc_top_900 = dlc_bank_900
release_run = signoff run signoff/$(1).toml --release > $(RELEASE_OUT)/$(1).log 2>&1
release_time = echo "release: $$(date -u +%H:%M) $(1)"

.PHONY: release release-pending
release: release-pending final-bank abstract-bank final-top eco-bank eco-synth-top eco-top grade \
  check-800-defs check-dropin
	@mkdir -p $(RELEASE_OUT)
	@rm -f $(foreach name,$(RELEASE_LEVELS) $(RELEASE_CHECKS),$(RELEASE_OUT)/$(name).log)
	@status=0; \
	$(call release_time,commit $$(git describe --always --dirty 2>/dev/null || echo unknown)); \
	$(call release_time,checks $(RELEASE_CHECKS)); \
	( failed=0; for target in $(RELEASE_CHECKS); do \
	    $(MAKE) -k $$target > $(RELEASE_OUT)/$$target.log 2>&1 || failed=1; \
	  done; exit $$failed ) & checks=$$!; \
	bank_jobs=""; \
	for level in $(filter $(RELEASE_BANKS),$(RELEASE_LEVELS)); do \
	  $(call release_time,$$level); \
	  $(call release_run,$$level) & bank_jobs="$$bank_jobs $$!"; \
	done; \
	for job in $$bank_jobs; do wait $$job || status=1; done; \
	for pair in $(foreach top,$(filter $(RELEASE_TOPS),$(RELEASE_LEVELS)),$(top):$(filter $(release_bank_$(top)),$(RELEASE_LEVELS))); do \
	  level=$${pair%%:*}; bank=$${pair#*:}; \
	  if [ -n "$$bank" ] && ! tail -n 1 $(RELEASE_OUT)/$$bank.log | grep -q '^SIGNOFF PASS'; then \
	    $(call release_time,$$level not run: its bank $$bank did not pass); status=1; continue; \
	  fi; \
	  $(call release_time,$$level); \
	  $(call release_run,$$level) || status=1; \
	done; \
	$(call release_time,waiting for the checks); \
	wait $$checks || status=1; \
	$(call release_time,done); \
	for target in $(RELEASE_CHECKS); do \
	  grep -E '^(scan|reset|flat|clock|targets|contexts): (PASS|FAIL)|^scan: dlc_(bank|top) (PASS|FAIL)' $(RELEASE_OUT)/$$target.log | sed "s/^/$$target: /"; \
	done; \
	for level in $(RELEASE_LEVELS); do \
	  [ -f $(RELEASE_OUT)/$$level.log ] && tail -n 1 $(RELEASE_OUT)/$$level.log; \
	done; \
	exit $$status

# fail on any row of the pending lists, which a release run would fail on
release-pending:
	@rows=$$(cat signoff/pending tb/pending 2>/dev/null | grep -Ev '^[[:space:]]*(#|$$)' || true); \
	if [ -n "$$rows" ]; then \
	  echo "$$rows"; echo "release: the pending lists hold rows, and every release run would fail on them"; exit 1; \
	fi; \
	echo "release: nothing pending"

# ---- Pictures for the run records

# Draw small pictures of both levels' placed and final layouts into runs/img,
# where the run records and the README show them. Below about 1,200 pixels
# across, the top's picture leaves out its standard cells.
RUN_PICTURE_WIDTH_dlc_bank = 500
RUN_PICTURE_WIDTH_dlc_top = 1200
.PHONY: run-pictures
run-pictures: build/dlc_bank/3_place.odb build/dlc_top/3_place.odb build/dlc_bank/final.def build/dlc_top/final.def
	@mkdir -p runs/img
	@for level in dlc_bank dlc_top; do \
	  for stage in 3_place final; do \
	    wires=$$([ $$stage = final ] && echo PICTURE_WIRES=1); \
	    env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(call picture_lefs,dlc_top)" \
	      PICTURE_DEF=build/$$level/$$stage.def PICTURE_PNG=$(CURDIR)/runs/img/$${level}_$${stage#3_}.png \
	      PICTURE_WIDTH=$$([ $$level = dlc_top ] && echo $(RUN_PICTURE_WIDTH_dlc_top) || echo $(RUN_PICTURE_WIDTH_dlc_bank)) $$wires QT_QPA_PLATFORM=offscreen \
	      $(OPENROAD) -no_splash -gui -exit flow/lib/picture.tcl > build/$$level/run_picture_$$stage.log 2>&1; \
	    test -s runs/img/$${level}_$${stage#3_}.png || { echo "pictures: none for $$level $$stage"; exit 1; }; \
	  done; \
	done; ls -l runs/img

# draw the 900 MHz grade's routed bank and top as the others, into files named
# after the run that RUN_PICTURE_RUN gives (r18 by default)
RUN_PICTURE_RUN ?= r18
.PHONY: run-picture-900
run-picture-900: build/dlc_bank_900/final.def build/dlc_top_900/final.def
	@mkdir -p runs/img
	@for level in dlc_bank dlc_top; do \
	  png=$(CURDIR)/runs/img/$${level}_900_$(RUN_PICTURE_RUN)_final.png; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(call picture_lefs,dlc_top_900)" \
	    PICTURE_DEF=build/$${level}_900/final.def PICTURE_PNG=$$png \
	    PICTURE_WIDTH=$$([ $$level = dlc_top ] && echo $(RUN_PICTURE_WIDTH_dlc_top) || echo $(RUN_PICTURE_WIDTH_dlc_bank)) \
	    PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -gui -exit flow/lib/picture.tcl > build/$${level}_900/run_picture_final.log 2>&1; \
	  test -s $$png || { echo "pictures: none for the 900 MHz $$level"; exit 1; }; \
	done

# draw the ECO'd bank and top as the frozen ones
.PHONY: run-picture-eco
run-picture-eco: build/dlc_bank_eco/final.def build/dlc_top_eco/final.def
	@mkdir -p runs/img
	@for level in dlc_bank dlc_top; do \
	  env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(call picture_lefs,dlc_top)" \
	    PICTURE_DEF=build/$${level}_eco/final.def PICTURE_PNG=$(CURDIR)/runs/img/$${level}_eco_final.png \
	    PICTURE_WIDTH=$$([ $$level = dlc_top ] && echo $(RUN_PICTURE_WIDTH_dlc_top) || echo $(RUN_PICTURE_WIDTH_dlc_bank)) \
	    PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -gui -exit flow/lib/picture.tcl > build/$${level}_eco/run_picture_final.log 2>&1; \
	  test -s runs/img/$${level}_eco_final.png || { echo "pictures: none for the ECO'd $$level"; exit 1; }; \
	done
