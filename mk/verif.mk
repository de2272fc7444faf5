# Netlist, scan, reset and sign-off function checks
#
# make netlist-bank          netlist and chain table of the placed bank
# make netlist-top           the same for the placed top
# make scan-shift-bank       a pattern through every chain of the bank netlist
# make scan-shift-top        the same at the top, with the bank's netlist inside
# make scan-shift-fails      the scan shift on a bank netlist with a broken chain, which must fail
# make equiv-bank            equivalence of the bank netlist with its RTL
# make equiv-fails           the bank equivalence with one gate changed, which must fail
# make xcheck                four-state reset simulation of the top RTL
# make xcheck-netlist        the same on the netlists of both levels
# make xcheck-fails          the same with a register left without reset, which must fail
# make bench-fails           the bench on copies of the RTL with one fault each, which must fail
# make function-bank         sign-off coverage and mutants of the bank
# make function-top          sign-off coverage and mutants of the top

include tools/verif.mk

VERIF_DIR := build/verif
TOP_RTL := $(filter %.sv,$(RTL_FILES))
MACRO_MODELS := $(filter rtl/macros/%,$(RTL_FILES))

.PHONY: netlist-bank netlist-top scan-shift-bank scan-shift-top scan-shift-fails
.PHONY: equiv-bank equiv-fails xcheck xcheck-netlist xcheck-fails function-bank function-top

netlist-bank: $(VERIF_DIR)/bank/layout.v
netlist-top: $(VERIF_DIR)/top/layout.v

# Netlists and chain tables, written from the last database of each level's
# flow in CI
VERIF_BANK_DB ?= $(BANK)/final.odb
VERIF_TOP_DB ?= $(TOP)/route.odb

$(VERIF_DIR)/bank/netlist.sig: $(VERIF_BANK_DB) scripts/write_netlist.tcl FORCE
	$(signature)

$(VERIF_DIR)/bank/layout.v: THREADS = $(VERIF_THREADS)
$(VERIF_DIR)/bank/layout.v: $(VERIF_DIR)/bank/netlist.sig
	@mkdir -p $(@D)
	LEVEL=bank SDC_FILE=$(BANK_SDC) BUILD_DIR=$(BANK) LAYOUT_DB=$(VERIF_BANK_DB) NETLIST_FILE=$@ CHAINS_FILE=$(@D)/chains.txt \
	$(PNR_RUN) scripts/write_netlist.tcl 2>&1 | tee $(@D)/netlist.log

$(VERIF_DIR)/top/netlist.sig: $(VERIF_TOP_DB) scripts/write_netlist.tcl $(VERIF_DIR)/bank/layout.v FORCE
	$(signature)

$(VERIF_DIR)/top/layout.v: THREADS = $(VERIF_THREADS)
$(VERIF_DIR)/top/layout.v: $(VERIF_DIR)/top/netlist.sig
	@mkdir -p $(@D)
	LEVEL=top SDC_FILE=$(TOP_SDC) BUILD_DIR=$(TOP) LAYOUT_DB=$(VERIF_TOP_DB) NETLIST_FILE=$@ CHAINS_FILE=$(@D)/chains.txt \
	BLOCK_CHAINS=$(VERIF_DIR)/bank/chains.txt $(PNR_RUN) scripts/write_netlist.tcl 2>&1 | tee $(@D)/netlist.log

# Cell models for each Vt. The kit gives RVT models only, and the other
# flavours differ from them in timing alone, so the copies rename the cells
# and keep the primitives only in the RVT file.
KIT_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
CELL_MODEL_DIR := $(VERIF_DIR)/cells
CELL_MODELS := $(foreach vt,R L SL,$(patsubst %.v,$(CELL_MODEL_DIR)/%_$(vt).v,$(notdir $(KIT_CELL_MODELS))))

$(CELL_MODEL_DIR)/%_R.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	cp $< $@

$(CELL_MODEL_DIR)/%_L.v $(CELL_MODEL_DIR)/%_SL.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' > $(CELL_MODEL_DIR)/$*_L.v
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' > $(CELL_MODEL_DIR)/$*_SL.v

# Scan shift through every chain
scan_shift = $(call netlist_run,scan_shift_tb,scripts/scan_shift_tb.sv $(1) $(MACRO_MODELS) $(CELL_MODELS),+chains=$(2),$(3))

