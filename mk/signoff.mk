# Sign-off
#
# make signoff            the sign-off command in full on the bank, then the top, then the own checks
# make signoff-scripts    the own checks alone, on the layouts already built
# make release            the sign-off command with the release bars, bank then top, each in build/signoff_release
# make signoff-fails      each own check on a faulty case, which must fail
# make clock-parasitics   the clock nets in both extractions, a report for the run records
# make clock-budget       core_clk's arrivals by tree level on both extractions, a report
# make ci-slvt            SLVT share of the placed levels
# make ci-utilization     flat utilization of the placed levels
# make ci-own-fails       the own checks that need no layout, on faulty cases

OWN_DIR := build/ownchecks
OWN_THREADS := 4
# The whole runs use the thread counts of the recorded runs: four for the
# bank, eight for the top
SIGNOFF_BANK_THREADS := 4
SIGNOFF_TOP_THREADS := 8
RELEASE_DIR := build/signoff_release
SIGNOFF_LOCK := /var/cache/fwc/signoff.lock
OWN_BANK_DIR ?= build/flow/bank
OWN_TOP_DIR ?= build/flow/top
OWN_CORNERS := ss tt ff
OWN_MODES := func shift
PENDING := signoff/pending

.PHONY: signoff signoff-bank signoff-top release release-bank release-top signoff-scripts signoff-fails ci-slvt ci-utilization ci-own-fails

# Every own check runs with four threads
signoff-scripts signoff-fails: THREADS = $(OWN_THREADS)

# The whole run, bank first. Every step runs, so that one failure does not
# hide the others, and the last line counts those that failed.
signoff:
	@failed=0; \
	for step in signoff-bank signoff-top signoff-scripts; do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then \
	        echo "=== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	    fi; \
	done; \
	test $$failed -eq 0

# One whole run at a time on the machine, under its lock
signoff-bank: $(OWN_BANK_DIR)/final.def $(OWN_BANK_DIR)/final.gds
	mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK) signoff run -j $(SIGNOFF_BANK_THREADS) signoff/fwc_bank.toml

# The top's run compares the committed hand-off views with fresh ones
signoff-top: $(OWN_TOP_DIR)/final.def $(OWN_TOP_DIR)/final.gds $(OWN_BANK_DIR)/views/fwc_bank.lef \
    $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT))
	mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK) signoff run -j $(SIGNOFF_TOP_THREADS) signoff/fwc_top.toml -D bank_views=$(OWN_BANK_DIR)/views

# The release bars on the same layouts, each level in a folder of its own so
# that the whole runs' reports stay in build/signoff. The top's levels check
# reads the bank's whole run there.
release:
	@failed=0; \
	for step in release-bank release-top; do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then \
	        echo "=== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	    fi; \
	done; \
	test $$failed -eq 0

release-bank: $(OWN_BANK_DIR)/final.def $(OWN_BANK_DIR)/final.gds
	mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK) signoff run -j $(SIGNOFF_BANK_THREADS) signoff/fwc_bank.toml --release --out $(RELEASE_DIR)/fwc_bank

release-top: $(OWN_TOP_DIR)/final.def $(OWN_TOP_DIR)/final.gds $(OWN_BANK_DIR)/views/fwc_bank.lef \
    $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT))
	mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK) signoff run -j $(SIGNOFF_TOP_THREADS) signoff/fwc_top.toml -D bank_views=$(OWN_BANK_DIR)/views \
	    --release --out $(RELEASE_DIR)/fwc_top

# Own checks
# The flat checks run in one session for each mode and corner. The Gray
# buses are judged in the functional mode only. Each flat check runs twice:
# on the flow's parasitics, and on those that the whole sign-off runs
# extracted, with keys tagged signoff_spef. Both must pass.
OWN_SESSIONS := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),flat_timing:$(mode):$(corner) clock_tree:$(mode):$(corner))) \
    $(foreach corner,$(OWN_CORNERS),gray_bus:func:$(corner))
OWN_SIGNOFF_SPEF := $(OWN_DIR)/results/signoff_spef
OWN_RESULTS := $(foreach session,$(OWN_SESSIONS),$(OWN_DIR)/results/$(subst :,_,$(session)).txt \
        $(OWN_SIGNOFF_SPEF)/$(subst :,_,$(session)).txt) \
    $(addprefix $(OWN_DIR)/results/,slvt.txt utilization.txt ir_drop.txt gray_bus_report.txt netlists.txt)
