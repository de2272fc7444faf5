# Continuous integration
#
# make ci                    every step below, with a count of those passed
# make ci-bench-bank         bench of the bank as it stands in the top
# make ci-bench-top          bench of the top
# make ci-flow               both levels through placement, the top through detailed routing
# make ci-route-top          router DRC and slack of the routed top
# make ci-route-fails        the route check on a faulty summary, which must fail
# make ci-early-bank         constraints and taps of the placed bank
# make ci-early-top          constraints and taps of the placed top
# make ci-floorplan-bank     floorplan and scan targets of the placed bank
# make ci-floorplan-top      floorplan and scan targets of the placed top
# make ci-floorplan-fails    the floorplan check on a faulty bank and top, which must fail
# make ci-function-start     coverage and mutants of both levels, in the background
# make ci-function-wait      their results, once they are done
# make ci-scan-shift-*       scan shift through every chain of each placed level, and on a broken chain
# make ci-equiv-*            equivalence of each placed level with its RTL, and of a changed gate
# make ci-xcheck*            four-state reset run of the top, and of a register without reset
# make ci-bench-fails        the bench on the RTL with one fault each, which must fail

CI_DIR := build/ci
CI_THREADS := 8
VERIF_STEPS := scan-shift-bank scan-shift-top scan-shift-fails equiv-bank equiv-fails xcheck xcheck-fails bench-fails
CI_STEPS := function-start bench-bank bench-top flow route-top route-fails early-bank early-top floorplan-bank \
    floorplan-top floorplan-fails $(VERIF_STEPS) function-wait

SIGNOFF_RUN = signoff run -j $(CI_THREADS)
CHECK_RUN = openroad -threads 4 -no_init -no_splash -exit
PLACED_BANK := build/flow/bank/place.def
PLACED_TOP := build/flow/top/place.def
BANK_VIEWS_ROUTED := build/flow/bank/views

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Run every step, so that one failure does not hide the others
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ci-$$step; then \
	        passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bench at both levels, each run with its own folder
ci-bench-bank:
	$(SIGNOFF_RUN) signoff/fwc_bank.toml --only lock,design,bench --out $(CI_DIR)/bank_bench

ci-bench-top:
	$(SIGNOFF_RUN) signoff/fwc_top.toml --only lock,design,bench --out $(CI_DIR)/top_bench

# Flow at full size, the top through detailed routing
ci-flow:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow route-top

# A router DRC violation or negative slack fails unless signoff/pending lists it
ci-route-top:
	$(TCL_RUN) scripts/check_route.tcl top build/flow/top/route.summary signoff/pending

ci-route-fails:
	@echo "Checking a routed summary with DRC violations and negative slack"
	@if $(TCL_RUN) scripts/check_route.tcl top tests/cases/route_bad.summary /dev/null; then \
	    echo "The check passed a faulty route"; exit 1; \
	fi

# Constraints and taps on each placed level. An unconstrained endpoint or a
# constraint that matches nothing fails here.
ci-early-bank:
	$(SIGNOFF_RUN) signoff/fwc_bank.toml --early $(PLACED_BANK) --out $(CI_DIR)/bank_early

# The placed top takes the routed bank's views, as its flow does
ci-early-top:
	$(SIGNOFF_RUN) signoff/fwc_top.toml --early $(PLACED_TOP) -D bank_views=$(BANK_VIEWS_ROUTED) \
	    --out $(CI_DIR)/top_early

# Floorplan and scan targets. An illegal macro or an unconnected supply fails here.
floorplan_check = LEVEL=$(1) PLACED_DEF=$(2) FIGURES_FILE=$(CI_DIR)/floorplan_$(1).figures \
    BANK_FIGURES_FILE=$(CI_DIR)/floorplan_bank.figures BUILD_DIR=build/flow/$(1) \
    SDC_FILE=constraints/fwc_$(1).func.sdc $(3) $(CHECK_RUN) scripts/check_floorplan.tcl

ci-floorplan-bank:
	@mkdir -p $(CI_DIR)
	$(call floorplan_check,bank,$(PLACED_BANK),PENDING_FILE=signoff/pending)

ci-floorplan-top:
	$(call floorplan_check,top,$(PLACED_TOP),PENDING_FILE=signoff/pending)

