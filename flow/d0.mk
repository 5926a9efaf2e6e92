# Stepping d0 is laid out anew from its own RTL at 1.2 GHz, in a0's outline and with a0's pins. Its stages are
# those of a0, in a build folder of their own and with the settings of flow/d0.tcl.

D0_BUILD = build/d0
D0_FLOW = $(D0_BUILD)/flow
D0_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/refx_d0.json'))['files']))")
D0_SETTINGS = flow/d0.tcl
D0_SDC = constraints/refx_d0_func.sdc
D0_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(D0_FLOW) STEPPING=d0 FLOW_RTL="$(D0_RTL)" \
    FLOW_SETTINGS=$(D0_SETTINGS) FLOW_SDC=$(D0_SDC) SYNTH_EXTRA_VT=SLVT EQUIV_VT="LVT SLVT" \
    PIN_ORDER=doc/refx_pins.csv CHECK_RTL="$(D0_RTL)"

.PHONY: d0-synth d0-place d0-groute d0-cts d0-route d0-layout d0-checks d0-checks-ci d0-equiv d0-equiv-final d0-ci-flow \
    d0-ci-early d0-floorplan-picture d0-measure d0-path-classes d0-lvt-route d0-signoff-classes

d0-synth d0-place d0-groute d0-cts d0-route d0-equiv d0-equiv-final d0-ci-flow d0-ci-early: d0-%:
	$(D0_MAKE) $*

d0-layout:
	$(D0_MAKE) layout

# The outline is a0's, fixed at a0's RTL freeze, so it is judged against a0's netlist.
d0-checks:
	$(D0_MAKE) checks CHECKS_BUILD=$(D0_BUILD)/checks OUTLINE_NETLIST=$(FLOW_BUILD)/synth/refx.v

d0-floorplan-picture:
	$(D0_MAKE) floorplan-picture FLOORPLAN_PICTURE=doc/refx_d0_floorplan.png

# In CI the flow stops at placement, so the own checks read the placed design.
d0-checks-ci:
	$(D0_MAKE) checks CHECK_DEF=$(D0_FLOW)/9_place.def CHECKS_BUILD=$(D0_BUILD)/checks_placed \
	    OUTLINE_NETLIST=$(FLOW_BUILD)/synth/refx.v

# insertion delay by clock and corner, the port-register gap and the other layout tables, after sign-off
d0-measure:
	$(MAKE) --no-print-directory layout-tables STEPPING=d0

# Worst path of every endpoint within 150 ps of failing, by path class, at placement, after the tree and on the
# extracted route. CLASSES_FLOW and CLASSES_SETTINGS point it at another build of the same RTL.
CLASSES_FLOW ?= $(D0_FLOW)
CLASSES_SETTINGS ?= $(D0_SETTINGS)
CLASSES_OUT ?= $(D0_BUILD)/classes/$(notdir $(CLASSES_FLOW))
CLASSES_STAGES ?= 9_place:placement 11_cts:tree 12_route:extracted

d0-path-classes:
	@mkdir -p $(CLASSES_OUT)
	@for stage in $(CLASSES_STAGES); do \
	    database=$${stage%%:*}; \
	    test -f $(CLASSES_FLOW)/$$database.odb || { echo "path-classes: FAIL: no $(CLASSES_FLOW)/$$database.odb"; exit 1; }; \
	    CLASS_DB=$(CLASSES_FLOW)/$$database.odb CLASS_PARASITICS=$${stage##*:} CLASS_OUT=$(CLASSES_OUT)/$$database.txt \
	        FLOW_SETTINGS=$(CLASSES_SETTINGS) $(call ROUTER_SCRIPT_LOG,scripts/path_classes.tcl,$(CLASSES_OUT)/$$database.log) \
	        > /dev/null 2>&1 || { echo "path-classes: FAIL: $$database, see $(CLASSES_OUT)/$$database.log"; exit 1; }; \
	    python3 scripts/path_classes.py $(CLASSES_OUT)/$$database.txt --tsv $(CLASSES_OUT)/$$database.tsv \
	        > $(CLASSES_OUT)/$$database.classes.tsv || exit 1; \
	    echo "path-classes: $(CLASSES_OUT)/$$database.classes.tsv"; \
	done

# c0's RTL and settings at 1.2 GHz with LVT alone, as the diagnosis of d0 started from. The route stage stops on
# global routes when setup misses by over 50 ps.
D0_LVT_FLOW = $(D0_BUILD)/lvt
d0-lvt-route:
	$(MAKE) --no-print-directory FLOW_BUILD=$(D0_LVT_FLOW) STEPPING=d0 FLOW_RTL="$(D0_RTL)" \
	    FLOW_SETTINGS=flow/d0_lvt.tcl FLOW_SDC=$(D0_SDC) PIN_ORDER=doc/refx_pins.csv route

# the same classes on the timing table of a sign-off run, every endpoint at SS in function mode
CLASSES_RUN ?= build/signoff/refx-d0
d0-signoff-classes:
	@test -f $(CLASSES_RUN)/timing/func/SS/sta.tsv || { echo "path-classes: FAIL: no $(CLASSES_RUN)/timing/func/SS/sta.tsv"; exit 1; }
	@mkdir -p $(D0_BUILD)/classes
	python3 scripts/path_classes.py --signoff --bins=-25,0,25,50,100,150 $(CLASSES_RUN)/timing/func/SS/sta.tsv \
	    > $(D0_BUILD)/classes/$(notdir $(CLASSES_RUN)).tsv