OWN_LAYOUTS := BANK_DIR=$(OWN_BANK_DIR) TOP_DIR=$(OWN_TOP_DIR) \
    BANK_DEF=$(OWN_BANK_DIR)/final.def TOP_DEF=$(OWN_TOP_DIR)/final.def \
    BANK_REPORT=build/signoff/fwc_bank/report.json TOP_REPORT=build/signoff/fwc_top/report.json
OWN_PARASITICS := flow:: \
    signoff_spef:build/signoff/fwc_top/parasitics:build/signoff/fwc_bank/parasitics

# The netlist simulations read the final databases, which are the netlists
# handed off, in a folder of their own
OWN_VERIF_DIR := $(OWN_DIR)/verif
OWN_NETLISTS := VERIF_DIR=$(OWN_VERIF_DIR) VERIF_BANK_DB=$(OWN_BANK_DIR)/final.odb VERIF_TOP_DB=$(OWN_TOP_DIR)/final.odb

signoff-scripts:
	@rm -rf $(OWN_DIR)/results
	@mkdir -p $(OWN_DIR)/results $(OWN_SIGNOFF_SPEF) $(OWN_DIR)/logs
	@for parasitics in $(OWN_PARASITICS); do \
	    IFS=: read tag top_spef bank_spef <<< "$$parasitics"; \
	    if [ $$tag = flow ]; then tag=; out=$(OWN_DIR)/results; else out=$(OWN_SIGNOFF_SPEF); fi; \
	    for session in $(OWN_SESSIONS); do \
	        IFS=: read script mode corner <<< "$$session"; \
	        echo "=== $$script, $$mode mode, $$corner corner, parasitics: $${top_spef:-flow}"; \
	        MODE=$$mode CORNER=$$corner $(OWN_LAYOUTS) TOP_PARASITICS=$$top_spef BANK_PARASITICS=$$bank_spef \
	        KEY_TAG=$$tag PENDING_FILE=$(PENDING) RESULTS_FILE=$$out/$${script}_$${mode}_$$corner.txt \
	        $(PNR_RUN) scripts/$$script.tcl 2>&1 | tee $(OWN_DIR)/logs/$${tag:-flow}_$${script}_$${mode}_$$corner.log || true; \
	    done; \
	done
	@for script in slvt_share:slvt ir_drop_sum:ir_drop; do \
	    IFS=: read file name <<< "$$script"; \
	    echo "=== $$name"; \
	    $(OWN_LAYOUTS) PENDING_FILE=$(PENDING) RESULTS_FILE=$(OWN_DIR)/results/$$name.txt \
	    $(TCL_RUN) scripts/$$file.tcl 2>&1 | tee $(OWN_DIR)/logs/$$name.log || true; \
	done
	@echo "=== utilization"
	@$(OWN_LAYOUTS) BANK_DEF=$(OWN_BANK_DIR)/place.def TOP_DEF=$(OWN_TOP_DIR)/place.def \
	    ROUTED_BANK_DEF=$(OWN_BANK_DIR)/final.def ROUTED_TOP_DEF=$(OWN_TOP_DIR)/final.def \
	    PENDING_FILE=$(PENDING) RESULTS_FILE=$(OWN_DIR)/results/utilization.txt \
	    $(TCL_RUN) scripts/flat_utilization.tcl 2>&1 | tee $(OWN_DIR)/logs/utilization.log || true
	@echo "=== Gray bus report"
	@if $(TCL_RUN) scripts/gray_bus_table.tcl $(OWN_DIR)/gray_bus_report.rst "$(OWN_TOP_DIR) and $(OWN_BANK_DIR)" \
	    $(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/results/gray_bus_$(corner).tsv); then \
	    printf 'pass\tgray_bus/report\twritten to %s\n' $(OWN_DIR)/gray_bus_report.rst > $(OWN_DIR)/results/gray_bus_report.txt; \
	else \
	    printf 'FAIL\tgray_bus/report\tnot written\n' > $(OWN_DIR)/results/gray_bus_report.txt; \
	fi
	@echo "=== Scan shift and four-state reset on the final netlists"
	@rm -rf $(OWN_VERIF_DIR)
	@for step in scan_shift/bank:scan-shift-bank scan_shift/top:scan-shift-top xcheck/netlist:xcheck-netlist; do \
	    IFS=: read key target <<< "$$step"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target $(OWN_NETLISTS) \
	        > $(OWN_DIR)/logs/$$target.log 2>&1; then state=pass; else state=FAIL; fi; \
	    last=$$(grep -E '^(SCAN|XCHECK) (PASS|FAIL)' $(OWN_DIR)/logs/$$target.log | tail -1); \
	    printf '%s\t%s\t%s (make %s)\n' $$state $$key "$${last:-no verdict line}" $$target | tee -a $(OWN_DIR)/results/netlists.txt; \
	done
	@echo "=== Verdict"
	@$(TCL_RUN) scripts/own_summary.tcl $(PENDING) $(OWN_RESULTS)

