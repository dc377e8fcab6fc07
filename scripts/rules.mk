CHECKS_PIPE_BUILD ?= build/ltm_pipe
CHECKS_TOP_BUILD ?= build/ltm_top
CHECKS_THREADS ?= $(or $(NUM_THREADS),4)
CHECKS_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, the views the flows time with
CHECKS_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
  --lib '$(CHECKS_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*')) --lib $(CHECKS_NLDM)/fakeram_256x128.lib

# the latest database of each level; the last name stands in when none exists, so the check fails on it
CHECKS_TREE_STAGES = 6_final.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb 4_1_cts.odb
checks_latest = $(or $(firstword $(wildcard $(addprefix $(1)/,$(2)))),$(1)/$(lastword $(2)))
CHECKS_PIPE_PLACED = $(call checks_latest,$(CHECKS_PIPE_BUILD),$(CHECKS_TREE_STAGES) 3_stitch.odb 3_place.odb)
CHECKS_TOP_PLACED = $(call checks_latest,$(CHECKS_TOP_BUILD),$(CHECKS_TREE_STAGES) 3_place.odb)
CHECKS_PIPE_TREE = $(call checks_latest,$(CHECKS_PIPE_BUILD),$(CHECKS_TREE_STAGES))
CHECKS_TOP_TREE = $(call checks_latest,$(CHECKS_TOP_BUILD),$(CHECKS_TREE_STAGES))

# a database straight after the tree has no routes yet: the check routes it globally itself, keeping a
# quarter of each layer free as the flows do
checks_route = $(if $(filter %/4_cts.odb %/4_1_cts.odb,$(1)),--route --adjustment 0.25)

.PHONY: reset-xcheck reset-xcheck-netlist slvt-share-pipe slvt-share-top trunk-share-pipe trunk-share-top

reset-xcheck:
	python3 scripts/reset_xcheck.py

# the synthesized top with the partition's RTL, gate models from the kit; no prerequisite, so the check
# never starts a synthesis: the script refuses a missing netlist or one older than the RTL
reset-xcheck-netlist:
	python3 scripts/reset_xcheck.py --netlist $(CHECKS_TOP_BUILD)/1_synth.v --out build/checks/reset_xcheck_netlist

slvt-share-pipe:
	python3 scripts/slvt_share.py $(CHECKS_PIPE_PLACED)

slvt-share-top:
	python3 scripts/slvt_share.py $(CHECKS_TOP_PLACED)

trunk-share-pipe:
	python3 scripts/trunk_share.py $(CHECKS_PIPE_TREE) $(call checks_route,$(CHECKS_PIPE_TREE)) \
	  --layers M5 M6 --signal-layers M2-M6 --sdc constraints/ltm_pipe_func.sdc $(CHECKS_LIBS) \
	  --threads $(CHECKS_THREADS)

trunk-share-top:
	python3 scripts/trunk_share.py $(CHECKS_TOP_TREE) $(call checks_route,$(CHECKS_TOP_TREE)) \
	  --layers M6 M7 --signal-layers M2-M7 --sdc constraints/ltm_top_func.sdc $(CHECKS_LIBS) \
	  --lib $(CHECKS_PIPE_BUILD)/views/ltm_pipe_SS.lib --partition ltm_pipe --threads $(CHECKS_THREADS)

# n-wells against taps through both levels, in place of sign-off's well check, which counts the
# partition's n-wells but not its taps; no prerequisite, so the check never starts a GDS run
.PHONY: well-taps-pipe well-taps-top well-taps-fails
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)

well-taps-pipe:
	$(CHECKS_PYTHON) scripts/well_taps.py $(CHECKS_PIPE_BUILD)/6_final.gds

well-taps-top:
	$(CHECKS_PYTHON) scripts/well_taps.py $(CHECKS_TOP_BUILD)/6_final.gds

well-taps-fails:
	$(CHECKS_PYTHON) tests/well_taps_fails.py --work build/checks/well_taps_fails \
	  $(if $(wildcard $(CHECKS_TOP_BUILD)/6_final.gds),--gds $(CHECKS_TOP_BUILD)/6_final.gds)
