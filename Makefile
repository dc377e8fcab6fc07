SHELL := /bin/bash
.DEFAULT_GOAL := all

NUM_THREADS ?= 4
export NUM_THREADS

PYTHON ?= python3
BUILD := build

include $(wildcard flow/*/rules.mk scripts/*.mk)

.PHONY: pictures all ci model-test cases bench bench-pipe bench-top early-pipe early-top \
	check-floorplan check-floorplan-fails signoff clean

all: ltm_pipe-place ltm_top-place

# reference model and its golden case
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py

# sign-off function checks, each with its own output folder
bench-pipe:
	signoff run signoff/ltm_pipe.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_pipe

bench-top:
	signoff run signoff/ltm_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top

bench: bench-pipe bench-top

# constraints and taps before routing
early-pipe: ltm_pipe-place
	signoff run signoff/ltm_pipe.toml --early $(BUILD)/ltm_pipe/3_place.odb --out $(BUILD)/signoff/early_pipe

early-top: ltm_top-synth
	signoff run signoff/ltm_top.toml --early $(BUILD)/ltm_top/1_synth.v --out $(BUILD)/signoff/early_top

check-floorplan: ltm_pipe-check

# the floorplan check must fail on a pin moved off the pin edge
check-floorplan-fails: ltm_pipe-place
	openroad -python -no_init -no_splash -exit tests/check_floorplan_bad_pin.py \
	  $(BUILD)/ltm_pipe/3_place.odb $(BUILD)/ltm_pipe/bad_pin.odb

ci: model-test reset-xcheck bench ltm_pipe-place check-floorplan check-floorplan-fails early-pipe early-top

clean:
	rm -rf $(BUILD)/*

# layout pictures committed under runs/, made from the flows' own images
pictures:
	magick $(BUILD)/ltm_pipe/place.png -resize 640x -colors 32 runs/ltm_pipe/place.png
	magick $(BUILD)/ltm_top/place.png -resize 640x -colors 64 runs/ltm_top/place.png
