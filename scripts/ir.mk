IR_TOP_BUILD ?= build/ltm_top
IR_PIPE_VIEWS ?= build/ltm_pipe/views
IR_OUT ?= build/checks/ir_partitions
IR_THREADS ?= 3
IR_LIMIT_PERCENT ?= 2.5
# the partition's cells lie up to its own 0.5% below its pins
IR_PIN_LIMIT_PERCENT ?= 2.0
IR_ACTIVITY ?= 0.1
# the partition's own sign-off figure at TT, used while its Liberty view carries no power
IR_PIPE_POWER ?= 0.0617

.PHONY: ir-partitions ir-partitions-fails

# Static IR drop of the top in place of sign-off's, whose analysis ties each partition's whole current
# to one node in the middle of its pins. No prerequisites, so the check never starts a flow run; the
# top's parasitics are used when they exist.
ir-partitions:
	mkdir -p $(IR_OUT)
	set -o pipefail; PG_ODB=$(IR_TOP_BUILD)/6_final.odb PG_SDC=constraints/ltm_top_func.sdc \
	  PG_SPEF=$(wildcard $(IR_TOP_BUILD)/spef/6_final.spef) PG_PARTITION_LIB=$(IR_PIPE_VIEWS)/ltm_pipe_TT.lib \
	  PG_PARTITION_MASTER=ltm_pipe PG_PARTITION_POWER=$(IR_PIPE_POWER) PG_ACTIVITY=$(IR_ACTIVITY) PG_OUT=$(IR_OUT) \
	  openroad -no_init -no_splash -threads $(IR_THREADS) -exit flow/common/pg_network.tcl \
	  | tee $(IR_OUT)/pg_network.log
	set -o pipefail; OMP_NUM_THREADS=$(IR_THREADS) OPENBLAS_NUM_THREADS=$(IR_THREADS) \
	  python3 scripts/ir_partitions.py $(IR_OUT) --limit-percent $(IR_LIMIT_PERCENT) --pin-limit-percent $(IR_PIN_LIMIT_PERCENT) | tee $(IR_OUT)/ir_partitions.log

# the check must fail on bad inputs; with the networks of a run of ir-partitions, on those too
ir-partitions-fails:
	mkdir -p build/checks
	set -o pipefail; OMP_NUM_THREADS=$(IR_THREADS) OPENBLAS_NUM_THREADS=$(IR_THREADS) \
	  python3 tests/ir_partitions_fails.py --work build/checks/ir_partitions_fails \
	  $(if $(wildcard $(IR_OUT)/geometry.txt),--networks $(IR_OUT)) | tee build/checks/ir_partitions_fails.log
