# Tool commands of the netlist and four-state checks

VERIF_THREADS ?= 4

# Simulation in four states, exit 1 on $error or $fatal:
# $(call four_state_run,TOP,FILES,PLUSARGS,DEFINES)
four_state_run = poppy sim $(2) --top $(1) $(addprefix -D,$(4)) --threads $(VERIF_THREADS) --build-threads $(VERIF_THREADS) $(3)

# The same on a netlist with the kit's cell models, without their timing
netlist_run = poppy sim $(2) --top $(1) $(addprefix -D,$(4)) -nospecify --threads $(VERIF_THREADS) --build-threads $(VERIF_THREADS) $(3)

# Equivalence of a netlist with the RTL, exit 0 only on a proof:
# $(call equiv_run,WORK_DIR,TOP,NETLIST,HINTS_DIR,CLOCKS,RESETS,RTL_FILES)
# The top's flash port reads its seven-entry drain buffer with a three-bit
# index, which the reference gives as X past the end, so there an X of the
# RTL may match any value.
equiv_run = EQUIV_THREADS=$(VERIF_THREADS) EQUIV_GOLDEN_X=$(if $(filter fwc_bank,$(2)),free,dont_care) \
    tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(7)