# The faults in tests/cases/floorplan_bad.tcl must each fail their item
FLOORPLAN_FAULTS := page_buffer_orientation clock_pin keep_outs supplies chains_traced flops_chained
FLOORPLAN_TOP_FAULTS := lanes_west_of_bank

ci-floorplan-fails:
	@mkdir -p $(CI_DIR)
	@echo "Checking a bank floorplan with the faults of tests/cases/floorplan_bad.tcl"
	@if $(call floorplan_check,bank,$(PLACED_BANK),FIGURES_FILE=$(CI_DIR)/floorplan_bad.figures \
	    FLOORPLAN_EDITS=tests/cases/floorplan_bad.tcl) \
	    > $(CI_DIR)/floorplan_bad.log 2>&1; then \
	    echo "The check passed a faulty floorplan"; exit 1; \
	fi
	@grep -E '^(FAIL|pass) ' $(CI_DIR)/floorplan_bad.log
	@for item in $(FLOORPLAN_FAULTS); do \
	    grep -q "^FAIL  $$item " $(CI_DIR)/floorplan_bad.log || { echo "No failure of $$item"; exit 1; }; \
	done
	@echo "The check failed each of the $(words $(FLOORPLAN_FAULTS)) faults"
	@echo "Checking a top floorplan with the faults of tests/cases/floorplan_bad_top.tcl"
	@if $(call floorplan_check,top,$(PLACED_TOP),FIGURES_FILE=$(CI_DIR)/floorplan_bad_top.figures \
	    FLOORPLAN_EDITS=tests/cases/floorplan_bad_top.tcl) \
	    > $(CI_DIR)/floorplan_bad_top.log 2>&1; then \
	    echo "The check passed a faulty top floorplan"; exit 1; \
	fi
	@for item in $(FLOORPLAN_TOP_FAULTS); do \
	    grep -q "^FAIL  $$item " $(CI_DIR)/floorplan_bad_top.log || { echo "No failure of $$item"; exit 1; }; \
	done
	@echo "The check failed each of the $(words $(FLOORPLAN_TOP_FAULTS)) top faults"

# Coverage and mutants need only the sources, so they run beside the flow.
# The wait step fails if they have not ended within 150 minutes.
FUNCTION_LEVELS := bank top

ci-function-start:
	@mkdir -p $(CI_DIR)
	@rm -f $(foreach level,$(FUNCTION_LEVELS),$(CI_DIR)/function_$(level).status)
	@( for level in $(FUNCTION_LEVELS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) function-$$level > $(CI_DIR)/function_$$level.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(CI_DIR)/function_$$level.status; \
	done ) < /dev/null > /dev/null 2>&1 &
	@echo "Coverage and mutants started in the background, logs in $(CI_DIR)/function_LEVEL.log"

ci-function-wait:
	@for level in $(FUNCTION_LEVELS); do \
	    waited=0; \
	    while [ ! -f $(CI_DIR)/function_$$level.status ] && [ $$waited -lt 9000 ]; do sleep 20; waited=$$((waited + 20)); done; \
	done
	@failed=0; \
	for level in $(FUNCTION_LEVELS); do \
	    if [ ! -f $(CI_DIR)/function_$$level.status ]; then echo "$$level: coverage and mutants did not end"; failed=1; continue; fi; \
	    read status seconds < $(CI_DIR)/function_$$level.status; \
	    grep -E '^(PASS|FAIL|OPEN) |^SIGNOFF' $(CI_DIR)/function_$$level.log; \
	    echo "$$level: coverage and mutants exit $$status after $$seconds s"; \
	    [ "$$status" = 0 ] || failed=1; \
	done; \
	test $$failed -eq 0

# Netlist, scan and reset checks of mk/verif.mk. A failure passes as open
# only where signoff/pending lists it under verif/STEP.
$(addprefix ci-,$(VERIF_STEPS)): ci-%:
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $*; then \
	    echo "$* passed in $$(( $$(date +%s) - start )) s"; \
	elif grep -q '^verif/$* ' signoff/pending; then \
	    echo "$* open after $$(( $$(date +%s) - start )) s: $$(grep '^verif/$* ' signoff/pending)"; \
	else \
	    echo "$* FAILED after $$(( $$(date +%s) - start )) s"; exit 1; \
	fi
