# Merge bank from the clock tree to the hand-off views
#
# make cts-bank      clock tree, with setup and hold repaired at SS and FF
# make route-bank    global and detailed routing
# make eco-bank      repair of what routing left, with incremental routing
# make final-bank    fill, extraction, final netlist and parasitics
# make gds-bank      GDS of the bank
# make views-bank    LEF, Liberty at SS, TT and FF, netlist, parasitics, SDC and GDS for the top
# make check-route-bank  router DRC count and final slack, against signoff/pending
# make check-route-bank-fails  the same check on a faulty layout, which must fail
# make ci-flow-bank  the bank in ci-flow: through final-bank, then both checks

.PHONY: cts-bank route-bank eco-bank final-bank gds-bank views-bank check-route-bank check-route-bank-fails

# The bank's runs take four threads
$(BANK)/%: THREADS = 4

BANK_SESSION := flow/bank_session.tcl
BANK_FINAL := $(BANK)/final.odb $(BANK)/final.def $(BANK)/final.v \
    $(BANK)/final_ss.spef $(BANK)/final_tt.spef $(BANK)/final_ff.spef
BANK_VIEWS_DIR := $(BANK)/views
BANK_HANDOFF := $(addprefix $(BANK_VIEWS_DIR)/,fwc_bank.lef fwc_bank_ss.lib fwc_bank_tt.lib fwc_bank_ff.lib \
    final.v final_ss.spef final_tt.spef final_ff.spef fwc_bank.func.sdc fwc_bank.shift.sdc final.gds)

cts-bank: $(BANK)/cts.odb
route-bank: $(BANK)/route.odb
eco-bank: $(BANK)/eco.odb
final-bank: $(BANK_FINAL)
gds-bank: $(BANK)/final.gds
views-bank: $(BANK_HANDOFF)

# Layout stages
$(eval $(call stage_rules,bank,cts,$(BANK)/place.odb,cts.odb,$(BANK_SDC),$(BANK_SESSION)))
$(eval $(call stage_rules,bank,route,$(BANK)/cts.odb,route.odb,$(BANK_SDC),$(BANK_SESSION)))
$(eval $(call stage_rules,bank,eco,$(BANK)/route.odb,eco.odb,$(BANK_SDC),$(BANK_SESSION) flow/eco.tcl))
$(eval $(call stage_rules,bank,final,$(BANK)/eco.odb,final.odb,$(BANK_SDC),$(BANK_SESSION)))
# Written by the stage that writes final.odb. The empty recipe makes make
# read their dates again after that stage, so that what they feed reruns.
$(filter-out %.odb,$(BANK_FINAL)): $(BANK)/final.odb ;

# GDS, with the cells' own layouts
KIT_DIR := $(FLOW_HOME)/platforms/asap7
GDS_KIT_ARGS := --tech $(KIT_DIR)/KLayout/asap7.lyt \
    --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,--lef $(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
        --gds $(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    $(foreach macro,fakeram7_64x256 fakeregfile_128x64,--lef $(KIT_DIR)/lef/$(macro).lef --allow-empty $(macro))

$(BANK)/gds.sig: $(BANK)/final.def scripts/merge_gds.py FORCE
	$(signature)

$(BANK)/final.gds: $(BANK)/gds.sig
	@echo "Writing the GDS of the bank"
	$(GDS_MERGE_RUN) --def $(BANK)/final.def $(GDS_KIT_ARGS) --out $@ 2>&1 | tee $(BANK)/gds.log

# Hand-off views, each timing model from a session of its own corner
$(BANK)/views.sig: $(BANK)/final.odb $(BANK)/final_ss.spef flow/bank_views.tcl flow/bank.cfg.tcl flow/kit.tcl \
    $(BANK_SESSION) $(BANK_SDC) FORCE
	$(signature)

$(BANK_VIEWS_DIR)/fwc_bank.lef: $(BANK)/views.sig
	@mkdir -p $(@D)
	for corner in ss tt ff; do \
	    echo "Writing the bank's view at $$corner"; \
	    VIEW_CORNER=$$corner LEVEL=bank BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) \
	    $(PNR_RUN) flow/bank_views.tcl 2>&1 | tee $(BANK)/views_$$corner.log || exit 1; \
	done

$(addprefix $(BANK_VIEWS_DIR)/,fwc_bank_ss.lib fwc_bank_tt.lib fwc_bank_ff.lib): $(BANK_VIEWS_DIR)/fwc_bank.lef ;

$(BANK_VIEWS_DIR)/final%: $(BANK)/final%
	@mkdir -p $(@D)
	cp $< $@

$(BANK_VIEWS_DIR)/fwc_bank.%.sdc: constraints/fwc_bank.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Router DRC count and final slack. Items that fail stand in signoff/pending
# as route/bank/ITEM.
bank_route_check = DRC_REPORT=$(1)/eco_drc.rpt SUMMARY_FILE=$(1)/final.summary \
    CORNERS_FILE=$(1)/final.corners PENDING_FILE=$(2) $(TCL_RUN) scripts/check_routed_bank.tcl

check-route-bank: $(BANK_FINAL)
	$(call bank_route_check,$(BANK),signoff/pending)

check-route-bank-fails:
	@mkdir -p $(BANK)
	@echo "Checking the faulty routed layout in tests/cases/route_bad"
	@if $(call bank_route_check,tests/cases/route_bad,tests/cases/route_bad/pending) > build/flow/bank/route_bad.log 2>&1; then \
	    cat build/flow/bank/route_bad.log; echo "The check passed a faulty layout"; exit 1; \
	fi
	@cat build/flow/bank/route_bad.log
	@for item in drc ss_setup ff_hold ss_tns; do \
	    grep -q "^FAIL  $$item " build/flow/bank/route_bad.log || { echo "No failure of $$item"; exit 1; }; \
	done
	@grep -q "^open  ss_hold " build/flow/bank/route_bad.log || { echo "The listed ss_hold is not open"; exit 1; }
	@echo "The check failed each fault and kept the listed one open"

# Continuous integration runs the bank through detailed routing, fill and
# extraction ahead of the rest of ci-flow, and fails on a router DRC
# violation or negative slack that signoff/pending does not list
.PHONY: ci-flow-bank
ci-flow: ci-flow-bank

ci-flow-bank:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) final-bank
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-route-bank check-route-bank-fails
