export DESIGN_NAME = ltm_pipe
export PLATFORM = asap7

LTM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# the partition's RTL as listed for sign-off
LTM_PIPE_DESIGN := $(LTM_ROOT)/designs/ltm_pipe.json
export VERILOG_FILES ?= $(addprefix $(LTM_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(LTM_PIPE_DESIGN)'))['files']))"))
export SDC_FILE = $(LTM_ROOT)/constraints/ltm_pipe_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# slow corner; LVT first gives the flops, SLVT last keeps its share low
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and yosys's own abc pass give slow arithmetic. The
# "area" ABC script maps for delay against the clock period: after placement it met the
# partition's internal paths, which the speed script missed by up to 105 ps, for 15% more
# cell area and about 19% SLVT.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
