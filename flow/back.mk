STEPPING ?= a0
FINAL = $(FLOW_BUILD)/$(STEPPING)
export STEPPING

.PHONY: cts route eco finish gds layout routed-picture cts-unclocked-bad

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
    $(FLOW_SDC) flow/settings.tcl $(FLOW_SETTINGS)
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

# The clock-tree stage must stop when a spare flop has no clock: the case takes one off the clock net of the
# placed design and runs the stage on it.
CTS_BAD_CASE = tests/cases/cts_unclocked_spare
CTS_BAD = $(FLOW_BUILD)/cts_unclocked_spare

cts-unclocked-bad: $(FLOW_BUILD)/9_place.odb $(CTS_BAD_CASE)/unclock.tcl flow/cts.tcl
	rm -rf $(CTS_BAD)
	mkdir -p $(CTS_BAD)
	CASE_IN=$(FLOW_BUILD)/9_place.odb CASE_OUT=$(CTS_BAD)/9_place.odb \
	    $(call ROUTER_SCRIPT_LOG,$(CTS_BAD_CASE)/unclock.tcl,$(CTS_BAD)/unclock.log) > /dev/null
	@if FLOW_BUILD=$(CTS_BAD) $(call ROUTER_SCRIPT_LOG,flow/cts.tcl,$(CTS_BAD)/cts.log) > /dev/null 2>&1; then \
	    echo "cts-unclocked-bad: FAIL: the clock-tree stage passed $(CTS_BAD_CASE)"; exit 1; \
	elif ! grep -q 'register clock pins have no tree' $(CTS_BAD)/cts.log; then \
	    echo "cts-unclocked-bad: FAIL: the stage failed for another reason, see $(CTS_BAD)/cts.log"; exit 1; \
	else \
	    echo "cts-unclocked-bad: $(CTS_BAD_CASE) fails as it must: $$(grep -o 'registers_clocked.*' $(CTS_BAD)/11_cts_skew.txt)"; \
	fi

