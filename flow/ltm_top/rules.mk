LTM_TOP_BUILD ?= build/ltm_top
LTM_TOP_PIPE_VIEWS ?= build/ltm_pipe/views
LTM_TOP_THREADS ?= $(or $(NUM_THREADS),4)
LTM_TOP_CPUS ?=

LTM_TOP_CONFIG := flow/ltm_top/config.mk
LTM_TOP_SDC := constraints/ltm_top_func.sdc
LTM_TOP_PIPE_LEF := $(LTM_TOP_PIPE_VIEWS)/ltm_pipe.lef
LTM_TOP_PIPE_LIB := $(LTM_TOP_PIPE_VIEWS)/ltm_pipe_SS.lib
LTM_TOP_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LTM_TOP_PIN := $(if $(LTM_TOP_CPUS),taskset -c $(LTM_TOP_CPUS))

# The platform sets DONT_USE_CELLS with '=', so the list is given on make's command line. DFFHQx4 has no scan twin.
LTM_TOP_ORFS = TMPDIR=/tmp MAKEFLAGS= $(LTM_TOP_PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(LTM_TOP_CONFIG)) NUM_CORES=$(LTM_TOP_THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
LTM_TOP_NETLIST = results/asap7/ltm_top/base/1_2_yosys.v
LTM_TOP_STAT = reports/asap7/ltm_top/base/synth_stat.txt

LTM_TOP_OPENROAD = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  LTM_TOP_BUILD=$(LTM_TOP_BUILD) LTM_TOP_PIPE_VIEWS=$(LTM_TOP_PIPE_VIEWS) \
  $(LTM_TOP_PIN) openroad -threads $(LTM_TOP_THREADS) -no_init -exit

# one openroad session a stage, its log kept and shown when it fails
define ltm_top_stage
	$(LTM_TOP_OPENROAD) flow/ltm_top/$(1).tcl > $(LTM_TOP_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -30 $(LTM_TOP_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: ltm_top-synth ltm_top-floorplan ltm_top-tapcell ltm_top-pdn ltm_top-scan ltm_top-place \
  ltm_top-report ltm_top-route-estimate ltm_top-lanes ltm_top-stitch ltm_top-stitch-route-estimate

ltm_top-synth: $(LTM_TOP_BUILD)/1_synth.v
ltm_top-floorplan: $(LTM_TOP_BUILD)/2_1_floorplan.odb
ltm_top-tapcell: $(LTM_TOP_BUILD)/2_2_tapcell.odb
ltm_top-pdn: $(LTM_TOP_BUILD)/2_3_pdn.odb
ltm_top-scan: $(LTM_TOP_BUILD)/2_4_scan.odb
ltm_top-place: $(LTM_TOP_BUILD)/3_place.odb
ltm_top-report: $(LTM_TOP_BUILD)/reports/place_timing.txt
ltm_top-route-estimate: $(LTM_TOP_BUILD)/reports/route_estimate.txt

# synthesis in the stock flow, partitions as black boxes
$(LTM_TOP_BUILD)/1_synth.v: $(LTM_TOP_RTL_FILES) design.json $(LTM_TOP_CONFIG) flow/ltm_top/synth_canonicalize.tcl \
    constraints/ltm_top_func.sdc
	mkdir -p $(LTM_TOP_BUILD)/logs $(LTM_TOP_BUILD)/reports
	$(LTM_TOP_ORFS) WORK_HOME=$(abspath $(LTM_TOP_BUILD))/orfs VERILOG_FILES="$(abspath $(LTM_TOP_RTL_FILES))" \
	  $(abspath $(LTM_TOP_BUILD))/orfs/$(LTM_TOP_NETLIST) > $(LTM_TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(LTM_TOP_BUILD)/logs/1_synth.log; exit 1; }
	cp $(LTM_TOP_BUILD)/orfs/$(LTM_TOP_NETLIST) $@
	cp $(LTM_TOP_BUILD)/orfs/$(LTM_TOP_STAT) $(LTM_TOP_BUILD)/reports/synth_stat.txt
	grep -E "cells$$|Chip area" $(LTM_TOP_BUILD)/reports/synth_stat.txt

$(LTM_TOP_BUILD)/2_1_floorplan.odb: $(LTM_TOP_BUILD)/1_synth.v flow/ltm_top/setup.tcl flow/ltm_top/floorplan.tcl \
    $(LTM_TOP_PIPE_LEF) $(LTM_TOP_PIPE_LIB)
	$(call ltm_top_stage,floorplan,2_1_floorplan)

$(LTM_TOP_BUILD)/2_2_tapcell.odb: $(LTM_TOP_BUILD)/2_1_floorplan.odb flow/ltm_top/tapcell.tcl
	$(call ltm_top_stage,tapcell,2_2_tapcell)

$(LTM_TOP_BUILD)/2_3_pdn.odb: $(LTM_TOP_BUILD)/2_2_tapcell.odb flow/ltm_top/pdn.tcl
	$(call ltm_top_stage,pdn,2_3_pdn)

$(LTM_TOP_BUILD)/2_4_scan.odb: $(LTM_TOP_BUILD)/2_3_pdn.odb flow/ltm_top/scan_swap.tcl
	$(call ltm_top_stage,scan_swap,2_4_scan)

$(LTM_TOP_BUILD)/3_place.odb: $(LTM_TOP_BUILD)/2_4_scan.odb flow/ltm_top/setup.tcl flow/ltm_top/place.tcl \
    $(LTM_TOP_SDC) flow/common/automotive.tcl flow/common/clock_layers.tcl
	$(call ltm_top_stage,place,3_place)

$(LTM_TOP_BUILD)/reports/place_timing.txt: $(LTM_TOP_BUILD)/3_place.odb flow/ltm_top/report.tcl
	$(call ltm_top_stage,report,3_report)
	cat $@

$(LTM_TOP_BUILD)/reports/route_estimate.txt: $(LTM_TOP_BUILD)/3_place.odb flow/ltm_top/route_estimate.tcl
	$(call ltm_top_stage,route_estimate,4_route_estimate)
	tail -4 $@

# cell count of the top for each BLEND_LANES, each on its own copy of the package
LTM_TOP_LANES := 1 2 3 4
ltm_top-lanes: $(foreach lanes,$(LTM_TOP_LANES),$(LTM_TOP_BUILD)/lanes/$(lanes)/synth_stat.txt)
	grep -H -E "cells$$|Chip area" $^

$(LTM_TOP_BUILD)/lanes/%/synth_stat.txt: $(LTM_TOP_RTL_FILES) design.json $(LTM_TOP_CONFIG) \
    flow/ltm_top/synth_canonicalize.tcl
	mkdir -p $(@D)
	sed 's/BLEND_LANES = [0-9]\+/BLEND_LANES = $*/' rtl/ltm_pkg.sv > $(@D)/ltm_pkg.sv
	$(LTM_TOP_ORFS) WORK_HOME=$(abspath $(@D))/orfs \
	  VERILOG_FILES="$(abspath $(patsubst rtl/ltm_pkg.sv,$(@D)/ltm_pkg.sv,$(LTM_TOP_RTL_FILES)))" \
	  $(abspath $(@D))/orfs/$(LTM_TOP_NETLIST) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	cp $(@D)/orfs/$(LTM_TOP_STAT) $@

# top scan chains 16 to 21 stitched by location
ltm_top-stitch: $(LTM_TOP_BUILD)/3_stitch.odb
ltm_top-stitch-route-estimate: $(LTM_TOP_BUILD)/reports/stitch/route_estimate.txt

$(LTM_TOP_BUILD)/3_stitch.odb: $(LTM_TOP_BUILD)/3_place.odb flow/ltm_top/setup.tcl flow/ltm_top/stitch.tcl
	$(call ltm_top_stage,stitch,3_stitch)
	cat $(LTM_TOP_BUILD)/reports/stitch_timing.txt

$(LTM_TOP_BUILD)/reports/stitch/route_estimate.txt: $(LTM_TOP_BUILD)/3_stitch.odb flow/ltm_top/route_estimate.tcl
	mkdir -p $(@D)
	LTM_TOP_ROUTE_SOURCE=3_stitch LTM_TOP_ROUTE_REPORTS=$(@D) $(call ltm_top_stage,route_estimate,4_stitch_route_estimate)
	tail -4 $@
