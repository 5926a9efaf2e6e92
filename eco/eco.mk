include tools/eco.mk

.PHONY: b0-rtl b0-bench b0-synth b0-layout b0-equiv b0-equiv-bad b0-electrical-bad b0-xor b0-doc b0-checks

b0-rtl: $(B0_BUILD)/rtl/.patched
b0-synth: $(B0_BUILD)/synth/refx.v
b0-layout: $(B0_FINAL)/refx.gds

B0_TARGETS = b0-bench b0-equiv b0-equiv-bad b0-electrical-bad b0-xor $(B0_BUILD)/synth/refx.v $(B0_FINAL)/edits.tcl \
    $(B0_FINAL)/refx.odb $(B0_FINAL)/refx.gds
$(B0_TARGETS): private FLOW_CPUS = $(B0_CPUS)
$(B0_TARGETS): private FLOW_THREADS = $(B0_THREADS)

# the frozen RTL with the b0 patch, in a copy
$(B0_BUILD)/rtl/.patched: $(sort $(wildcard rtl/*.v)) eco/b0.patch
	rm -rf $(B0_BUILD)/rtl
	mkdir -p $(B0_BUILD)
	cp -r rtl $(B0_BUILD)/rtl
	patch -p1 --no-backup-if-mismatch -d $(B0_BUILD) < eco/b0.patch
	touch $@

b0-bench: $(B0_BUILD)/rtl/.patched
	$(b0_bench)

# the own checks of the b0 layout, the four-state run on the patched RTL
b0-checks: $(B0_BUILD)/rtl/.patched
	$(MAKE) --no-print-directory checks STEPPING=b0 CHECK_DEF=$(FLOW_BUILD)/b0/refx.def \
	    CHECK_RTL="$(B0_RTL)" XPROP_DEFINES=-DXPROP_LATE_FILL

$(B0_BUILD)/synth/refx.v: private FLOW_BUILD = $(B0_BUILD)
$(B0_BUILD)/synth/refx.v: $(B0_BUILD)/rtl/.patched $(FLOW_SDC) tools/synth.tcl
	$(b0_synth)

# Spares are picked and nets found on the a0 netlist, then the router rewires and reroutes the a0 database.
$(B0_FINAL)/edits.tcl: $(FLOW_BUILD)/a0/refx.odb $(FLOW_BUILD)/a0/refx.def $(FLOW_BUILD)/a0/refx.v $(NETLIST) eco/b0_edits.py
	mkdir -p $(B0_FINAL)
	$(FLOW_PIN) python3 eco/b0_edits.py --netlist $(FLOW_BUILD)/a0/refx.v --def $(FLOW_BUILD)/a0/refx.def \
	    --reference $(NETLIST) --lib-dir $(PLATFORM_DIR)/lib/NLDM --tcl $@ --report $(B0_FINAL)/edits.txt

$(B0_FINAL)/refx.odb: $(FLOW_BUILD)/a0/refx.odb $(B0_FINAL)/edits.tcl flow/eco_b0.tcl flow/report.tcl
	$(b0_route)

$(B0_FINAL)/refx.gds: $(B0_FINAL)/refx.odb flow/gds.py
	$(FLOW_PIN) klayout -zz -r flow/gds.py -rd def_file=$(B0_FINAL)/refx.def -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) > $(B0_FINAL)/gds.log 2>&1

# The ECO stage must fail when an edit hangs a long branch on an a0 net: the inverter of the word 0 take is
# taken from spare group 22, about 165 um from the nearest pin of its net.
B0_ELECTRICAL_BAD_CASE = tests/cases/b0_far_inverter
B0_ELECTRICAL_BAD = $(B0_BUILD)/electrical_bad

b0-electrical-bad: $(FLOW_BUILD)/a0/refx.odb $(B0_FINAL)/edits.tcl $(B0_ELECTRICAL_BAD_CASE)/change.sed flow/eco_b0.tcl flow/report.tcl
	rm -rf $(B0_ELECTRICAL_BAD)
	mkdir -p $(B0_ELECTRICAL_BAD)
	sed -f $(B0_ELECTRICAL_BAD_CASE)/change.sed $(B0_FINAL)/edits.tcl > $(B0_ELECTRICAL_BAD)/edits.tcl
	@! cmp -s $(B0_FINAL)/edits.tcl $(B0_ELECTRICAL_BAD)/edits.tcl || \
	    { echo "b0-electrical-bad: FAIL: $(B0_ELECTRICAL_BAD_CASE)/change.sed matches nothing in the edits"; exit 1; }
	@if B0_FINAL_DIR=$(B0_ELECTRICAL_BAD) $(b0_route_bad); then \
	    echo "b0-electrical-bad: FAIL: the ECO stage passed $(B0_ELECTRICAL_BAD_CASE)"; exit 1; \
	elif ! grep -q 'pins over their slew or capacitance limit that a0 does not have' $(B0_ELECTRICAL_BAD)/eco_b0.log; then \
	    echo "b0-electrical-bad: FAIL: the ECO stage failed for another reason, see $(B0_ELECTRICAL_BAD)/eco_b0.log"; exit 1; \
	else \
	    echo "b0-electrical-bad: $(B0_ELECTRICAL_BAD_CASE) fails as it must:"; \
	    grep -o 'eco_b0: [0-9]* pins over .*' $(B0_ELECTRICAL_BAD)/eco_b0.log | head -1; \
	fi

# b0 netlist against the patched RTL, with the b0 synthesis stages as hints
B0_EQUIV_NAMES = $(B0_BUILD)/equiv/names.tsv
B0_EQUIV_BAD_CASE = tests/cases/b0_equiv_gate_changed

b0-equiv b0-equiv-bad: private FLOW_RTL = $(B0_RTL)
b0-equiv b0-equiv-bad: private EQUIV_BUILD = $(B0_BUILD)/equiv
b0-equiv b0-equiv-bad: private EQUIV_STAGES = $(B0_BUILD)/synth/stages

b0-equiv: $(B0_BUILD)/synth/refx.v $(B0_FINAL)/refx.odb
	$(b0_equiv_names)
	$(call equiv_job,b0,$(B0_FINAL)/refx.v,0,--renames $(B0_EQUIV_NAMES))

# the check must find one gate of the flag changed in a copy of the b0 netlist
b0-equiv-bad: $(B0_BUILD)/synth/refx.v $(B0_FINAL)/refx.odb $(B0_EQUIV_BAD_CASE)/change.sed
	$(b0_equiv_names)
	sed -f $(B0_EQUIV_BAD_CASE)/change.sed $(B0_FINAL)/refx.v > $(B0_BUILD)/equiv/gate_changed.v
	! cmp -s $(B0_FINAL)/refx.v $(B0_BUILD)/equiv/gate_changed.v
	$(call equiv_job,gate_changed,$(B0_BUILD)/equiv/gate_changed.v,1,--renames $(B0_EQUIV_NAMES))

# layers under M1 must be equal to a0's; M1 and above are expected to differ
b0-xor: $(B0_FINAL)/refx.gds
	$(FLOW_PIN) klayout -zz -r eco/b0_xor.py -rd a_gds=$(FLOW_BUILD)/a0/refx.gds -rd b_gds=$< \
	    -rd report=$(B0_FINAL)/xor.tsv -rd threads=$(B0_THREADS) > $(B0_FINAL)/xor.log 2>&1; \
	status=$$?; \
	tail -n 1 $(B0_FINAL)/xor.log; \
	exit $$status

# The document is written from the b0 build as it stands, so that it never starts a layout run.
b0-doc: private FLOW_CPUS = $(B0_CPUS)
b0-doc: eco/b0_report.py
	$(FLOW_PIN) python3 eco/b0_report.py --edits $(B0_FINAL)/edits.txt --a0-def $(FLOW_BUILD)/a0/refx.def \
	    --b0-def $(B0_FINAL)/refx.def --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef' -o doc/eco_b0_edits.rst
