# Brayer-MSU build: models, bench, flow stages, sign-off and hand-off views.
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/brayer_msu.toml
SIGNOFF_CORES ?= 8

.PHONY: help lint bench mutants early signoff ci check-floorplan

help:
	@echo "targets: model lint bench mutants synth floorplan place cts route final views early check-floorplan signoff ci"

# FUNCTION
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module brayer_msu \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") tb/macros/*.sv

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

include model/model.mk
include flow/flow.mk
