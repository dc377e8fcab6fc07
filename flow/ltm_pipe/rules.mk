LTM_PIPE_BUILD := build/ltm_pipe
LTM_PIPE_ORFS := $(LTM_PIPE_BUILD)/orfs
LTM_PIPE_VARS := $(LTM_PIPE_ORFS)/objects/asap7/ltm_pipe/base/vars
LTM_PIPE_NETLIST := $(LTM_PIPE_ORFS)/results/asap7/ltm_pipe/base/1_2_yosys.v
LTM_PIPE_CORES ?= $(or $(NUM_THREADS),4)
LTM_PIPE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ltm_pipe.json'))['files']))")

# The platform sets DONT_USE_CELLS with '=', so the list is given on make's command line.
# DFFHQx4 has no scan twin.
LTM_PIPE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LTM_PIPE_ORFS_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/ltm_pipe/config.mk WORK_HOME=$(CURDIR)/$(LTM_PIPE_ORFS) \
  NUM_CORES=$(LTM_PIPE_CORES) "DONT_USE_CELLS=$(LTM_PIPE_DONT_USE)" "VERILOG_FILES=$(abspath $(LTM_PIPE_RTL))"

LTM_PIPE_OPENROAD = LTM_PIPE_BUILD=$(LTM_PIPE_BUILD) LTM_PIPE_VARS=$(LTM_PIPE_VARS).tcl \
  NUM_CORES=$(LTM_PIPE_CORES) openroad -no_init -no_splash -threads $(LTM_PIPE_CORES) -exit

LTM_PIPE_SETTINGS := flow/ltm_pipe/settings.tcl $(LTM_PIPE_VARS).tcl
LTM_PIPE_TIMING := $(wildcard constraints/ltm_pipe_*.sdc) flow/common/automotive.tcl flow/common/clock_layers.tcl
LTM_PIPE_STAMP = STAMP_VALUES="$(LTM_PIPE_CORES) $(LTM_PIPE_DONT_USE)" flow/common/stamp.sh $@ $(filter-out FORCE,$^)

.PHONY: ltm_pipe ltm_pipe-synth ltm_pipe-floorplan ltm_pipe-place ltm_pipe-report ltm_pipe-check \
  ltm_pipe-stitch ltm_pipe-cts ltm_pipe-grt ltm_pipe-route ltm_pipe-eco ltm_pipe-eco-hand ltm_pipe-final ltm_pipe-gds ltm_pipe-summary \
  ltm_pipe-views ltm_pipe-views-early ltm_pipe-handoff ltm_pipe-scan-flush ltm_pipe-image ltm_pipe-clean FORCE

# ltm_pipe-place includes the checks, so that a run through placement fails on them
ltm_pipe: ltm_pipe-place ltm_pipe-check ltm_pipe-gds ltm_pipe-handoff ltm_pipe-summary ltm_pipe-scan-flush ltm_pipe-image
ltm_pipe-synth: $(LTM_PIPE_BUILD)/1_synth.v
ltm_pipe-floorplan: $(LTM_PIPE_BUILD)/2_pdn.odb
ltm_pipe-place: $(LTM_PIPE_BUILD)/3_place.odb ltm_pipe-report
ltm_pipe-report: $(LTM_PIPE_BUILD)/reports/report_func.ok $(LTM_PIPE_BUILD)/reports/report_shift.ok
ltm_pipe-check: $(LTM_PIPE_BUILD)/reports/check_floorplan.ok
ltm_pipe-stitch: $(LTM_PIPE_BUILD)/3_stitch.odb
ltm_pipe-cts: $(LTM_PIPE_BUILD)/4_cts.odb
ltm_pipe-grt: $(LTM_PIPE_BUILD)/5_1_grt.odb
ltm_pipe-route: $(LTM_PIPE_BUILD)/5_2_route.odb
ltm_pipe-eco: $(LTM_PIPE_BUILD)/5_3_eco.odb
ltm_pipe-eco-hand: $(LTM_PIPE_BUILD)/5_4_eco.odb
ltm_pipe-final: $(LTM_PIPE_BUILD)/6_final.odb
ltm_pipe-gds: $(LTM_PIPE_BUILD)/6_final.gds
ltm_pipe-summary: $(foreach stage,4_cts 5_1_grt 6_final,$(foreach corner,SS FF,$(LTM_PIPE_BUILD)/reports/summary_$(stage)_$(corner).rpt))
ltm_pipe-views: $(LTM_PIPE_BUILD)/views/ltm_pipe.lef $(LTM_PIPE_BUILD)/views/ltm_pipe_SS.lib \
  $(LTM_PIPE_BUILD)/views/ltm_pipe_TT.lib $(LTM_PIPE_BUILD)/views/ltm_pipe_FF.lib
