FLAT_TIMING_TOP_NETLIST ?= build/ltm_top/6_final.v
FLAT_TIMING_TOP_SPEF_DIR ?= build/ltm_top/spef
FLAT_TIMING_PIPE_VIEWS ?= build/ltm_pipe/views
FLAT_TIMING_OUT ?= build/checks/flat_timing
FLAT_TIMING_THREADS ?= $(or $(NUM_THREADS),4)
FLAT_TIMING_DEV_ODB ?= build/ltm_top/3_stitch.odb

FLAT_TIMING = python3 scripts/flat_timing.py --top-netlist $(FLAT_TIMING_TOP_NETLIST) \
  --top-spef-dir $(FLAT_TIMING_TOP_SPEF_DIR) --pipe-netlist $(FLAT_TIMING_PIPE_VIEWS)/ltm_pipe.v \
  --pipe-views $(FLAT_TIMING_PIPE_VIEWS) --threads $(FLAT_TIMING_THREADS)

.PHONY: flat-timing flat-timing-shift flat-timing-dev flat-timing-fails

# the top with its four partitions in one session, setup at SS and hold at FF
flat-timing:
	$(FLAT_TIMING) --mode func --out $(FLAT_TIMING_OUT)

flat-timing-shift:
	$(FLAT_TIMING) --mode shift --out $(FLAT_TIMING_OUT)

# Development only: the top's nets without parasitics, from a placed database. It always exits
# non-zero and is never a result.
flat-timing-dev:
	$(FLAT_TIMING) --mode func --out $(FLAT_TIMING_OUT)/dev --top-unannotated --top-odb $(FLAT_TIMING_DEV_ODB)

# the check must fail on a missing top SPEF and on a partition SPEF read on the wrong instance
flat-timing-fails:
	python3 tests/flat_timing_fails.py --out $(FLAT_TIMING_OUT)/fails --threads $(FLAT_TIMING_THREADS) \
	  --top-netlist $(FLAT_TIMING_TOP_NETLIST) --top-spef-dir $(FLAT_TIMING_TOP_SPEF_DIR) \
	  --pipe-views $(FLAT_TIMING_PIPE_VIEWS) --dev-odb $(FLAT_TIMING_DEV_ODB)
