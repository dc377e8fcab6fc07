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
  ltm_pipe-views ltm_pipe-image ltm_pipe-clean FORCE

# ltm_pipe-place includes the checks, so that a run through placement fails on them
ltm_pipe: ltm_pipe-place ltm_pipe-check ltm_pipe-views ltm_pipe-image
ltm_pipe-synth: $(LTM_PIPE_BUILD)/1_synth.v
ltm_pipe-floorplan: $(LTM_PIPE_BUILD)/2_pdn.odb
ltm_pipe-place: $(LTM_PIPE_BUILD)/3_place.odb ltm_pipe-report
ltm_pipe-report: $(LTM_PIPE_BUILD)/reports/report_func.ok $(LTM_PIPE_BUILD)/reports/report_shift.ok
ltm_pipe-check: $(LTM_PIPE_BUILD)/reports/check_floorplan.ok
ltm_pipe-views: $(LTM_PIPE_BUILD)/views/ltm_pipe.lef $(LTM_PIPE_BUILD)/views/ltm_pipe_SS.lib \
  $(LTM_PIPE_BUILD)/views/ltm_pipe_TT.lib $(LTM_PIPE_BUILD)/views/ltm_pipe_FF.lib
ltm_pipe-image: $(LTM_PIPE_BUILD)/place.png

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

# timing views, one corner a session
$(LTM_PIPE_BUILD)/stamps/views: $(LTM_PIPE_BUILD)/3_place.odb flow/ltm_pipe/views.tcl \
  $(LTM_PIPE_SETTINGS) $(LTM_PIPE_TIMING) FORCE
	@$(LTM_PIPE_STAMP)

$(LTM_PIPE_BUILD)/views/ltm_pipe_SS.lib $(LTM_PIPE_BUILD)/views/ltm_pipe.lef &: $(LTM_PIPE_BUILD)/stamps/views
	LTM_PIPE_CORNER=WC $(LTM_PIPE_OPENROAD) flow/ltm_pipe/views.tcl > $(LTM_PIPE_BUILD)/logs/4_views_SS.log 2>&1 \
	  || { tail -30 $(LTM_PIPE_BUILD)/logs/4_views_SS.log; exit 1; }

$(LTM_PIPE_BUILD)/views/ltm_pipe_TT.lib: $(LTM_PIPE_BUILD)/stamps/views
	LTM_PIPE_CORNER=TC $(LTM_PIPE_OPENROAD) flow/ltm_pipe/views.tcl > $(LTM_PIPE_BUILD)/logs/4_views_TT.log 2>&1 \
	  || { tail -30 $(LTM_PIPE_BUILD)/logs/4_views_TT.log; exit 1; }

$(LTM_PIPE_BUILD)/views/ltm_pipe_FF.lib: $(LTM_PIPE_BUILD)/stamps/views
	LTM_PIPE_CORNER=BC $(LTM_PIPE_OPENROAD) flow/ltm_pipe/views.tcl > $(LTM_PIPE_BUILD)/logs/4_views_FF.log 2>&1 \
	  || { tail -30 $(LTM_PIPE_BUILD)/logs/4_views_FF.log; exit 1; }

# placement picture
$(LTM_PIPE_BUILD)/stamps/image: $(LTM_PIPE_BUILD)/3_place.odb flow/ltm_pipe/image.tcl flow/ltm_pipe/place_image.py \
  $(LTM_PIPE_SETTINGS) FORCE
	@$(LTM_PIPE_STAMP)

$(LTM_PIPE_BUILD)/place.png: $(LTM_PIPE_BUILD)/stamps/image
	$(LTM_PIPE_OPENROAD) flow/ltm_pipe/image.tcl > $(LTM_PIPE_BUILD)/logs/4_image.log 2>&1
	. $(LTM_PIPE_VARS).sh && klayout -zz -rd def_path=$(LTM_PIPE_BUILD)/3_place.def \
	  -rd lef_paths="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" -rd png_path=$@ -r flow/ltm_pipe/place_image.py
