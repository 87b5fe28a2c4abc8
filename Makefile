# Brayer-MSU build: models, bench, flow stages, sign-off and hand-off views.
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/brayer_msu.toml
SIGNOFF_CORES ?= 8

.PHONY: help lint bench mutants early signoff ci check-floorplan

help:
	@echo "targets: model lint bench mutants synth floorplan place cts grt route final layout xprop scan-shift grt-skew layout-checks clock-layer-causes handoff handoff-check signoff stage-key-cases ci"

# FUNCTION
# Verilator's lint of the RTL with the macro models and the clock gate's
# model. UNUSEDPARAM is off for msu_pkg.sv's field offsets, which document
# the micro-op word (UOP_PAYLOAD, bits 63:36, is not read by the block).
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module brayer_msu \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") tb/macros/*.sv checks/icg_model.v

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

# The sign-off run mutates only the flattened top, where the clear timer's
# count stop shows only after 2^24 cycles, so its unit bench is run against
# that mutant here.
.PHONY: timer-mutant-case
timer-mutant-case:
	tests/cases/clear_timer_mutant.sh

include model/model.mk
include flow/flow.mk

# CONTINUOUS INTEGRATION
# Verilator's lint, the stage key cases, bench and mutants on the RTL, then the flow through
# global placement, held to the constraints (signoff --early) and to the
# floorplan and scan targets.
.PHONY: place-gp stage-key-cases
place-gp: floorplan
	$(MSU_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# A flow stage must keep its key over new file dates, and rerun with every
# later stage on one changed byte. ORFS is stood in for, so it takes seconds.
stage-key-cases:
	tests/cases/stage_keys.sh

ci:
	$(MAKE) lint
	$(MAKE) stage-key-cases
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) timer-mutant-case
	$(MAKE) place-gp
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early build/flow/results/3_3_place_gp.odb
	python3 checks/check_floorplan.py --placed build/flow/results/3_3_place_gp.odb --global-placement

# OWN CHECKS
# Icarus does not take the RTL's indexed packed arrays, so the four-state run
# uses the RTL as Yosys elaborates it (see checks/xprop_reset.sh).
.PHONY: xprop scan-shift
xprop:
	checks/xprop_reset.sh --elaborate

scan-shift:
	checks/scan_shift.sh build/flow/eco/results/6_final.odb

# SIGN-OFF
# The whole flow from a clean checkout to GDS, then the signoff command and the
# project's own checks. It takes hours and runs outside CI.
.PHONY: layout signoff
layout:
	$(MAKE) synth floorplan place cts grt route final eco

# Every step runs even after a failure, and the target fails if any did.
# The one layout is signed off at both speed grades, 800 MHz (brayer_msu)
# and 900 MHz (brayer_msu-900); the figures go to runs/signoff.csv (--record).
# The own checks do not depend on the period; the hand-off views carry the
# grade of the build.
signoff: layout
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record || status=1; \
	signoff run $(CONFIG) -D grade=900 -j $(SIGNOFF_CORES) --record || status=1; \
	python3 checks/check_floorplan.py || status=1; \
	for target in floorplan-check-cases layout-checks layout-check-cases open-pin-cases scan-shift xprop handoff \
	    handoff-check handoff-check-cases repair-guard-cases; do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status
