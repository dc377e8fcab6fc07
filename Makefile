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

ci: model-test reset-xcheck bench bench-lanes ltm_pipe-place check-floorplan check-floorplan-fails early-pipe early-top

# Every level from its sources to GDS, then the whole sign-off of each level with its figures recorded,
# and the project's own scripts. The thread counts are fixed, so that a run repeats exactly. The top's
# stages run beside the partition's on its early views, and the partition's sign-off beside the top's
# routing. The two detailed routes side by side came within 2.6 GB of the machine's 47 (run clean-2: the
# top's route peaked at 26.4 GB beside the partition's at 19.1 GB, and the partition's ECO route reaches
# 22.3 GB), so the top's stages run with the kernel's out-of-memory score at its highest: if memory runs
# out, the top's stage is the one stopped, and make signoff run again resumes it. SIGNOFF_ROUTE_AFTER =
# build/ltm_pipe/6_final.odb makes the top's detailed route wait for the partition's last one instead,
# on a machine with less memory.
# Every step runs, and the target fails if any of them failed.
SIGNOFF_THREADS := 8
SIGNOFF_ROUTE_AFTER ?=
SIGNOFF_PROJECT_CHECKS := check-floorplan reset-xcheck slvt-share-pipe slvt-share-top trunk-share-pipe \
  trunk-share-top scan-flush-pipe scan-flush-top flat-timing well-taps-pipe well-taps-top ir-partitions
signoff:
	rc=0; \
	$(MAKE) -k -j 2 LTM_PIPE_CORES=$(SIGNOFF_THREADS) LTM_TOP_THREADS=$(SIGNOFF_THREADS) \
	  LTM_TOP_ROUTE_AFTER=$(SIGNOFF_ROUTE_AFTER) LTM_TOP_OOM="choom -n 1000 --" signoff-ltm_pipe ltm_top || rc=1; \
	signoff run signoff/ltm_top.toml --record -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ltm_top || rc=1; \
	$(MAKE) -k NUM_THREADS=$(SIGNOFF_THREADS) $(SIGNOFF_PROJECT_CHECKS) || rc=1; \
	exit $$rc

.PHONY: signoff-ltm_pipe
signoff-ltm_pipe: ltm_pipe
	signoff run signoff/ltm_pipe.toml --record -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ltm_pipe

clean:
	rm -rf $(BUILD)/*

# layout pictures committed under runs/, made from the flows' own images
pictures:
	magick $(BUILD)/ltm_pipe/place.png -resize 640x -colors 32 runs/ltm_pipe/place.png
	magick $(BUILD)/ltm_top/place.png -resize 640x -colors 64 runs/ltm_top/place.png
	magick $(BUILD)/ltm_pipe/route.png -resize 640x -colors 32 runs/ltm_pipe/route.png
	magick $(BUILD)/ltm_top/route.png -resize 640x -colors 64 runs/ltm_top/route.png
