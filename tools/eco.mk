# second stepping b0: the patched RTL's bench and synthesis, the ECO route and its equivalence

B0_BUILD = build/b0
B0_FINAL = $(FLOW_BUILD)/b0
B0_RTL = $(patsubst rtl/%,$(B0_BUILD)/rtl/%,$(sort $(wildcard rtl/*.v)))
B0_BENCH_FILES = $(B0_RTL) $(sort $(wildcard tb/models/*.v)) tb/refx_model.sv tb/refx_tb.sv

# Every b0 run keeps to three cores of its own, apart from the a0 flow.
B0_CPUS = 12-14
B0_THREADS = 3

# one run for each of the design's plusargs, with the stepping added
define b0_bench
	rm -rf $(B0_BUILD)/bench
	mkdir -p $(B0_BUILD)/bench
	printf '%s\n' $(B0_BENCH_FILES) > $(B0_BUILD)/bench/files.f
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
	    > $(B0_BUILD)/bench/plusargs.txt
	@failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed -e 's/+//g' -e 's/=/_/g' -e 's/ /,/g'); \
	    $(FLOW_PIN) $(SIM_RUN) -f $(B0_BUILD)/bench/files.f --top refx_tb --timescale 1ns/100fs \
	        $$args +stepping=b0 > $(B0_BUILD)/bench/$$name.log 2>&1; \
	    status=$$?; \
	    last=$$(tail -n 1 $(B0_BUILD)/bench/$$name.log); \
	    echo "b0 bench: $$name: $$last (exit $$status)"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done < $(B0_BUILD)/bench/plusargs.txt; \
	[ $$failed -eq 0 ] || { echo "b0 bench: FAIL: $$failed runs"; exit 1; }
endef

define b0_synth
	mkdir -p $(B0_BUILD)/synth
	$(SYNTH_RUN) $(B0_BUILD)/synth $(FLOW_SDC) $(B0_RTL) > $(B0_BUILD)/synth/log.txt 2>&1
endef

define b0_route
	$(call ROUTER_SCRIPT_LOG,flow/eco_b0.tcl,$(B0_FINAL)/eco_b0.log)
endef

# the same stage on a changed copy of the edits, in the folder that B0_FINAL_DIR names
b0_route_bad = $(call ROUTER_SCRIPT_LOG,flow/eco_b0.tcl,$(B0_ELECTRICAL_BAD)/eco_b0.log) > /dev/null 2>&1

# The flag's flop keeps the name of its spare, so the checker's copy of the netlist takes the name that b0
# synthesis gave the register. The flop is found by the net on its data pin, since each ECO run picks its own.
define b0_equiv_names
	mkdir -p $(dir $(B0_EQUIV_NAMES))
	python3 tools/equiv_registers.py --edits $(B0_FINAL)/edits.txt --record $(B0_BUILD)/synth/registers.tsv \
	    --register u_status.late_fill_flag=b0_late_fill_next -o $(B0_EQUIV_NAMES)
endef