ltm_pipe-handoff: ltm_pipe-views
ltm_pipe-scan-flush: $(LTM_PIPE_BUILD)/reports/scan_flush.ok
ltm_pipe-image: $(LTM_PIPE_BUILD)/place.png $(LTM_PIPE_BUILD)/route.png

ltm_pipe-clean:
	rm -rf $(LTM_PIPE_BUILD)/*

# synthesis in ORFS; its own make goes by time, so a changed input starts it afresh
$(LTM_PIPE_BUILD)/stamps/synth: $(LTM_PIPE_RTL) designs/ltm_pipe.json flow/ltm_pipe/config.mk FORCE
	@$(LTM_PIPE_STAMP)

$(LTM_PIPE_BUILD)/1_synth.v $(LTM_PIPE_VARS).tcl &: $(LTM_PIPE_BUILD)/stamps/synth
	rm -rf $(LTM_PIPE_ORFS)
	mkdir -p $(LTM_PIPE_BUILD)/logs
	$(LTM_PIPE_ORFS_MAKE) vars > $(LTM_PIPE_BUILD)/logs/1_vars.log 2>&1
	TMPDIR=/tmp $(LTM_PIPE_ORFS_MAKE) $(CURDIR)/$(LTM_PIPE_NETLIST) > $(LTM_PIPE_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(LTM_PIPE_BUILD)/logs/1_synth.log; exit 1; }
	cp $(LTM_PIPE_NETLIST) $(LTM_PIPE_BUILD)/1_synth.v
	cp $(LTM_PIPE_ORFS)/reports/asap7/ltm_pipe/base/synth_stat.txt $(LTM_PIPE_BUILD)/synth_stat.txt
	python3 flow/ltm_pipe/synth_summary.py $(LTM_PIPE_BUILD)/synth_stat.txt | tee $(LTM_PIPE_BUILD)/synth_summary.txt

# one openroad session a stage, each from the database before it
define ltm_pipe_stage
$(LTM_PIPE_BUILD)/stamps/$(1): $(2) flow/ltm_pipe/$(1).tcl $(LTM_PIPE_SETTINGS) $(3) FORCE
	@$$(LTM_PIPE_STAMP)

$(LTM_PIPE_BUILD)/$(4): $(LTM_PIPE_BUILD)/stamps/$(1)
	mkdir -p $(LTM_PIPE_BUILD)/logs
	$$(LTM_PIPE_OPENROAD) flow/ltm_pipe/$(1).tcl > $(LTM_PIPE_BUILD)/logs/$(4:.odb=).log 2>&1 \
	  || { tail -30 $(LTM_PIPE_BUILD)/logs/$(4:.odb=).log; exit 1; }
endef
$(eval $(call ltm_pipe_stage,floorplan,$(LTM_PIPE_BUILD)/1_synth.v,,2_floorplan.odb))
$(eval $(call ltm_pipe_stage,tapcell,$(LTM_PIPE_BUILD)/2_floorplan.odb,,2_tapcell.odb))
$(eval $(call ltm_pipe_stage,pdn,$(LTM_PIPE_BUILD)/2_tapcell.odb,,2_pdn.odb))
$(eval $(call ltm_pipe_stage,scan,$(LTM_PIPE_BUILD)/2_pdn.odb,,3_scan.odb))
$(eval $(call ltm_pipe_stage,place,$(LTM_PIPE_BUILD)/3_scan.odb,$(LTM_PIPE_TIMING),3_place.odb))
$(eval $(call ltm_pipe_stage,stitch,$(LTM_PIPE_BUILD)/3_place.odb,$(LTM_PIPE_TIMING),3_stitch.odb))
$(eval $(call ltm_pipe_stage,cts,$(LTM_PIPE_BUILD)/3_stitch.odb,$(LTM_PIPE_TIMING) flow/ltm_pipe/corners.tcl,4_1_cts.odb))
$(eval $(call ltm_pipe_stage,cts_repair,$(LTM_PIPE_BUILD)/4_1_cts.odb,$(LTM_PIPE_TIMING) flow/ltm_pipe/corners.tcl,4_cts.odb))
$(eval $(call ltm_pipe_stage,grt,$(LTM_PIPE_BUILD)/4_cts.odb,$(LTM_PIPE_TIMING) flow/ltm_pipe/corners.tcl,5_1_grt.odb))
$(eval $(call ltm_pipe_stage,route,$(LTM_PIPE_BUILD)/5_1_grt.odb,,5_2_route.odb))
$(eval $(call ltm_pipe_stage,eco,$(LTM_PIPE_BUILD)/5_2_route.odb,$(LTM_PIPE_BUILD)/spef/5_2_route.spef $(LTM_PIPE_TIMING) flow/ltm_pipe/corners.tcl,5_3_eco.odb))
# The last round upsizes the drivers of the first round's slew misses by hand, read on its
# extraction. (A repair_design round there, with no reach, left 512 routing violations after 64
# iterations: run pipe-eco-2.)
$(eval $(call ltm_pipe_stage,eco_hand,$(LTM_PIPE_BUILD)/5_3_eco.odb,$(LTM_PIPE_BUILD)/spef/5_3_eco.spef $(LTM_PIPE_TIMING) flow/ltm_pipe/corners.tcl,5_4_eco.odb))
$(eval $(call ltm_pipe_stage,final,$(LTM_PIPE_BUILD)/5_4_eco.odb,,6_final.odb))

# the routed wires extracted in a session of their own, as the extraction drops the router's patches
$(LTM_PIPE_BUILD)/spef/%.spef: $(LTM_PIPE_BUILD)/%.odb flow/ltm_pipe/extract.tcl
	LTM_PIPE_STAGE=$* $(LTM_PIPE_OPENROAD) flow/ltm_pipe/extract.tcl > $(LTM_PIPE_BUILD)/logs/$*_extract.log 2>&1 \
	  || { tail -30 $(LTM_PIPE_BUILD)/logs/$*_extract.log; exit 1; }

# the chains' lengths and inversions come with the stitched database, the DEF with the final one
$(LTM_PIPE_BUILD)/scan_chains.tsv: $(LTM_PIPE_BUILD)/3_stitch.odb ;
$(LTM_PIPE_BUILD)/6_final.def: $(LTM_PIPE_BUILD)/6_final.odb ;

# GDS by KLayout with the platform's layer map, cells kept as instances; the technology's
# LEF paths count from the DEF's folder, so its copy is made there
$(LTM_PIPE_BUILD)/klayout.lyt: $(LTM_PIPE_VARS).tcl
	. $(LTM_PIPE_VARS).sh && python3 $$FLOW_HOME/util/generate_klayout_tech.py \
	  --template $$PLATFORM_DIR/KLayout/asap7.lyt --output $@ --reference-dir $(LTM_PIPE_BUILD) \
	  --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

$(LTM_PIPE_BUILD)/6_final.gds: $(LTM_PIPE_BUILD)/6_final.def $(LTM_PIPE_BUILD)/klayout.lyt
	. $(LTM_PIPE_VARS).sh && klayout -zz -rd design_name=ltm_pipe -rd in_def=$< -rd in_files="$$GDS_FILES" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(LTM_PIPE_BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $$FLOW_HOME/util/def2stream.py > $(LTM_PIPE_BUILD)/logs/6_gds.log 2>&1 \
	  || { rm -f $@; tail -30 $(LTM_PIPE_BUILD)/logs/6_gds.log; exit 1; }

# setup, hold, tree and area figures of a stage at one corner, one session each
$(LTM_PIPE_BUILD)/reports/summary_%.rpt: $(LTM_PIPE_BUILD)/stamps/summary
	mkdir -p $(LTM_PIPE_BUILD)/reports
	LTM_PIPE_STAGE=$(subst _$(lastword $(subst _, ,$*)),,$*) LTM_PIPE_CORNER=$(lastword $(subst _, ,$*)) \
	  $(LTM_PIPE_OPENROAD) flow/ltm_pipe/summary.tcl > $(LTM_PIPE_BUILD)/logs/summary_$*.log 2>&1 \
	  || { tail -30 $(LTM_PIPE_BUILD)/logs/summary_$*.log; exit 1; }

$(LTM_PIPE_BUILD)/stamps/summary: $(LTM_PIPE_BUILD)/4_cts.odb $(LTM_PIPE_BUILD)/5_1_grt.odb $(LTM_PIPE_BUILD)/6_final.odb \
  flow/ltm_pipe/summary.tcl flow/ltm_pipe/corners.tcl $(LTM_PIPE_SETTINGS) $(LTM_PIPE_TIMING) FORCE
	@$(LTM_PIPE_STAMP)

# shift through every chain of the final netlist
$(LTM_PIPE_BUILD)/reports/scan_flush.ok: $(LTM_PIPE_BUILD)/views/ltm_pipe.v $(LTM_PIPE_BUILD)/scan_chains.tsv scripts/scan_flush.py
	mkdir -p $(LTM_PIPE_BUILD)/reports
	rm -f $@
	python3 scripts/scan_flush.py $(LTM_PIPE_BUILD)/views/ltm_pipe.v $(LTM_PIPE_BUILD)/scan_chains.tsv \
	  --work $(LTM_PIPE_BUILD)/scan_flush | tee $(LTM_PIPE_BUILD)/logs/scan_flush.log
	touch $@

# checks that fail the run: names that match nothing, unconstrained endpoints, illegal
# placement or macros, unconnected supplies
$(LTM_PIPE_BUILD)/stamps/report: $(LTM_PIPE_BUILD)/3_place.odb flow/ltm_pipe/report.tcl \
  $(LTM_PIPE_SETTINGS) $(LTM_PIPE_TIMING) FORCE
	@$(LTM_PIPE_STAMP)

$(LTM_PIPE_BUILD)/reports/report_%.ok: $(LTM_PIPE_BUILD)/stamps/report
	mkdir -p $(LTM_PIPE_BUILD)/reports
	rm -f $@
	LTM_PIPE_MODE=$* $(LTM_PIPE_OPENROAD) flow/ltm_pipe/report.tcl > $(LTM_PIPE_BUILD)/logs/3_report_$*.log 2>&1 \
	  || { tail -30 $(LTM_PIPE_BUILD)/logs/3_report_$*.log; exit 1; }
	tail -8 $(LTM_PIPE_BUILD)/logs/3_report_$*.log
	touch $@

$(LTM_PIPE_BUILD)/stamps/check: $(LTM_PIPE_BUILD)/3_place.odb scripts/check_floorplan.py flow/ltm_pipe/settings.tcl FORCE
	@$(LTM_PIPE_STAMP)

$(LTM_PIPE_BUILD)/reports/check_floorplan.ok: $(LTM_PIPE_BUILD)/stamps/check
	mkdir -p $(LTM_PIPE_BUILD)/reports
	rm -f $@
	python3 scripts/check_floorplan.py ltm_pipe $(LTM_PIPE_BUILD)/3_place.odb
	touch $@

# hand-off views of the final database, one corner a session: Liberty and SPEF at each, and
# with the slow one the abstract, the netlist and the SDC
$(LTM_PIPE_BUILD)/stamps/views: $(LTM_PIPE_BUILD)/6_final.odb flow/ltm_pipe/views.tcl \
  $(LTM_PIPE_SETTINGS) $(LTM_PIPE_TIMING) FORCE
	@$(LTM_PIPE_STAMP)

$(LTM_PIPE_BUILD)/views/ltm_pipe_SS.lib $(LTM_PIPE_BUILD)/views/ltm_pipe.lef $(LTM_PIPE_BUILD)/views/ltm_pipe.v &: $(LTM_PIPE_BUILD)/stamps/views
	mkdir -p $(LTM_PIPE_BUILD)/views
	LTM_PIPE_CORNER=WC $(LTM_PIPE_OPENROAD) flow/ltm_pipe/views.tcl > $(LTM_PIPE_BUILD)/logs/4_views_SS.log 2>&1 \
	  || { tail -30 $(LTM_PIPE_BUILD)/logs/4_views_SS.log; exit 1; }

$(LTM_PIPE_BUILD)/views/ltm_pipe_TT.lib: $(LTM_PIPE_BUILD)/stamps/views
	LTM_PIPE_CORNER=TC $(LTM_PIPE_OPENROAD) flow/ltm_pipe/views.tcl > $(LTM_PIPE_BUILD)/logs/4_views_TT.log 2>&1 \
	  || { tail -30 $(LTM_PIPE_BUILD)/logs/4_views_TT.log; exit 1; }

$(LTM_PIPE_BUILD)/views/ltm_pipe_FF.lib: $(LTM_PIPE_BUILD)/stamps/views
	LTM_PIPE_CORNER=BC $(LTM_PIPE_OPENROAD) flow/ltm_pipe/views.tcl > $(LTM_PIPE_BUILD)/logs/4_views_FF.log 2>&1 \
	  || { tail -30 $(LTM_PIPE_BUILD)/logs/4_views_FF.log; exit 1; }

# early views of the built tree, for the top's floorplan, placement, tree and route: the same
# abstract, Liberty from estimated wires
$(LTM_PIPE_BUILD)/stamps/views_early: $(LTM_PIPE_BUILD)/4_cts.odb flow/ltm_pipe/views.tcl \
  $(LTM_PIPE_SETTINGS) $(LTM_PIPE_TIMING) flow/ltm_pipe/corners.tcl FORCE
	@$(LTM_PIPE_STAMP)

LTM_PIPE_EARLY = LTM_PIPE_VIEW_SOURCE=4_cts LTM_PIPE_CORNER=$(1) $(LTM_PIPE_OPENROAD) flow/ltm_pipe/views.tcl \
  > $(LTM_PIPE_BUILD)/logs/4_views_early_$(2).log 2>&1 || { tail -30 $(LTM_PIPE_BUILD)/logs/4_views_early_$(2).log; exit 1; }

$(LTM_PIPE_BUILD)/views_early/ltm_pipe_SS.lib $(LTM_PIPE_BUILD)/views_early/ltm_pipe.lef &: $(LTM_PIPE_BUILD)/stamps/views_early
	mkdir -p $(LTM_PIPE_BUILD)/views_early
	$(call LTM_PIPE_EARLY,WC,SS)
$(LTM_PIPE_BUILD)/views_early/ltm_pipe_TT.lib: $(LTM_PIPE_BUILD)/stamps/views_early
	$(call LTM_PIPE_EARLY,TC,TT)
$(LTM_PIPE_BUILD)/views_early/ltm_pipe_FF.lib: $(LTM_PIPE_BUILD)/stamps/views_early
	$(call LTM_PIPE_EARLY,BC,FF)

ltm_pipe-views-early: $(addprefix $(LTM_PIPE_BUILD)/views_early/,ltm_pipe.lef ltm_pipe_SS.lib ltm_pipe_TT.lib ltm_pipe_FF.lib)

# pictures of the placed and the routed partition
$(LTM_PIPE_BUILD)/route.png: $(LTM_PIPE_BUILD)/6_final.def flow/ltm_pipe/place_image.py
	. $(LTM_PIPE_VARS).sh && klayout -zz -rd def_path=$< \
	  -rd lef_paths="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" -rd wire_layers="M6" -rd png_path=$@ -r flow/ltm_pipe/place_image.py

$(LTM_PIPE_BUILD)/stamps/image: $(LTM_PIPE_BUILD)/3_place.odb flow/ltm_pipe/image.tcl flow/ltm_pipe/place_image.py \
  $(LTM_PIPE_SETTINGS) FORCE
	@$(LTM_PIPE_STAMP)

$(LTM_PIPE_BUILD)/place.png: $(LTM_PIPE_BUILD)/stamps/image
	$(LTM_PIPE_OPENROAD) flow/ltm_pipe/image.tcl > $(LTM_PIPE_BUILD)/logs/4_image.log 2>&1
	. $(LTM_PIPE_VARS).sh && klayout -zz -rd def_path=$(LTM_PIPE_BUILD)/3_place.def \
	  -rd lef_paths="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" -rd png_path=$@ -r flow/ltm_pipe/place_image.py
