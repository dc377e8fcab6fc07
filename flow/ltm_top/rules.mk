LTM_TOP_BUILD ?= build/ltm_top
# The floorplan, placement, tree and routes are built on the partition's early views (from its
# built tree), so that the top runs beside the partition's routing; the ECO, the final database
# and sign-off read its final views. The two abstracts must be equal, which the ECO checks.
LTM_TOP_PIPE_VIEWS ?= build/ltm_pipe/views_early
LTM_TOP_PIPE_FINAL_VIEWS ?= build/ltm_pipe/views
LTM_TOP_THREADS ?= $(or $(NUM_THREADS),4)
LTM_TOP_CPUS ?=

LTM_TOP_CONFIG := flow/ltm_top/config.mk
LTM_TOP_SDC := constraints/ltm_top_func.sdc
LTM_TOP_PIPE_LEF := $(LTM_TOP_PIPE_VIEWS)/ltm_pipe.lef
LTM_TOP_PIPE_LIB := $(LTM_TOP_PIPE_VIEWS)/ltm_pipe_SS.lib
LTM_TOP_PIPE_LIBS := $(LTM_TOP_PIPE_VIEWS)/ltm_pipe_SS.lib $(LTM_TOP_PIPE_VIEWS)/ltm_pipe_FF.lib
LTM_TOP_FINAL_LIBS := $(foreach c,SS TT FF,$(LTM_TOP_PIPE_FINAL_VIEWS)/ltm_pipe_$(c).lib)
LTM_TOP_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LTM_TOP_PIN := $(if $(LTM_TOP_CPUS),taskset -c $(LTM_TOP_CPUS)) $(LTM_TOP_OOM)
# a command put ahead of each of the top's openroad sessions (make signoff: choom, to be stopped first)
LTM_TOP_OOM ?=
LTM_TOP_TIMING := $(LTM_TOP_SDC) constraints/ltm_top_shift.sdc flow/common/automotive.tcl flow/common/clock_layers.tcl