scan-shift-bank: $(VERIF_DIR)/bank/layout.v $(CELL_MODELS)
	@echo "Shifting through the chains of $<"
	$(call scan_shift,$<,$(VERIF_DIR)/bank/chains.txt) 2>&1 | tee $(VERIF_DIR)/bank/scan_shift.log
	@grep -q '^SCAN PASS' $(VERIF_DIR)/bank/scan_shift.log

scan-shift-top: $(VERIF_DIR)/top/layout.v $(VERIF_DIR)/bank/layout.v $(CELL_MODELS)
	@echo "Shifting through the chains of $<, with the bank's netlist"
	$(call scan_shift,$< $(VERIF_DIR)/bank/layout.v,$(VERIF_DIR)/top/chains.txt,SCAN_TOP) 2>&1 | tee $(VERIF_DIR)/top/scan_shift.log
	@grep -q '^SCAN PASS' $(VERIF_DIR)/top/scan_shift.log

# Break one chain by tying the scan input of the first scan flop in the netlist low
scan-shift-fails: $(VERIF_DIR)/bank/layout.v $(CELL_MODELS)
	@mkdir -p $(VERIF_DIR)/broken
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $< > $(VERIF_DIR)/broken/layout.v
	@! cmp -s $< $(VERIF_DIR)/broken/layout.v
	@echo "Shifting through a bank netlist with one chain broken"
	@if $(call scan_shift,$(VERIF_DIR)/broken/layout.v,$(VERIF_DIR)/bank/chains.txt) > $(VERIF_DIR)/broken/scan_shift.log 2>&1; then \
	    echo "The scan shift passed a broken chain"; exit 1; \
	fi
	@grep -E '^chain|SCAN FAIL' $(VERIF_DIR)/broken/scan_shift.log
	@grep -q 'SCAN FAIL: 1 of 4 chains' $(VERIF_DIR)/broken/scan_shift.log

# Equivalence of each level's netlist with its RTL, in functional mode
equiv-bank: $(VERIF_DIR)/bank/layout.v
	@mkdir -p $(VERIF_DIR)/equiv
	$(call equiv_run,$(VERIF_DIR)/equiv/bank,fwc_bank,$<,$(BANK)/stages,core_clk,rst=1,$(TOP_RTL)) 2>&1 | tee $(VERIF_DIR)/equiv/bank.log

# Turn the first AND2x2 of the bank into an OR2x2, which must be found
equiv-fails: $(VERIF_DIR)/bank/layout.v
	@mkdir -p $(VERIF_DIR)/equiv/changed
	sed '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' $< > $(VERIF_DIR)/equiv/changed/layout.v
	@! cmp -s $< $(VERIF_DIR)/equiv/changed/layout.v
	@echo "Checking a bank netlist with one gate changed"
	@$(call equiv_run,$(VERIF_DIR)/equiv/fault,fwc_bank,$(VERIF_DIR)/equiv/changed/layout.v,$(BANK)/stages,core_clk,rst=1,$(TOP_RTL)) \
	    > $(VERIF_DIR)/equiv/fault.log 2>&1; status=$$?; \
	tail -2 $(VERIF_DIR)/equiv/fault.log; \
	if [ $$status -ne 1 ]; then echo "Expected a difference (exit 1), got exit $$status"; exit 1; fi
	@echo "The changed gate was found"

# Four-state reset simulation of the top
xcheck_run = $(call four_state_run,xcheck_tb,scripts/xcheck_tb.sv $(1) $(MACRO_MODELS))

xcheck:
	@mkdir -p $(VERIF_DIR)/xcheck
	$(call xcheck_run,$(TOP_RTL)) 2>&1 | tee $(VERIF_DIR)/xcheck/xcheck.log
	@grep -q '^XCHECK PASS' $(VERIF_DIR)/xcheck/xcheck.log

# The same on the netlists of both levels, the bank's inside the top's
xcheck-netlist: $(VERIF_DIR)/top/layout.v $(VERIF_DIR)/bank/layout.v $(CELL_MODELS)
	@mkdir -p $(VERIF_DIR)/xcheck
	@echo "Simulating the netlist $< from an unknown state, with the bank's netlist"
	$(call netlist_run,xcheck_tb,scripts/xcheck_tb.sv $< $(VERIF_DIR)/bank/layout.v $(MACRO_MODELS) $(CELL_MODELS)) 2>&1 \
	    | tee $(VERIF_DIR)/xcheck/netlist.log
	@grep -q '^XCHECK PASS' $(VERIF_DIR)/xcheck/netlist.log

