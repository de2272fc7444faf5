# Top level after placement
#
# make cts-top      clock trees, with setup and hold repair
# make grt-top      global route and repair on its wires
# make route-top    detailed route
# make eco-top      repair on the extracted routes, in place
# make scan-hold-top  hold at the scan inputs, timed at FF alone
# make setup-ss-top   setup at SS alone, against sign-off's port reference
# make final-top    fill, final layout, netlist and parasitics
# make gds-top      final.gds with the bank's layout merged
# make views-top    hand-off views of the top
# make routed       both levels through detailed routing

TOP_SHIFT_SDC := constraints/fwc_top.shift.sdc
TOP_VIEWS := $(TOP)/views
KIT_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: cts-top grt-top route-top eco-top scan-hold-top setup-ss-top final-top gds-top views-top routed

cts-top: $(TOP)/cts.odb
grt-top: $(TOP)/grt.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
scan-hold-top: $(TOP)/scan_hold.odb
setup-ss-top: $(TOP)/setup_ss.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
views-top: $(TOP_VIEWS)/fwc_top.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/fwc_top_$(corner).lib)
routed: $(if $(wildcard mk/bank.mk),route-bank) route-top

# The stages from the tree on time SS and FF, with the bank's view of each
TOP_CORNER_INPUTS := $(BANK_VIEWS) $(BANK)/views/fwc_bank_ff.lib flow/top_session.tcl
$(eval $(call stage_rules,top,cts,$(TOP)/place.odb,cts.odb,$(TOP_SDC),$(TOP_CORNER_INPUTS) flow/scan.tcl flow/scan_leaf.tcl))
$(eval $(call stage_rules,top,grt,$(TOP)/cts.odb,grt.odb,$(TOP_SDC),$(TOP_CORNER_INPUTS)))
$(eval $(call stage_rules,top,route,$(TOP)/grt.odb,route.odb,$(TOP_SDC),$(TOP_CORNER_INPUTS) flow/eco.tcl))
$(eval $(call stage_rules,top,eco,$(TOP)/route.odb,eco.odb,$(TOP_SDC),$(TOP_CORNER_INPUTS) flow/eco.tcl))
$(eval $(call stage_rules,top,scan_hold,$(TOP)/eco.odb,scan_hold.odb,$(TOP_SDC),$(TOP_CORNER_INPUTS) flow/eco.tcl flow/via_rc.tcl))
$(eval $(call stage_rules,top,setup_ss,$(TOP)/scan_hold.odb,setup_ss.odb,$(TOP_SDC),$(TOP_CORNER_INPUTS) flow/eco.tcl flow/via_rc.tcl))
$(eval $(call stage_rules,top,final,$(TOP)/setup_ss.odb,final.odb,$(TOP_SDC),$(TOP_CORNER_INPUTS) flow/eco.tcl))
# Written by the stage that writes final.odb. The empty recipe makes make
# read their dates again after that stage, so that what they feed reruns.
$(TOP)/final.def $(TOP)/final.v $(TOP)/final_ss.spef $(TOP)/final_tt.spef $(TOP)/final_ff.spef: $(TOP)/final.odb ;

# Merge the cells' and the bank's layouts into the top's DEF
TOP_GDS_ARGS := --tech $(KIT_DIR)/KLayout/asap7.lyt \
    --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,--lef $(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
        --gds $(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    $(foreach macro,fakeram7_64x256 fakeregfile_128x64,--lef $(KIT_DIR)/lef/$(macro).lef --allow-empty $(macro)) \
    --lef $(filter %.lef,$(BANK_VIEWS)) --gds $(BANK)/final.gds

$(TOP)/gds.sig: $(TOP)/final.def $(BANK)/final.gds $(filter %.lef,$(BANK_VIEWS)) scripts/merge_gds.py FORCE
	$(signature)

$(TOP)/final.gds: $(TOP)/gds.sig
	@echo "Writing the GDS of the top"
	$(GDS_MERGE_RUN) --def $(TOP)/final.def $(TOP_GDS_ARGS) --out $@ 2>&1 | tee $(TOP)/gds.log

# Views for the chip top: an SDC without the driving cells, and one
# session for each corner
$(TOP_VIEWS)/fwc_top.func.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP)/views_%.sig: $(TOP)/final.odb $(TOP)/final_%.spef $(TOP_VIEWS)/fwc_top.func.sdc flow/top_views.tcl flow/top.cfg.tcl flow/kit.tcl \
    $(BANK_VIEWS) $(BANK)/views/fwc_bank_%.lib FORCE
	$(signature)

$(TOP_VIEWS)/fwc_top_%.lib: $(TOP)/views_%.sig
	@echo "Writing the $* timing view of the top"
	LEVEL=top BUILD_DIR=$(TOP) SDC_FILE=$(TOP_VIEWS)/fwc_top.func.sdc CORNER=$* \
	$(PNR_RUN) flow/top_views.tcl 2>&1 | tee $(TOP)/views_$*.log

# The SS session writes the LEF too
$(TOP_VIEWS)/fwc_top.lef: $(TOP_VIEWS)/fwc_top_ss.lib ;

# Copy the layout, netlist, parasitics and both modes' constraints beside them
TOP_VIEW_COPIES := final.gds final.v final_ss.spef final_tt.spef final_ff.spef
views-top: $(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_COPIES) fwc_top.func.full.sdc fwc_top.shift.sdc)

$(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_COPIES)): $(TOP_VIEWS)/%: $(TOP)/%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/fwc_top.func.full.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/fwc_top.shift.sdc: $(TOP_SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# Picture of the routed top
pictures: $(TOP)/final.png

$(TOP)/final.png: $(TOP)/final.def flow/picture.tcl
	PICTURE_DEF=$(TOP)/final.def PICTURE_LEFS="$(filter %.lef,$(BANK_VIEWS))" PICTURE_FILE=$@ PICTURE_RESOLUTION=0.12 \
	$(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(TOP)/final_picture.log

# The README's picture, the routed top's scaled down
.PHONY: readme-picture
readme-picture: $(TOP)/final.png
	convert $< -resize 640x -colors 256 doc/images/fwc_top_routed.png
