export DESIGN_NAME = ltm_top
export DESIGN_NICKNAME = ltm_top
export PLATFORM = asap7

LTM_TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
# the package goes first because the other files import it; make passes the list from design.json
export VERILOG_FILES ?= $(LTM_TOP_ROOT)/rtl/ltm_pkg.sv \
  $(filter-out %/ltm_pkg.sv,$(sort $(wildcard $(LTM_TOP_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LTM_TOP_ROOT)/constraints/ltm_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# the partitions are placed as hardened blocks
export SYNTH_BLACKBOXES = ltm_pipe

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# slow corner, LVT flops and clock buffers, no adder cells
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(LTM_TOP_ROOT)/flow/ltm_top/synth_canonicalize.tcl
