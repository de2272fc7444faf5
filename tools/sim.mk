# Four-state simulation of the testbench

SIM = poppy
SIM_THREADS = 4
SEED ?= 1

# One run: compile and simulate in four states, exit 1 on $error or $fatal
bench-run:
	$(SIM) sim $(BENCH_FILES) $(DESIGN_FILES) --top fwc_tb --seed $(SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(RUN_ARGS)

.PHONY: bench-run