# The clock nets' resistance and capacitance in the flow's extraction and
# in sign-off's, at SS, and the hand calculation of the trunk's resistance
# from the DEF, as a report for the run records. It needs the whole runs'
# parasitics.
CLOCK_PARASITICS := $(OWN_DIR)/clock_parasitics.txt
KIT_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TRUNK_NETS := core_clk_root_clock core_clk_trunk1_clock core_clk_h_clock core_clk_h01_clock core_clk_h0111_clock

.PHONY: clock-parasitics
clock-parasitics:
	@mkdir -p $(OWN_DIR)
	@{ for level in bank:$(OWN_BANK_DIR):fwc_bank:. top:$(OWN_TOP_DIR):fwc_top:'^(core_clk_|branch_|leaf_)'; do \
	    IFS=: read name dir run nets <<< "$$level"; \
	    echo "=== $$name clock nets, flow against sign-off at SS"; \
	    $(PYTHON_EXE) scripts/spef_compare.py --def $$dir/final.def --nets "$$nets" --show 20 \
	        flow=$$dir/final_ss.spef signoff=build/signoff/$$run/parasitics/SS.spef || true; \
	done; \
	echo "=== Trunk and H-tree nets of the top, from the DEF"; \
	$(PYTHON_EXE) scripts/net_resistance.py --def $(OWN_TOP_DIR)/final.def --tech-lef $(KIT_TECH_LEF) --rc $(KIT_RC) \
	    --spef flow=$(OWN_TOP_DIR)/final_ss.spef --spef signoff=build/signoff/fwc_top/parasitics/SS.spef $(TRUNK_NETS) || true; \
	} 2>&1 | tee $(CLOCK_PARASITICS)

# The core_clk tree's arrivals level by level, on both extractions at each
# corner, as a report for the run records
CLOCK_BUDGET_DIR := $(OWN_DIR)/clock_budget

.PHONY: clock-budget
clock-budget: THREADS = $(OWN_THREADS)
clock-budget:
	@mkdir -p $(CLOCK_BUDGET_DIR)
	@for parasitics in $(OWN_PARASITICS); do \
	    IFS=: read tag top_spef bank_spef <<< "$$parasitics"; \
	    for corner in $(OWN_CORNERS); do \
	        echo "=== core_clk budget, $$corner corner, parasitics: $${top_spef:-flow}"; \
	        MODE=func CORNER=$$corner $(OWN_LAYOUTS) TOP_PARASITICS=$$top_spef BANK_PARASITICS=$$bank_spef \
	        PENDING_FILE=/dev/null RESULTS_FILE=$(CLOCK_BUDGET_DIR)/$${tag:-flow}_$$corner.txt \
	        $(PNR_RUN) scripts/clock_budget.tcl 2>&1 | tee $(CLOCK_BUDGET_DIR)/$${tag:-flow}_$$corner.log \
	        | grep -v '^pass' | grep -A13 'core_clk at' || exit 1; \
	    done; \
	done

# Faulty cases
# Each check runs on a case of tests/cases and must end with the failures
# named here. The flat cases need a layout of both levels.
own_fails = $(OWN_DIR)/fails