# Leave the flash command register without its reset in a copy of the RTL
xcheck-fails:
	@mkdir -p $(VERIF_DIR)/xcheck/unreset
	sed "/command_valid <= 1'b0;/d" rtl/fwc_flash_port.sv > $(VERIF_DIR)/xcheck/unreset/fwc_flash_port.sv
	@! cmp -s rtl/fwc_flash_port.sv $(VERIF_DIR)/xcheck/unreset/fwc_flash_port.sv
	@echo "Simulating the top with fb_cmd_valid's register left without reset"
	@if $(call xcheck_run,$(filter-out %/fwc_flash_port.sv,$(TOP_RTL)) $(VERIF_DIR)/xcheck/unreset/fwc_flash_port.sv) \
	    > $(VERIF_DIR)/xcheck/unreset.log 2>&1; then \
	    echo "The reset check passed a register without reset"; exit 1; \
	fi
	@grep -m 3 'is unknown\|XCHECK FAIL' $(VERIF_DIR)/xcheck/unreset.log
	@grep -q 'fb_cmd_valid is unknown' $(VERIF_DIR)/xcheck/unreset.log

# The bench on a copy of the RTL changed by tests/cases/fault_NAME.sed, built
# in a folder of its own. Each fault must fail the named run, in the step
# whose heading is given, with the named check.
BENCH_FAULTS := cmd_ready flit_start
BENCH_FAULT_DIR := $(VERIF_DIR)/bench_faults
bench_fault_run_cmd_ready := reads
bench_fault_step_cmd_ready := reads: four misses on new pages while the back end takes no command
bench_fault_check_cmd_ready := was never fetched
bench_fault_run_flit_start := crc_errors
bench_fault_step_flit_start := crc_errors: boundary beats with a first byte
bench_fault_check_flit_start := \(CRC error count\|alignment loss count\)

bench-fails: $(addprefix bench-fault-,$(BENCH_FAULTS))
.PHONY: bench-fails $(addprefix bench-fault-,$(BENCH_FAULTS))

$(addprefix bench-fault-,$(BENCH_FAULTS)): bench-fault-%: tests/cases/fault_%.sed
	@rm -rf $(BENCH_FAULT_DIR)/$* && mkdir -p $(BENCH_FAULT_DIR)/$*/rtl
	@for file in $(TOP_RTL); do sed -f $< $$file > $(BENCH_FAULT_DIR)/$*/rtl/$$(basename $$file); done
	@test "$$(diff -r rtl $(BENCH_FAULT_DIR)/$*/rtl | grep -c '^>')" = 1 || { echo "$< does not change exactly one line"; exit 1; }
	@diff -r rtl $(BENCH_FAULT_DIR)/$*/rtl | grep '^[<>]' || true
	@echo "Running $(bench_fault_run_$*) on the RTL with this fault"
	@if BENCH_RTL_DIR=$(BENCH_FAULT_DIR)/$*/rtl BENCH_BUILD_DIR=$(BENCH_FAULT_DIR)/$*/tb \
	    tb/run.sh verilator $(bench_fault_run_$*) > $(BENCH_FAULT_DIR)/$*/run.log 2>&1; then \
	    echo "The bench passed the fault of $<"; exit 1; \
	fi
	@grep -m 1 'BENCH FAIL' $(BENCH_FAULT_DIR)/$*/tb/logs/test=$(bench_fault_run_$*).log
	@sed -n '/^$(bench_fault_step_$*)/,$$p' $(BENCH_FAULT_DIR)/$*/tb/logs/test=$(bench_fault_run_$*).log \
	    | grep -q 'BENCH FAIL.*$(bench_fault_check_$*)' || { echo "The run did not fail in its step with its check"; exit 1; }
	@echo "The fault of $< failed $(bench_fault_run_$*) in its step"

# Coverage and mutants of each level, each run with its own folder
function-bank:
	signoff run -j $(VERIF_THREADS) signoff/fwc_bank.toml --only coverage,mutants --out $(VERIF_DIR)/function_bank

function-top:
	signoff run -j $(VERIF_THREADS) signoff/fwc_top.toml --only coverage,mutants --out $(VERIF_DIR)/function_top
