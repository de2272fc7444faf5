# Cells of the top by class
#
# make cell-classes        cells of each stage of the top by class, hold buffers by endpoint
# make cell-classes-fails  the same on a build folder without databases, which must fail

CELLS_TOP_DIR ?= $(TOP)
CELLS_FILE ?= build/ownchecks/cell_classes.txt
.PHONY: cell-classes cell-classes-fails

# The databases are read as they stand, without rebuilding a stage, and a
# missing one fails the script
cell-classes: THREADS = 4
cell-classes:
	@mkdir -p $(dir $(CELLS_FILE)) build/ownchecks/logs
	TOP_DIR=$(CELLS_TOP_DIR) CELLS_FILE=$(CELLS_FILE) \
	$(PNR_RUN) scripts/cell_classes.tcl 2>&1 | tee build/ownchecks/logs/cell_classes.log

# An empty folder stands in for a build without its databases
cell-classes-fails: THREADS = 4
cell-classes-fails:
	@mkdir -p build/ownchecks/fails/no_databases
	@echo "=== cell_classes on a folder without databases"
	@if TOP_DIR=build/ownchecks/fails/no_databases CELLS_FILE=build/ownchecks/fails/cell_classes.txt \
	    $(PNR_RUN) scripts/cell_classes.tcl > build/ownchecks/fails/cell_classes.log 2>&1; then \
	    echo "cell_classes passed a folder without databases"; exit 1; \
	fi
	@grep -E '^FAIL ' build/ownchecks/fails/cell_classes.log
	@grep -qE '^FAIL  cell_classes: missing .*/place\.odb' build/ownchecks/fails/cell_classes.log
	@echo "=== cell_classes failed as it must"
