# Fluorite-FWC implementation flow
#
# make synth-bank      synthesize the merge bank, with its cell count
# make place-bank      floorplan, power grid, scan and placement of the bank
# make cts-trial-bank  first clock-tree trial of the bank
# make abstract-bank   bank LEF and SS timing model after that tree trial
# make synth-top       synthesize the top, with the routed bank as a block
# make place-top       floorplan, power grid, scan and placement of the top
# make flow            both levels through placement, bank first
# make cts-trial-top   first clock-tree trial of core_clk at the top
# make pictures        a PNG of each level's placed layout
# make clean-flow      remove the flow's results

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Results go under build, a plain folder unless a link to a cache was made by hand
$(shell mkdir -p build)
FLOW_DIR := build/flow

RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv rtl/macros/*.v))
# Synthesis takes the clock gate wrapper on the kit's cell in place of the latch
SYNTH_FILES = $(filter-out %/fwc_clock_gate.sv,$(RTL_FILES)) flow/fwc_clock_gate.v
BANK_SDC ?= constraints/fwc_bank.func.sdc
TOP_SDC ?= constraints/fwc_top.func.sdc

BANK := $(FLOW_DIR)/bank
TOP := $(FLOW_DIR)/top
BANK_VIEWS := $(BANK)/views/fwc_bank.lef $(BANK)/views/fwc_bank_ss.lib
LAYOUT_SCRIPTS := flow/kit.tcl flow/setup.tcl flow/session.tcl flow/scan.tcl flow/report.tcl tools/layout_options.tcl

.PHONY: flow synth-bank place-bank cts-trial-bank abstract-bank synth-top place-top cts-trial-top pictures clean-flow FORCE

flow: place-bank place-top
synth-bank: $(BANK)/synth.v
place-bank: $(BANK)/place.odb
cts-trial-bank: $(BANK)/cts_trial.odb
abstract-bank: $(BANK)/abstract/fwc_bank.lef $(BANK)/abstract/fwc_bank_ss.lib
synth-top: $(TOP)/synth.v
place-top: $(TOP)/place.odb
cts-trial-top: $(TOP)/cts_trial.odb
pictures: $(BANK)/place.png $(TOP)/place.png

clean-flow:
	rm -rf $(FLOW_DIR)

# Rewrite a stage's signature only when the content of its inputs changes,
# so that make reruns the stage on new content and not on new dates
define signature
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $@ changed"; fi
endef

# Synthesis of one level: $(1) level, $(2) design, $(3) SDC, $(4) block views
define synthesis_rules
$(FLOW_DIR)/$(1)/synth.sig: $(SYNTH_FILES) $(3) tools/synth.tcl flow/kit.tcl flow/$(1).cfg.tcl flow/cell_report.tcl $(4) FORCE
	$$(signature)

$(FLOW_DIR)/$(1)/synth.v: $(FLOW_DIR)/$(1)/synth.sig
	@echo "Synthesizing $(2)"
	LEVEL=$(1) RTL_FILES="$(SYNTH_FILES)" SDC_FILE=$(3) BUILD_DIR=$(FLOW_DIR)/$(1) THREADS=$$(THREADS) \
	$(SYNTH_RUN) 2>&1 | tee $(FLOW_DIR)/$(1)/synth.log
	$(TCL_RUN) flow/cell_report.tcl $$@ $(2) $(FLOW_DIR)/$(1)/synth_cells.rpt
endef

# One layout stage: $(1) level, $(2) stage, $(3) input file, $(4) output,
# $(5) SDC, $(6) further inputs
define stage_rules
$(FLOW_DIR)/$(1)/$(2).sig: $(3) flow/$(1)_$(2).tcl flow/$(1).cfg.tcl $(LAYOUT_SCRIPTS) $(5) $(6) FORCE
	$$(signature)

$(FLOW_DIR)/$(1)/$(4): $(FLOW_DIR)/$(1)/$(2).sig
	@echo "Running $(2) of the $(1)"
	LEVEL=$(1) BUILD_DIR=$(FLOW_DIR)/$(1) SDC_FILE=$(5) \
	$$(PNR_RUN) flow/$(1)_$(2).tcl 2>&1 | tee $(FLOW_DIR)/$(1)/$(2).log
endef

# Merge bank
$(eval $(call synthesis_rules,bank,fwc_bank,$(BANK_SDC),))
$(eval $(call stage_rules,bank,floorplan,$(BANK)/synth.v,floorplan.odb,$(BANK_SDC),))
$(eval $(call stage_rules,bank,pdn,$(BANK)/floorplan.odb,pdn.odb,$(BANK_SDC),))
$(eval $(call stage_rules,bank,scan,$(BANK)/pdn.odb,scan.odb,$(BANK_SDC),))
$(eval $(call stage_rules,bank,place,$(BANK)/scan.odb,place.odb,$(BANK_SDC),))
$(eval $(call stage_rules,bank,cts_trial,$(BANK)/place.odb,cts_trial.odb,$(BANK_SDC),))
$(eval $(call stage_rules,bank,abstract,$(BANK)/cts_trial.odb,abstract/fwc_bank.lef,$(BANK_SDC),))
$(BANK)/abstract/fwc_bank_ss.lib: $(BANK)/abstract/fwc_bank.lef ;

# Top, with the bank's views
$(eval $(call synthesis_rules,top,fwc_top,$(TOP_SDC),$(BANK_VIEWS)))
$(eval $(call stage_rules,top,floorplan,$(TOP)/synth.v,floorplan.odb,$(TOP_SDC),$(BANK_VIEWS)))
$(eval $(call stage_rules,top,pdn,$(TOP)/floorplan.odb,pdn.odb,$(TOP_SDC),$(BANK_VIEWS)))
$(eval $(call stage_rules,top,scan,$(TOP)/pdn.odb,scan.odb,$(TOP_SDC),$(BANK_VIEWS)))
$(eval $(call stage_rules,top,place,$(TOP)/scan.odb,place.odb,$(TOP_SDC),$(BANK_VIEWS)))
$(eval $(call stage_rules,top,cts_trial,$(TOP)/place.odb,cts_trial.odb,$(TOP_SDC),$(BANK_VIEWS)))

# Pictures of the placed levels
$(BANK)/place.png: $(BANK)/place.odb flow/picture.tcl
	PICTURE_DEF=$(BANK)/place.def PICTURE_LEFS= PICTURE_FILE=$@ PICTURE_RESOLUTION=0.05 \
	$(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(BANK)/picture.log

$(TOP)/place.png: $(TOP)/place.odb flow/picture.tcl
	PICTURE_DEF=$(TOP)/place.def PICTURE_LEFS="$(filter %.lef,$(BANK_VIEWS))" PICTURE_FILE=$@ PICTURE_RESOLUTION=0.12 \
	$(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(TOP)/picture.log

# Further targets of the project
-include $(wildcard mk/*.mk)

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model
