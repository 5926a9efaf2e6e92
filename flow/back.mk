STEPPING ?= a0
FINAL = $(FLOW_BUILD)/$(STEPPING)
export STEPPING

.PHONY: cts route eco finish gds layout routed-picture

cts: $(FLOW_BUILD)/11_cts.odb
route: $(FLOW_BUILD)/12_route.odb
eco: $(FLOW_BUILD)/12_1_eco.odb
finish: $(FLOW_BUILD)/13_finish.odb
gds: $(FINAL)/refx.gds
layout: gds

# Routing and repair take eight threads on cores of their own, so that runs repeat and leave placement its cores.
BACK_STAGES = $(FLOW_BUILD)/11_cts.odb $(FLOW_BUILD)/12_route.odb $(FLOW_BUILD)/12_1_eco.odb $(FLOW_BUILD)/13_finish.odb \
    $(FINAL)/refx.gds
$(BACK_STAGES): private FLOW_THREADS = 8
$(BACK_STAGES): private FLOW_CPUS = 4-11

$(FLOW_BUILD)/11_cts.odb: $(FLOW_BUILD)/9_place.odb flow/cts.tcl flow/scan_restitch.tcl flow/scan_units.tcl flow/report.tcl \
    constraints/refx_func.sdc flow/settings.tcl $(FLOW_SETTINGS)
	$(call ROUTER_SCRIPT,flow/cts.tcl)

$(FLOW_BUILD)/12_route.odb: $(FLOW_BUILD)/11_cts.odb flow/route.tcl flow/report.tcl flow/settings.tcl $(FLOW_SETTINGS)
	$(call ROUTER_SCRIPT,flow/route.tcl)

$(FLOW_BUILD)/12_1_eco.odb: $(FLOW_BUILD)/12_route.odb flow/eco.tcl flow/report.tcl flow/settings.tcl $(FLOW_SETTINGS)
	$(call ROUTER_SCRIPT,flow/eco.tcl)

$(FLOW_BUILD)/13_finish.odb: $(FLOW_BUILD)/12_1_eco.odb flow/finish.tcl
	mkdir -p $(FINAL)
	$(call ROUTER_SCRIPT,flow/finish.tcl)

$(FINAL)/refx.gds: $(FLOW_BUILD)/13_finish.odb flow/gds.py
	$(FLOW_PIN) klayout -zz -r flow/gds.py -rd def_file=$(FINAL)/refx.def -rd gds_file=$@ \
		-rd platform=$(PLATFORM_DIR) > $(FLOW_BUILD)/gds.log 2>&1

# picture of the routed block for the documents
routed-picture: $(FLOW_BUILD)/13_finish.odb flow/routed_picture.tcl
	PICTURE_DEF=$(FINAL)/refx.def PICTURE=$(CURDIR)/doc/refx_routed.png $(PICTURE_RUN) flow/routed_picture.tcl
