# Stepping c0 is laid out anew from its own RTL, in a0's outline and with a0's pins. Its stages are those of a0,
# in a build folder of their own and with the settings of flow/c0.tcl.

C0_BUILD = build/c0
C0_FLOW = $(C0_BUILD)/flow
C0_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/refx_c0.json'))['files']))")
C0_SETTINGS = flow/c0.tcl
C0_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(C0_FLOW) STEPPING=c0 FLOW_RTL="$(C0_RTL)" \
    FLOW_SETTINGS=$(C0_SETTINGS) PIN_ORDER=doc/refx_pins.csv CHECK_RTL="$(C0_RTL)"

.PHONY: c0-synth c0-place c0-cts c0-route c0-layout c0-checks c0-equiv c0-equiv-final c0-ci-flow c0-ci-early c0-floorplan-picture

c0-synth c0-place c0-cts c0-route c0-equiv c0-equiv-final c0-ci-flow c0-ci-early: c0-%:
	$(C0_MAKE) $*

c0-layout:
	$(C0_MAKE) layout

# The outline is a0's, fixed at a0's RTL freeze, so it is judged against a0's netlist.
c0-checks:
	$(C0_MAKE) checks CHECKS_BUILD=$(C0_BUILD)/checks OUTLINE_NETLIST=$(FLOW_BUILD)/synth/refx.v

c0-floorplan-picture:
	$(C0_MAKE) floorplan-picture FLOORPLAN_PICTURE=doc/refx_c0_floorplan.png