# Run one check on a case: $(1) name, $(2) command, $(3) lines that must appear
define own_fail_case
	@echo "=== $(1) on a faulty case"
	@mkdir -p $(own_fails)
	@if $(2) > $(own_fails)/$(1).log 2>&1; then \
	    echo "The check passed the faulty case $(1)"; exit 1; \
	fi
	@grep -E '^(FAIL|pass|open) |FAILED' $(own_fails)/$(1).log | cut -c1-160
	@for line in $(3); do \
	    grep -qE "$$line" $(own_fails)/$(1).log || { echo "No line matching $$line in $(own_fails)/$(1).log"; exit 1; }; \
	done
	@echo "=== $(1) failed as it must"
endef

flat_case = MODE=func CORNER=ss BANK_DIR=$(OWN_BANK_DIR) TOP_DIR=$(OWN_TOP_DIR) PENDING_FILE=/dev/null \
    RESULTS_FILE=$(own_fails)/$(1).txt $(2) $(PNR_RUN) scripts/$(3).tcl
cells_case = BANK_DEF=tests/cases/cells_bank.def TOP_DEF=tests/cases/cells_top.def PENDING_FILE=/dev/null \
    RESULTS_FILE=$(own_fails)/$(1).txt $(TCL_RUN) scripts/$(2).tcl

signoff-fails: ci-own-fails
	$(call own_fail_case,flat_timing,$(call flat_case,flat_timing,CHECK_EDITS=tests/cases/flat_timing_slow_bank_cell.tcl,flat_timing),\
	    '^FAIL  flat_timing/func/ss/core_clk/setup +WNS -[0-9]{4}')
	$(call own_fail_case,clock_tree,$(call flat_case,clock_tree,CHECK_EDITS=tests/cases/clock_tree_slow_macro_clock.tcl,clock_tree),\
	    '^FAIL  clock_tree/func/ss/core_clk/insertion +[0-9]{4}\.[0-9] ps at .*macro/clk')
	$(call own_fail_case,clock_slew,$(call flat_case,clock_slew,SDC_FILE=tests/cases/clock_slew_limit.sdc,clock_tree),\
	    '^FAIL  clock_tree/func/ss/slew ')
	$(call own_fail_case,gray_bus,$(call flat_case,gray_bus,CHECK_EDITS=tests/cases/gray_bus_slow_bit.tcl,gray_bus),\
	    '^FAIL  gray_bus/ss/g_lane.1.\.u_lane_rx\.write_pointer_sync/spread' \
	    '^FAIL  gray_bus/ss/g_lane.1.\.u_lane_rx\.write_pointer_sync/delay')

# Cheap checks for CI, on the placed levels
CI_STEPS += slvt utilization own-fails

ci-slvt:
	@mkdir -p $(CI_DIR)
	BANK_DEF=$(PLACED_BANK) TOP_DEF=$(PLACED_TOP) PENDING_FILE=$(PENDING) RESULTS_FILE=$(CI_DIR)/own/slvt.txt \
	    $(TCL_RUN) scripts/slvt_share.tcl

ci-utilization:
	@mkdir -p $(CI_DIR)
	BANK_DEF=$(PLACED_BANK) TOP_DEF=$(PLACED_TOP) PENDING_FILE=$(PENDING) RESULTS_FILE=$(CI_DIR)/own/utilization.txt \
	    $(TCL_RUN) scripts/flat_utilization.tcl

ci-own-fails:
	$(call own_fail_case,slvt,$(call cells_case,slvt,slvt_share),'^FAIL  slvt/bank ' '^FAIL  slvt/flat ')
	$(call own_fail_case,utilization,$(call cells_case,utilization,flat_utilization),'^FAIL  utilization/flat ')
	$(call own_fail_case,ir_drop,BANK_REPORT=tests/cases/ir_report_bank.json TOP_REPORT=tests/cases/ir_report_top.json \
	    PENDING_FILE=/dev/null RESULTS_FILE=$(own_fails)/ir_drop.txt $(TCL_RUN) scripts/ir_drop_sum.tcl,\
	    '^FAIL  ir_drop/VDD ' '^pass  ir_drop/VSS ')
	$(call own_fail_case,missing_layout,MODE=func CORNER=ss BANK_DIR=tests/cases TOP_DIR=tests/cases \
	    RESULTS_FILE=$(own_fails)/missing_layout.txt $(TCL_RUN) scripts/flat_timing.tcl,\
	    '^FAIL  flat_timing: missing tests/cases/final.v')
