# The bench at each accepted BLEND_LANES, each on its own copy of the package, since the bench may not
# override parameters. Sign-off's bench runs the package as built (BLEND_LANES = 1); these runs give the
# other lane counts, with the blend-time bound of the workload run among their checks.
BENCH_LANES := 2 3 4
BENCH_LANES_TESTS := workload blend_step
BENCH_LANES_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_LANES_TB := tests/icg_model.sv tb/fakeram_256x128.sv $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_LANES_PERIOD := 0.943

.PHONY: bench-lanes
bench-lanes: $(foreach lanes,$(BENCH_LANES),$(foreach test,$(BENCH_LANES_TESTS),build/bench_lanes/$(lanes)/$(test).log))

build/bench_lanes/%/Vltm_top_tb: $(BENCH_LANES_RTL) $(BENCH_LANES_TB) scripts/bench_lanes.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	sed 's/BLEND_LANES = [0-9]\+/BLEND_LANES = $*/' rtl/ltm_pkg.sv > $(@D)/ltm_pkg.sv
	grep -q 'BLEND_LANES = $*;' $(@D)/ltm_pkg.sv
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module ltm_top_tb -j $(NUM_THREADS) \
	  --Mdir $(@D)/obj $(patsubst rtl/ltm_pkg.sv,$(@D)/ltm_pkg.sv,$(BENCH_LANES_RTL)) $(BENCH_LANES_TB) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/Vltm_top_tb $@

# a run passes when its last line, Verilator's own '- ' lines aside, is BENCH PASS and no line says BENCH FAIL
define BENCH_LANES_RUN
build/bench_lanes/$(1)/%.log: build/bench_lanes/$(1)/Vltm_top_tb
	timeout 600 $$< +test=$$* +period_ns=$(BENCH_LANES_PERIOD) +verilator+quiet > $$@.tmp 2>&1 || true
	grep -H 'FIGURE\|gs_ready returned' $$@.tmp || true
	if grep -q 'BENCH FAIL' $$@.tmp || [ "$$$$(grep -v '^- ' $$@.tmp | tail -n 1)" != "BENCH PASS" ]; then \
	  tail -20 $$@.tmp; exit 1; fi
	mv $$@.tmp $$@
endef
$(foreach lanes,$(BENCH_LANES) 1,$(eval $(call BENCH_LANES_RUN,$(lanes))))