# The platform sets DONT_USE_CELLS with '=', so the list is given on make's command line. DFFHQx4 has no scan twin.
LTM_TOP_ORFS = TMPDIR=/tmp MAKEFLAGS= $(LTM_TOP_PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(LTM_TOP_CONFIG)) NUM_CORES=$(LTM_TOP_THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
LTM_TOP_NETLIST = results/asap7/ltm_top/base/1_2_yosys.v
LTM_TOP_STAT = reports/asap7/ltm_top/base/synth_stat.txt

LTM_TOP_OPENROAD = TMPDIR=/tmp QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  LTM_TOP_BUILD=$(LTM_TOP_BUILD) LTM_TOP_PIPE_VIEWS=$(LTM_TOP_PIPE_VIEWS) \
  $(LTM_TOP_PIN) openroad -threads $(LTM_TOP_THREADS) -no_init -exit
LTM_TOP_OPENROAD_FINAL = $(subst LTM_TOP_PIPE_VIEWS=$(LTM_TOP_PIPE_VIEWS),LTM_TOP_PIPE_VIEWS=$(LTM_TOP_PIPE_FINAL_VIEWS),$(LTM_TOP_OPENROAD))

# a stamp is rewritten only when its inputs' content changes, so that stages rerun on content, not dates
LTM_TOP_STAMP = STAMP_VALUES="$(LTM_TOP_THREADS)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

# one openroad session a stage, its log kept and shown when it fails
define ltm_top_stage
	mkdir -p $(LTM_TOP_BUILD)/logs $(LTM_TOP_BUILD)/reports
	$(LTM_TOP_OPENROAD) flow/ltm_top/$(1).tcl > $(LTM_TOP_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -30 $(LTM_TOP_BUILD)/logs/$(2).log; exit 1; }
endef
define ltm_top_final_stage
	mkdir -p $(LTM_TOP_BUILD)/logs $(LTM_TOP_BUILD)/reports
	$(LTM_TOP_OPENROAD_FINAL) flow/ltm_top/$(1).tcl > $(LTM_TOP_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -30 $(LTM_TOP_BUILD)/logs/$(2).log; exit 1; }
endef

# stage script, database written, inputs; the database follows its stamp
define ltm_top_step
$(LTM_TOP_BUILD)/stamps/$(2): $(3) flow/ltm_top/$(1).tcl FORCE
	@$$(LTM_TOP_STAMP)
$(LTM_TOP_BUILD)/$(2).odb: $(LTM_TOP_BUILD)/stamps/$(2)
	$$(call ltm_top_stage,$(1),$(2))
endef

.PHONY: ltm_top ltm_top-synth ltm_top-floorplan ltm_top-tapcell ltm_top-pdn ltm_top-scan ltm_top-place \
  ltm_top-report ltm_top-route-estimate ltm_top-lanes ltm_top-stitch ltm_top-stitch-route-estimate \
  ltm_top-cts ltm_top-grt ltm_top-route ltm_top-eco ltm_top-eco-slew ltm_top-eco-swap ltm_top-eco-hold ltm_top-final ltm_top-gds ltm_top-summary \
  ltm_top-views FORCE

ltm_top: ltm_top-gds ltm_top-summary ltm_top-image ltm_top-views
ltm_top-synth: $(LTM_TOP_BUILD)/1_synth.v
ltm_top-floorplan: $(LTM_TOP_BUILD)/2_1_floorplan.odb
ltm_top-tapcell: $(LTM_TOP_BUILD)/2_2_tapcell.odb
ltm_top-pdn: $(LTM_TOP_BUILD)/2_3_pdn.odb
ltm_top-scan: $(LTM_TOP_BUILD)/2_4_scan.odb
ltm_top-place: $(LTM_TOP_BUILD)/3_place.odb
ltm_top-report: $(LTM_TOP_BUILD)/reports/place_timing.txt
ltm_top-route-estimate: $(LTM_TOP_BUILD)/reports/route_estimate.txt
ltm_top-cts: $(LTM_TOP_BUILD)/4_cts.odb
ltm_top-grt: $(LTM_TOP_BUILD)/5_1_grt.odb
ltm_top-route: $(LTM_TOP_BUILD)/5_2_route.odb
ltm_top-eco: $(LTM_TOP_BUILD)/5_3_eco.odb
ltm_top-eco-slew: $(LTM_TOP_BUILD)/5_3_slew.odb
ltm_top-eco-swap: $(LTM_TOP_BUILD)/5_4_eco.odb
ltm_top-eco-hold: $(LTM_TOP_BUILD)/5_5_eco.odb
ltm_top-final: $(LTM_TOP_BUILD)/6_final.odb
ltm_top-gds: $(LTM_TOP_BUILD)/6_final.gds
ltm_top-summary: $(foreach stage,4_cts 5_1_grt 6_final,$(foreach corner,SS FF,$(LTM_TOP_BUILD)/reports/summary_$(stage)_$(corner).rpt))

# synthesis in the stock flow, partitions as black boxes
$(LTM_TOP_BUILD)/stamps/synth: $(LTM_TOP_RTL_FILES) design.json $(LTM_TOP_CONFIG) flow/ltm_top/synth_canonicalize.tcl \
    $(LTM_TOP_SDC) FORCE
	@$(LTM_TOP_STAMP)

$(LTM_TOP_BUILD)/1_synth.v: $(LTM_TOP_BUILD)/stamps/synth
	rm -rf $(LTM_TOP_BUILD)/orfs
	mkdir -p $(LTM_TOP_BUILD)/logs $(LTM_TOP_BUILD)/reports
	$(LTM_TOP_ORFS) WORK_HOME=$(abspath $(LTM_TOP_BUILD))/orfs VERILOG_FILES="$(abspath $(LTM_TOP_RTL_FILES))" \
	  $(abspath $(LTM_TOP_BUILD))/orfs/$(LTM_TOP_NETLIST) > $(LTM_TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(LTM_TOP_BUILD)/logs/1_synth.log; exit 1; }
	cp $(LTM_TOP_BUILD)/orfs/$(LTM_TOP_NETLIST) $@
	cp $(LTM_TOP_BUILD)/orfs/$(LTM_TOP_STAT) $(LTM_TOP_BUILD)/reports/synth_stat.txt
	grep -E "cells$$|Chip area" $(LTM_TOP_BUILD)/reports/synth_stat.txt

$(eval $(call ltm_top_step,floorplan,2_1_floorplan,$(LTM_TOP_BUILD)/1_synth.v flow/ltm_top/setup.tcl $(LTM_TOP_PIPE_LEF) $(LTM_TOP_PIPE_LIB)))
$(eval $(call ltm_top_step,tapcell,2_2_tapcell,$(LTM_TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call ltm_top_step,pdn,2_3_pdn,$(LTM_TOP_BUILD)/2_2_tapcell.odb))
$(eval $(call ltm_top_step,scan_swap,2_4_scan,$(LTM_TOP_BUILD)/2_3_pdn.odb))
$(eval $(call ltm_top_step,place,3_place,$(LTM_TOP_BUILD)/2_4_scan.odb flow/ltm_top/setup.tcl $(LTM_TOP_TIMING)))
$(eval $(call ltm_top_step,stitch,3_stitch,$(LTM_TOP_BUILD)/3_place.odb flow/ltm_top/setup.tcl))
$(eval $(call ltm_top_step,cts,4_1_cts,$(LTM_TOP_BUILD)/3_stitch.odb flow/ltm_top/setup.tcl flow/ltm_top/corners.tcl $(LTM_TOP_TIMING) $(LTM_TOP_PIPE_LIBS)))
$(eval $(call ltm_top_step,cts_repair,4_cts,$(LTM_TOP_BUILD)/4_1_cts.odb flow/ltm_top/corners.tcl $(LTM_TOP_TIMING) $(LTM_TOP_PIPE_LIBS)))
$(eval $(call ltm_top_step,grt,5_1_grt,$(LTM_TOP_BUILD)/4_cts.odb flow/ltm_top/corners.tcl $(LTM_TOP_TIMING) $(LTM_TOP_PIPE_LIBS)))
$(eval $(call ltm_top_step,route,5_2_route,$(LTM_TOP_BUILD)/5_1_grt.odb flow/ltm_top/corners.tcl))

# LTM_TOP_ROUTE_AFTER names a file that the top's detailed route waits for (make signoff's
# SIGNOFF_ROUTE_AFTER)
ifneq ($(LTM_TOP_ROUTE_AFTER),)
$(LTM_TOP_BUILD)/5_2_route.odb: | $(LTM_TOP_ROUTE_AFTER)
endif

$(LTM_TOP_BUILD)/reports/place_timing.txt: $(LTM_TOP_BUILD)/3_place.odb flow/ltm_top/report.tcl
	$(call ltm_top_stage,report,3_report)
	cat $@

$(LTM_TOP_BUILD)/reports/route_estimate.txt: $(LTM_TOP_BUILD)/3_place.odb flow/ltm_top/route_estimate.tcl
	$(call ltm_top_stage,route_estimate,4_route_estimate)
	tail -4 $@

# the routed wires extracted in a session of their own
$(LTM_TOP_BUILD)/spef/%.spef: $(LTM_TOP_BUILD)/%.odb flow/ltm_top/extract.tcl
	mkdir -p $(LTM_TOP_BUILD)/spef $(LTM_TOP_BUILD)/logs
	LTM_TOP_STAGE=$* $(LTM_TOP_OPENROAD) flow/ltm_top/extract.tcl > $(LTM_TOP_BUILD)/logs/$*_extract.log 2>&1 \
	  || { tail -30 $(LTM_TOP_BUILD)/logs/$*_extract.log; exit 1; }

# The ECO reads the partition's final views, whose abstract must equal the early one that the
# floorplan placed.
$(LTM_TOP_BUILD)/stamps/5_3_eco: $(LTM_TOP_BUILD)/5_2_route.odb $(LTM_TOP_BUILD)/spef/5_2_route.spef flow/ltm_top/eco.tcl \
    flow/ltm_top/corners.tcl $(LTM_TOP_TIMING) $(LTM_TOP_FINAL_LIBS) $(LTM_TOP_PIPE_FINAL_VIEWS)/ltm_pipe.lef FORCE
	@$(LTM_TOP_STAMP)
$(LTM_TOP_BUILD)/5_3_eco.odb: $(LTM_TOP_BUILD)/stamps/5_3_eco
	cmp $(LTM_TOP_PIPE_LEF) $(LTM_TOP_PIPE_FINAL_VIEWS)/ltm_pipe.lef
	$(call ltm_top_final_stage,eco,5_3_eco)

# Slew repair on the ECO round's route, read on that route's own extraction; the changed nets are routed
# incrementally.
$(LTM_TOP_BUILD)/stamps/5_3_slew: $(LTM_TOP_BUILD)/5_3_eco.odb $(LTM_TOP_BUILD)/spef/5_3_eco.spef \
    flow/ltm_top/eco_slew.tcl flow/ltm_top/eco_post.tcl flow/ltm_top/corners.tcl $(LTM_TOP_TIMING) $(LTM_TOP_FINAL_LIBS) FORCE
	@$(LTM_TOP_STAMP)
$(LTM_TOP_BUILD)/5_3_slew.odb: $(LTM_TOP_BUILD)/stamps/5_3_slew
	$(call ltm_top_final_stage,eco_slew,5_3_slew)

# The last round swaps thresholds alone on the slew stage's route, read on that route's own extraction; it
# changes no wire. Three sessions: setup at both corners, hold at FF alone, a check of setup at SS alone.
$(LTM_TOP_BUILD)/stamps/5_4_eco: $(LTM_TOP_BUILD)/5_3_slew.odb $(LTM_TOP_BUILD)/spef/5_3_slew.spef \
    flow/ltm_top/eco_swap.tcl flow/ltm_top/corners.tcl $(LTM_TOP_TIMING) $(LTM_TOP_FINAL_LIBS) FORCE
	@$(LTM_TOP_STAMP)
$(LTM_TOP_BUILD)/5_4_eco.odb: $(LTM_TOP_BUILD)/stamps/5_4_eco
	mkdir -p $(LTM_TOP_BUILD)/logs $(LTM_TOP_BUILD)/reports
	rm -f $@
	for step in setup hold check; do \
	  LTM_TOP_SWAP_STEP=$$step $(LTM_TOP_OPENROAD_FINAL) flow/ltm_top/eco_swap.tcl \
	    > $(LTM_TOP_BUILD)/logs/5_4_eco_$$step.log 2>&1 || { tail -30 $(LTM_TOP_BUILD)/logs/5_4_eco_$$step.log; exit 1; }; \
	done

# Hold buffers on the routed database where the swaps leave hold misses, the global and detailed routes
# taken incrementally; with no miss the database is written unchanged.
$(LTM_TOP_BUILD)/stamps/5_5_eco: $(LTM_TOP_BUILD)/5_4_eco.odb $(LTM_TOP_BUILD)/spef/5_3_slew.spef \
    flow/ltm_top/eco_hold.tcl flow/ltm_top/eco_post.tcl flow/ltm_top/corners.tcl $(LTM_TOP_TIMING) $(LTM_TOP_FINAL_LIBS) FORCE
	@$(LTM_TOP_STAMP)
$(LTM_TOP_BUILD)/5_5_eco.odb: $(LTM_TOP_BUILD)/stamps/5_5_eco
	$(call ltm_top_final_stage,eco_hold,5_5_eco)

# LTM_TOP_FINAL_FROM = 5_2_route finalizes the routed database without the ECO rounds, for a first pass
LTM_TOP_FINAL_FROM ?= 5_5_eco
$(LTM_TOP_BUILD)/stamps/6_final: $(LTM_TOP_BUILD)/$(LTM_TOP_FINAL_FROM).odb flow/ltm_top/final.tcl FORCE
	@$(LTM_TOP_STAMP)
$(LTM_TOP_BUILD)/6_final.odb $(LTM_TOP_BUILD)/6_final.def $(LTM_TOP_BUILD)/6_final.v &: $(LTM_TOP_BUILD)/stamps/6_final
	mkdir -p $(LTM_TOP_BUILD)/logs
	LTM_TOP_FINAL_FROM=$(LTM_TOP_FINAL_FROM) $(LTM_TOP_OPENROAD_FINAL) flow/ltm_top/final.tcl > $(LTM_TOP_BUILD)/logs/6_final.log 2>&1 \
	  || { tail -30 $(LTM_TOP_BUILD)/logs/6_final.log; exit 1; }

# GDS by KLayout with the platform's layer map, the partition's GDS merged in (the memory has no GDS, as in
# the partition: its cell stays empty); the technology's LEF
# paths count from the DEF's folder, so its copy is made there
$(LTM_TOP_BUILD)/klayout.lyt: $(LTM_TOP_PIPE_FINAL_VIEWS)/ltm_pipe.lef
	P=$(FLOW_HOME)/platforms/asap7 && python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$P/KLayout/asap7.lyt --output $@ --reference-dir $(LTM_TOP_BUILD) \
	  --lef-files $$P/lef/asap7_tech_1x_201209.lef $$P/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $$P/lef/asap7sc7p5t_28_R_1x_220121a.lef $$P/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $$P/lef/fakeram_256x128.lef $(abspath $(LTM_TOP_PIPE_FINAL_VIEWS)/ltm_pipe.lef)

$(LTM_TOP_BUILD)/6_final.gds: $(LTM_TOP_BUILD)/6_final.def $(LTM_TOP_BUILD)/klayout.lyt build/ltm_pipe/6_final.gds
	P=$(FLOW_HOME)/platforms/asap7 && GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=ltm_top -rd in_def=$< \
	  -rd in_files="$$P/gds/asap7sc7p5t_28_L_220121a.gds $$P/gds/asap7sc7p5t_28_R_220121a.gds $$P/gds/asap7sc7p5t_28_SL_220121a.gds $(abspath build/ltm_pipe/6_final.gds)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(LTM_TOP_BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LTM_TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { rm -f $@; tail -30 $(LTM_TOP_BUILD)/logs/6_gds.log; exit 1; }

# hand-off views of the final database for chip integration, one corner a session: SPEF and Liberty at
# each corner, and the abstract LEF with the slow corner
LTM_TOP_VIEWS := $(foreach c,SS TT FF,$(LTM_TOP_BUILD)/views/ltm_top_$(c).lib) $(LTM_TOP_BUILD)/views/ltm_top.lef
ltm_top-views: $(LTM_TOP_VIEWS)
$(LTM_TOP_BUILD)/stamps/views: $(LTM_TOP_BUILD)/6_final.odb flow/ltm_top/views.tcl flow/ltm_top/corners.tcl \
    $(LTM_TOP_TIMING) $(LTM_TOP_FINAL_LIBS) FORCE
	@$(LTM_TOP_STAMP)
define ltm_top_views
	mkdir -p $(LTM_TOP_BUILD)/views $(LTM_TOP_BUILD)/logs
	LTM_TOP_CORNER=$(1) $(LTM_TOP_OPENROAD_FINAL) flow/ltm_top/views.tcl > $(LTM_TOP_BUILD)/logs/7_views_$(1).log 2>&1 \
	  || { tail -30 $(LTM_TOP_BUILD)/logs/7_views_$(1).log; exit 1; }
endef
$(LTM_TOP_BUILD)/views/ltm_top_SS.lib $(LTM_TOP_BUILD)/views/ltm_top.lef &: $(LTM_TOP_BUILD)/stamps/views
	$(call ltm_top_views,SS)
$(foreach c,TT FF,$(LTM_TOP_BUILD)/views/ltm_top_$(c).lib): $(LTM_TOP_BUILD)/views/ltm_top_%.lib: $(LTM_TOP_BUILD)/stamps/views
	$(call ltm_top_views,$*)

# setup, hold, tree and area figures of a stage at one corner, one session each; the final
# database's figures read the partition's final views
$(LTM_TOP_BUILD)/stamps/summary: $(LTM_TOP_BUILD)/4_cts.odb $(LTM_TOP_BUILD)/5_1_grt.odb $(LTM_TOP_BUILD)/6_final.odb \
  flow/ltm_top/summary.tcl flow/ltm_top/corners.tcl $(LTM_TOP_TIMING) $(LTM_TOP_FINAL_LIBS) FORCE
	@$(LTM_TOP_STAMP)
$(LTM_TOP_BUILD)/reports/summary_%.rpt: $(LTM_TOP_BUILD)/stamps/summary
	mkdir -p $(LTM_TOP_BUILD)/reports
	LTM_TOP_STAGE=$(subst _$(lastword $(subst _, ,$*)),,$*) LTM_TOP_CORNER=$(lastword $(subst _, ,$*)) \
	  $(if $(findstring 6_final,$*),$(LTM_TOP_OPENROAD_FINAL),$(LTM_TOP_OPENROAD)) flow/ltm_top/summary.tcl \
	  > $(LTM_TOP_BUILD)/logs/summary_$*.log 2>&1 || { tail -30 $(LTM_TOP_BUILD)/logs/summary_$*.log; exit 1; }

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

# top scan chains stitched by location; the chains' table comes with the stitched database
ltm_top-stitch: $(LTM_TOP_BUILD)/3_stitch.odb
ltm_top-stitch-route-estimate: $(LTM_TOP_BUILD)/reports/stitch/route_estimate.txt
$(LTM_TOP_BUILD)/scan_chains.tsv: $(LTM_TOP_BUILD)/3_stitch.odb ;

$(LTM_TOP_BUILD)/reports/stitch/route_estimate.txt: $(LTM_TOP_BUILD)/3_stitch.odb flow/ltm_top/route_estimate.tcl
	mkdir -p $(@D)
	LTM_TOP_ROUTE_SOURCE=3_stitch LTM_TOP_ROUTE_REPORTS=$(@D) $(call ltm_top_stage,route_estimate,4_stitch_route_estimate)
	tail -4 $@

# picture of the routed top (M6 and M7 wires over the cells), from the partition's script
.PHONY: ltm_top-image
ltm_top-image: $(LTM_TOP_BUILD)/route.png
$(LTM_TOP_BUILD)/route.png: $(LTM_TOP_BUILD)/6_final.def flow/ltm_pipe/place_image.py
	P=$(FLOW_HOME)/platforms/asap7 && klayout -zz -rd def_path=$< \
	  -rd lef_paths="$$P/lef/asap7_tech_1x_201209.lef $$P/lef/asap7sc7p5t_28_L_1x_220121a.lef $$P/lef/asap7sc7p5t_28_R_1x_220121a.lef $$P/lef/asap7sc7p5t_28_SL_1x_220121a.lef $$P/lef/fakeram_256x128.lef $(abspath $(LTM_TOP_PIPE_FINAL_VIEWS)/ltm_pipe.lef)" \
	  -rd wire_layers="M6 M7" -rd png_path=$@ -r flow/ltm_pipe/place_image.py
