# Random gaps on all four halo links and random output backpressure, bit for bit against the
# model: the bench at each seed on the RTL, then on the final netlists of both levels.
# The netlists are read as they are and never rebuilt from here.
RESULT_OUT ?= build/results
RANDOM_SEEDS ?= 1 2 3 4
RANDOM_GATE_SEEDS ?= 1 2 3 4
RANDOM_PLUSARGS ?=
LANE_NETLIST ?= $(OUT)/lane/final/lane.v
SPE_NETLIST ?= $(OUT)/spe/final/spe.v

.PHONY: result-random
result-random:
	RESULT_OUT=$(RESULT_OUT) SEEDS="$(RANDOM_SEEDS)" GATE_SEEDS="$(RANDOM_GATE_SEEDS)" PLUSARGS="$(RANDOM_PLUSARGS)" \
	  LANE_NETLIST=$(LANE_NETLIST) SPE_NETLIST=$(SPE_NETLIST) THREADS=$(NUM_CORES) tests/result_random.sh
