CHECKS_BUILD = build/checks
CHECK_DEF ?= $(FLOW_BUILD)/$(STEPPING)/refx.def
CHECK_LEF_DIR = $(PLATFORM_DIR)/lef
CHECK_LEFS = $(addprefix $(CHECK_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_128x64.lef)
CHECK_MODELS = tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v
CHECK_TIMEOUT = timeout 1800
CHECK_PYTHON = PYTHONDONTWRITEBYTECODE=1 python3
CHECK_MAKE = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks check-scan-shift check-xprop check-vt check-spares check-outline check-cases

checks:
	@status=0; \
	for check in check-scan-shift check-xprop check-vt check-spares check-outline; do \
	    $(CHECK_MAKE) $$check || status=1; \
	done; \
	exit $$status

# scan shift through every chain of the layout's netlist
SCAN_SHIFT_BUILD ?= $(CHECKS_BUILD)/scan_shift
check-scan-shift:
	rm -rf $(SCAN_SHIFT_BUILD)
	mkdir -p $(SCAN_SHIFT_BUILD)
	@test -f $(CHECK_DEF) || { echo "scan_shift: FAIL: no layout at $(CHECK_DEF)"; exit 1; }
	CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_NETLIST=$(SCAN_SHIFT_BUILD)/refx.v \
	    $(CHECK_TIMEOUT) $(call ROUTER_SCRIPT_LOG,scripts/scan_shift.tcl,$(SCAN_SHIFT_BUILD)/netlist.log) > /dev/null 2>&1 \
	    || { echo "scan_shift: FAIL: no netlist from $(CHECK_DEF), see $(SCAN_SHIFT_BUILD)/netlist.log"; exit 1; }
	$(CHECK_PYTHON) scripts/scan_shift.py prepare --def $(CHECK_DEF) --lef $(CHECK_LEFS) \
	    --netlist $(SCAN_SHIFT_BUILD)/refx.v --bench scripts/scan_shift.sv \
	    --kit-models $(PLATFORM_DIR)/verilog/stdcell --model $(CHECK_MODELS) --out $(SCAN_SHIFT_BUILD)
	$(CHECK_TIMEOUT) $(FLOW_PIN) $(call SIM_FILES,$(SCAN_SHIFT_BUILD)/files.f,scan_shift,1) \
	    > $(SCAN_SHIFT_BUILD)/sim.log 2>&1 \
	    || { echo "scan_shift: FAIL: the simulation stopped, see $(SCAN_SHIFT_BUILD)/sim.log"; exit 1; }
	$(CHECK_PYTHON) scripts/scan_shift.py judge --out $(SCAN_SHIFT_BUILD) --log $(SCAN_SHIFT_BUILD)/sim.log

# four-state run of the RTL through both resets and some idle cycles
XPROP_BUILD ?= $(CHECKS_BUILD)/xprop
CHECK_RTL ?= $(sort $(wildcard rtl/*.v))
XPROP_DEFINES ?=
check-xprop:
	rm -rf $(XPROP_BUILD)
	mkdir -p $(XPROP_BUILD)
	$(CHECK_TIMEOUT) $(FLOW_PIN) $(call SIM_SOURCES,$(XPROP_DEFINES) scripts/xprop.sv $(CHECK_MODELS) $(CHECK_RTL),xprop,1) \
	    > $(XPROP_BUILD)/sim.log 2>&1; \
	status=$$?; \
	grep -o 'xprop: .*' $(XPROP_BUILD)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^xprop: PASS' $(XPROP_BUILD)/sim.log; then \
	    grep -q 'xprop: FAIL' $(XPROP_BUILD)/sim.log \
	        || echo "xprop: FAIL: the simulation stopped (exit $$status), see $(XPROP_BUILD)/sim.log"; \
	    exit 1; \
	fi

# threshold flavors of the layout
check-vt:
	$(CHECK_PYTHON) scripts/check_vt.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --limit 35

# spare groups of the layout
check-spares:
	$(CHECK_PYTHON) scripts/check_spares.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --area-share 1.5 --reach 30

# outline against the synthesized netlist with scan flops; a stepping that keeps another's outline names that
# stepping's netlist
OUTLINE_NETLIST ?= $(NETLIST)
check-outline:
	mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/check_outline.py --def $(CHECK_DEF) --netlist $(OUTLINE_NETLIST) --lef $(CHECK_LEFS) \
	    --aspect 4.0 --utilization 46 --report $(CHECKS_BUILD)/outline.txt

# each bad input must fail its check, and for the reason that it was made for
CASES = tests/cases
CASES_BUILD = $(CHECKS_BUILD)/cases
define bad_case
	@$(CHECK_MAKE) $(2) > $(CASES_BUILD)/$(1).log 2>&1; \
	if [ $$? -eq 0 ]; then echo "check-cases: FAIL: $(1) passed"; exit 1; fi; \
	grep -q '$(3)' $(CASES_BUILD)/$(1).log \
	    || { echo "check-cases: FAIL: $(1) failed, but not on '$(3)', see $(CASES_BUILD)/$(1).log"; exit 1; }; \
	echo "check-cases: $(1): $$(grep -o 'FAIL: .*' $(CASES_BUILD)/$(1).log | tail -1)"
endef

XPROP_NO_RESET_RTL = $(filter-out rtl/status_regs.v,$(CHECK_RTL)) $(CASES)/xprop_no_reset/status_regs.v
check-cases:
	rm -rf $(CASES_BUILD)
	mkdir -p $(CASES_BUILD)
	$(call bad_case,scan_shift_broken,check-scan-shift CHECK_DEF=$(CASES)/scan_shift_broken/refx.def \
	    SCAN_SHIFT_BUILD=$(CASES_BUILD)/scan_shift_broken,chain 3 stops after chain3_flop1)
	$(call bad_case,scan_shift_no_enable,check-scan-shift CHECK_DEF=$(CASES)/scan_shift_no_enable/refx.def \
	    SCAN_SHIFT_BUILD=$(CASES_BUILD)/scan_shift_no_enable,chain 5: the pattern never came out)
	$(call bad_case,xprop_no_reset,check-xprop XPROP_BUILD=$(CASES_BUILD)/xprop_no_reset \
	    CHECK_RTL="$(XPROP_NO_RESET_RTL)",cfg_sts_valid unknown)
	$(call bad_case,xprop_b0_unpatched,check-xprop XPROP_BUILD=$(CASES_BUILD)/xprop_b0_unpatched \
	    XPROP_DEFINES=-DXPROP_LATE_FILL,the simulation stopped)
	$(call bad_case,check_vt_slvt,check-vt CHECK_DEF=$(CASES)/check_vt_slvt/refx.def,SLVT is 40.0%)
	$(call bad_case,check_spares_group_removed,check-spares \
	    CHECK_DEF=$(CASES)/check_spares_group_removed/refx.def,sites lie over 30 um)
	$(call bad_case,check_outline_aspect,check-outline CHECK_DEF=$(CASES)/check_outline_aspect/refx.def \
	    NETLIST=$(CASES)/check_outline_aspect/refx.v CHECKS_BUILD=$(CASES_BUILD),core aspect 1.997)
