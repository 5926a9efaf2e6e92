STEPPING ?= a0
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC ?= constraints/refx_func.sdc
NETLIST = $(FLOW_BUILD)/synth/refx.v
FLOW_SETTINGS ?=
PIN_ORDER ?= doc/refx_pins.csv
STATUS_PATTERN ?= u_status.*
PLACE_DENSITY ?= 0.6
export NETLIST STATUS_PATTERN PLACE_DENSITY FLOW_SETTINGS

.PHONY: synth floorplan place groute picture floorplan-picture pin-order ci-flow check-floorplan check-floorplan-bad

synth: $(NETLIST)
floorplan: $(FLOW_BUILD)/5_scan.odb
place: $(FLOW_BUILD)/9_place.odb
groute: $(FLOW_BUILD)/10_global_route.odb

$(NETLIST): $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(FLOW_BUILD)/synth
	$(SYNTH_RUN) $(FLOW_BUILD)/synth $(FLOW_SDC) $(FLOW_RTL) > $(FLOW_BUILD)/synth/log.txt 2>&1

$(FLOW_BUILD)/1_floorplan.odb: $(NETLIST) $(FLOW_SDC) flow/floorplan.tcl flow/setup.tcl flow/settings.tcl $(FLOW_SETTINGS)
	$(call ROUTER_SCRIPT,flow/floorplan.tcl)

$(FLOW_BUILD)/2_macros.odb: $(FLOW_BUILD)/1_floorplan.odb flow/macros.tcl
	$(call ROUTER_SCRIPT,flow/macros.tcl)

$(FLOW_BUILD)/3_pins.odb: $(FLOW_BUILD)/2_macros.odb flow/pins.tcl flow/pin_order.tcl $(PIN_ORDER)
	$(call ROUTER_SCRIPT,flow/pins.tcl)

# the sign-off feed points follow the M9 straps, so they are written again with the grid
$(FLOW_BUILD)/4_power.odb: $(FLOW_BUILD)/3_pins.odb flow/power.tcl flow/bump_sources.py
	$(call ROUTER_SCRIPT,flow/power.tcl)
	python3 flow/bump_sources.py --def $(FLOW_BUILD)/4_power.def --config signoff/block.toml

$(FLOW_BUILD)/5_scan.odb: $(FLOW_BUILD)/4_power.odb flow/scan_swap.tcl
	$(call ROUTER_SCRIPT,flow/scan_swap.tcl)

$(FLOW_BUILD)/6_global_place.odb: $(FLOW_BUILD)/5_scan.odb flow/global_place.tcl
	$(call ROUTER_SCRIPT,flow/global_place.tcl)

$(FLOW_BUILD)/7_spares.odb: $(FLOW_BUILD)/6_global_place.odb flow/spares.tcl
	$(call ROUTER_SCRIPT,flow/spares.tcl)

$(FLOW_BUILD)/8_scan_stitch.odb: $(FLOW_BUILD)/7_spares.odb flow/scan_stitch.tcl flow/scan_units.tcl
	$(call ROUTER_SCRIPT,flow/scan_stitch.tcl)

$(FLOW_BUILD)/9_place.odb: $(FLOW_BUILD)/8_scan_stitch.odb flow/detail_place.tcl flow/report.tcl
	$(call ROUTER_SCRIPT,flow/detail_place.tcl)

$(FLOW_BUILD)/10_global_route.odb: $(FLOW_BUILD)/9_place.odb flow/global_route.tcl flow/report.tcl
	$(call ROUTER_SCRIPT,flow/global_route.tcl)

# pictures and pin order for the documents and the neighbors
picture: $(FLOW_BUILD)/9_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/9_place.def PICTURE=$(CURDIR)/doc/refx_placement.png $(PICTURE_RUN) flow/picture.tcl

FLOORPLAN_PICTURE ?= doc/refx_floorplan.png
floorplan-picture: $(FLOW_BUILD)/$(STEPPING)/refx.def flow/floorplan_picture.py
	$(FLOW_PIN) python3 flow/floorplan_picture.py --def $(FLOW_BUILD)/$(STEPPING)/refx.def --out $(FLOORPLAN_PICTURE) \
		--lef $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
		asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_128x64.lef)

pin-order: $(FLOW_BUILD)/3_pins.odb
	{ echo '# pin order of refx, written by flow/pins.tcl and flow/pin_order.tcl (make pin-order)'; \
		cat $(FLOW_BUILD)/refx_pins.csv; } > doc/refx_pins.csv

# checks of the flow in CI
check-floorplan: $(FLOW_BUILD)/9_place.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(FLOW_BUILD)/9_place.def $(call ROUTER_SCRIPT,scripts/check_floorplan.tcl)

ci-flow: $(FLOW_BUILD)/9_place.odb flow/ci_checks.tcl
	CHECK_MODE=func $(call ROUTER_SCRIPT,flow/ci_checks.tcl)
	$(call ROUTER_UNMATCHED,flow/ci_checks.tcl)
	CHECK_MODE=shift $(call ROUTER_SCRIPT,flow/ci_checks.tcl)
	$(call ROUTER_UNMATCHED,flow/ci_checks.tcl)
	$(MAKE) check-floorplan check-floorplan-bad

# the floorplan check must refuse a known bad floorplan
check-floorplan-bad: scripts/check_floorplan.tcl
	! CHECK_DEF=tests/cases/check_floorplan_bad/refx_bad.def \
		$(call ROUTER_SCRIPT_LOG,scripts/check_floorplan.tcl,$(FLOW_BUILD)/check_floorplan_bad.log)
