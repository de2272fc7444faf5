# Tool commands of the flow

THREADS ?= 8

# Synthesis, with its script, which reads the level's settings
SYNTH_RUN = gatesyn tools/synth.tcl

# Floorplan, power grid, scan, placement and clock tree
PNR_RUN = laypnr -threads $(THREADS) -no_init -no_splash -exit

# Pictures, which the layout tool does not draw
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -no_splash -exit

# GDS merge, in KLayout's Python module
PYTHON_EXE ?= python3
GDS_MERGE_RUN = $(PYTHON_EXE) scripts/merge_gds.py

# Plain Tcl for reports
TCL_RUN = tclsh

# Versions, which count among the inputs of every stage
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)
