SCAN_FLUSH_BUILD ?= $(BUILD)/scan_flush
SCAN_FLUSH_PIPE_NETLIST ?= build/ltm_pipe/views/ltm_pipe.v
SCAN_FLUSH_PIPE_CHAINS ?= build/ltm_pipe/scan_chains.tsv
SCAN_FLUSH_TOP_NETLIST ?= build/ltm_top/6_final.v
SCAN_FLUSH_TOP_CHAINS ?= build/ltm_top/scan_chains.tsv
SCAN_FLUSH_CUT_CHAIN ?= 2

.PHONY: scan-flush-pipe scan-flush-top scan-flush-fails

# No prerequisites, so a flush never starts a flow run. The script fails on a netlist or table
# that is not there.
scan-flush-pipe:
	mkdir -p $(SCAN_FLUSH_BUILD)/pipe
	set -o pipefail; TMPDIR=/tmp python3 scripts/scan_flush.py $(SCAN_FLUSH_PIPE_NETLIST) $(SCAN_FLUSH_PIPE_CHAINS) \
	  --work $(SCAN_FLUSH_BUILD)/pipe | tee $(SCAN_FLUSH_BUILD)/pipe.log

# the top's own chains and every partition chain from the top's ports, both netlists together
scan-flush-top:
	mkdir -p $(SCAN_FLUSH_BUILD)/top
	set -o pipefail; TMPDIR=/tmp python3 scripts/scan_flush.py $(SCAN_FLUSH_TOP_NETLIST) $(SCAN_FLUSH_TOP_CHAINS) \
	  --top ltm_top --block $(SCAN_FLUSH_PIPE_NETLIST) $(SCAN_FLUSH_PIPE_CHAINS) \
	  --work $(SCAN_FLUSH_BUILD)/top | tee $(SCAN_FLUSH_BUILD)/top.log

# the flush must fail on a cut chain, a chain left out of the table and missing inputs
scan-flush-fails:
	mkdir -p $(SCAN_FLUSH_BUILD)/fails
	set -o pipefail; TMPDIR=/tmp python3 tests/scan_flush_fails.py $(SCAN_FLUSH_PIPE_NETLIST) $(SCAN_FLUSH_PIPE_CHAINS) \
	  --chain $(SCAN_FLUSH_CUT_CHAIN) --work $(SCAN_FLUSH_BUILD)/fails | tee $(SCAN_FLUSH_BUILD)/fails.log
