# Four-state simulation of the testbench

SIM = poppy
SIM_THREADS = 4
SEED ?= 1
BENCH_TOP ?= fwc_tb

# One run: compile and simulate in four states, exit 1 on $error or $fatal
bench-run:
	$(SIM) sim $(BENCH_FILES) $(DESIGN_FILES) --top $(BENCH_TOP) --seed $(SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(RUN_ARGS)

.PHONY: bench-run
