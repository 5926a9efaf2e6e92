# d0 against c0, port by port and cycle by cycle, over the bench's runs: d0's routed netlist (d0_netlist)
# against c0's RTL (c0_rtl) and against c0's routed netlist (c0_netlist), over the runs of d0's design file
# (+period_ns=0.8333) and those of c0's (the bench's default period). Each design runs the locked bench unchanged
# with a trace module bound to refx, which prints every port once a cycle of each clock; the traces of each pair
# must be equal at every bit that is known in both, and a bit unknown in one alone passes only in the first 8
# cycles of its clock. scan_out is left out: the RTL ties it low, and in each layout it is the last flop of a
# chain.
PORT_COMPARE_BUILD ?= build/port_compare
PORT_COMPARE_D0 ?= build/d0/flow/d0/refx.v
PORT_COMPARE_C0 ?= build/c0/flow/c0/refx.v
PORT_COMPARE_LISTS = d0 c0
PORT_COMPARE_JOBS ?= 4
PORT_COMPARE_TIMEOUT = timeout 600
PORT_COMPARE_PYTHON = PYTHONDONTWRITEBYTECODE=1 python3
PORT_COMPARE_MODELS = tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v

.PHONY: d0-compare d0-compare-bad d0-compare-ci

# In CI the flows stop at placement: the placed netlists of c0 and d0, with their chains stitched, as the
# equivalence steps write them.
d0-compare-ci:
	$(MAKE) --no-print-directory d0-compare PORT_COMPARE_D0=$(D0_FLOW)/equiv/place.v \
	    PORT_COMPARE_C0=$(C0_FLOW)/equiv/place.v PORT_COMPARE_BUILD=build/port_compare_placed
	$(MAKE) --no-print-directory d0-compare-bad PORT_COMPARE_BUILD=build/port_compare_placed

# $(1) run list, $(2) design folder, $(3) further arguments of prepare
define port_compare_prepare
	$(PORT_COMPARE_PYTHON) scripts/port_compare.py prepare --design designs/refx_d0.json \
	    --runs designs/refx_$(1).json --ports-from $(PORT_COMPARE_D0) --model $(PORT_COMPARE_MODELS) \
	    --out $(PORT_COMPARE_BUILD)/$(1)/$(2) $(3)
endef

d0-compare:
	@for input in $(PORT_COMPARE_D0) $(PORT_COMPARE_C0) designs/refx_d0.json designs/refx_c0.json; do \
	    test -s $$input || { echo "port_compare: FAIL: missing input $$input"; exit 1; }; \
	done
	rm -rf $(PORT_COMPARE_BUILD)
	@for list in $(PORT_COMPARE_LISTS); do \
	    $(call port_compare_prepare,$$list,c0_rtl,) || exit 1; \
	    $(call port_compare_prepare,$$list,c0_netlist,--netlist $(PORT_COMPARE_C0) \
	        --kit-models $(PLATFORM_DIR)/verilog/stdcell) || exit 1; \
	    $(call port_compare_prepare,$$list,d0_netlist,--netlist $(PORT_COMPARE_D0) \
	        --kit-models $(PLATFORM_DIR)/verilog/stdcell) || exit 1; \
	done
	@for list in $(PORT_COMPARE_LISTS); do \
	    for design in c0_rtl c0_netlist d0_netlist; do \
	        sed "s|^|$(PORT_COMPARE_BUILD)/$$list/$$design |" $(PORT_COMPARE_BUILD)/$$list/$$design/runs.txt; \
	    done; \
	done > $(PORT_COMPARE_BUILD)/jobs.txt
	@echo "port_compare: $$(wc -l < $(PORT_COMPARE_BUILD)/jobs.txt) simulations, $(PORT_COMPARE_JOBS) at a time"
	@$(FLOW_PIN) xargs -P $(PORT_COMPARE_JOBS) -L 1 sh -c 'cd $$0 && number=$$1 && shift && \
	    $(PORT_COMPARE_TIMEOUT) $(call SIM_BENCH,files.f,refx_tb,1) "$$@" +port_trace=$$PWD/run$$number.trace \
	        > run$$number.log 2>&1; echo "$$?" > run$$number.status' < $(PORT_COMPARE_BUILD)/jobs.txt
	@status=0; \
	for list in $(PORT_COMPARE_LISTS); do \
	    while read number plusargs; do \
	        name="$$list list, run $$number ($$plusargs)"; \
	        for reference in c0_rtl c0_netlist; do \
	            dir=$(PORT_COMPARE_BUILD)/$$list; \
	            $(PORT_COMPARE_PYTHON) scripts/port_compare.py judge --name "d0_netlist against $$reference, $$name" \
	                --a $$dir/d0_netlist/run$$number.trace --a-log $$dir/d0_netlist/run$$number.log \
	                --b $$dir/$$reference/run$$number.trace --b-log $$dir/$$reference/run$$number.log \
	                --ignore scan_out || status=1; \
	        done; \
	    done < $(PORT_COMPARE_BUILD)/$$list/d0_netlist/runs.txt; \
	done | tee $(PORT_COMPARE_BUILD)/compare.log; \
	grep -q 'FAIL' $(PORT_COMPARE_BUILD)/compare.log && status=1; \
	pairs=$$(grep -c ': equal at' $(PORT_COMPARE_BUILD)/compare.log); \
	if [ $$status -eq 0 ] && [ $$pairs -eq $$(( 2 * $$(wc -l < $(PORT_COMPARE_BUILD)/jobs.txt) / 3 )) ]; then \
	    echo "port_compare: PASS: $$pairs comparisons equal at every port but scan_out" | tee -a $(PORT_COMPARE_BUILD)/compare.log; \
	else \
	    echo "port_compare: FAIL: $$pairs comparisons of $$(( 2 * $$(wc -l < $(PORT_COMPARE_BUILD)/jobs.txt) / 3 )) equal, see $(PORT_COMPARE_BUILD)/compare.log"; exit 1; \
	fi

# The judge on bad inputs, made from the good pair of run 2 of d0's netlist and c0's RTL: one known data bit flipped on
# one line; a trace cut short; a log without the bench's pass line; and the good pair judged with the unknown
# allowed for only the first 3 cycles, where d0_netlist's cfg_sts_valid is unknown at cycle 3. Each must fail for
# its reason.
PORT_COMPARE_BAD = $(PORT_COMPARE_BUILD)/bad
PORT_COMPARE_GOOD = $(PORT_COMPARE_BUILD)/d0
# $(1) case, $(2) trace and log of the second side without their extension, $(3) reason, $(4) further arguments
define port_compare_bad
	@$(PORT_COMPARE_PYTHON) scripts/port_compare.py judge --name $(1) \
	    --a $(PORT_COMPARE_GOOD)/d0_netlist/run2.trace --a-log $(PORT_COMPARE_GOOD)/d0_netlist/run2.log \
	    --b $(2).trace --b-log $(2).log --ignore scan_out $(4) > $(PORT_COMPARE_BAD)/$(1).out 2>&1 \
	    && { echo "d0-compare-bad: FAIL: the $(1) case passed"; exit 1; }; \
	grep -q "FAIL: .*$(3)" $(PORT_COMPARE_BAD)/$(1).out \
	    || { echo "d0-compare-bad: FAIL: the $(1) case failed for another reason, see $(PORT_COMPARE_BAD)/$(1).out"; exit 1; }; \
	echo "d0-compare-bad: $(1) fails as it must: $$(grep -o 'FAIL: .*' $(PORT_COMPARE_BAD)/$(1).out)"
endef

d0-compare-bad:
	@test -s $(PORT_COMPARE_GOOD)/c0_rtl/run2.trace \
	    || { echo "d0-compare-bad: FAIL: no trace of run 2 in $(PORT_COMPARE_GOOD)/c0_rtl: run make d0-compare"; exit 1; }
	rm -rf $(PORT_COMPARE_BAD)
	mkdir -p $(PORT_COMPARE_BAD)
	$(PORT_COMPARE_PYTHON) scripts/port_compare.py spoil --trace $(PORT_COMPARE_GOOD)/c0_rtl/run2.trace \
	    --port cp0_ret_data --line 400 --out $(PORT_COMPARE_BAD)/flipped.trace
	cp $(PORT_COMPARE_GOOD)/c0_rtl/run2.log $(PORT_COMPARE_BAD)/flipped.log
	head -n 300 $(PORT_COMPARE_GOOD)/c0_rtl/run2.trace > $(PORT_COMPARE_BAD)/short.trace
	cp $(PORT_COMPARE_GOOD)/c0_rtl/run2.log $(PORT_COMPARE_BAD)/short.log
	cp $(PORT_COMPARE_GOOD)/c0_rtl/run2.trace $(PORT_COMPARE_BAD)/failed.trace
	grep -v '^BENCH PASS$$' $(PORT_COMPARE_GOOD)/c0_rtl/run2.log > $(PORT_COMPARE_BAD)/failed.log
	$(call port_compare_bad,flipped,$(PORT_COMPARE_BAD)/flipped,differs at cp0_ret_data,)
	$(call port_compare_bad,short,$(PORT_COMPARE_BAD)/short,is cut short,)
	$(call port_compare_bad,failed,$(PORT_COMPARE_BAD)/failed,did not end with BENCH PASS,)
	$(call port_compare_bad,unsettled,$(PORT_COMPARE_GOOD)/c0_rtl/run2,cfg_sts_valid (unknown in d0_netlist alone),--settle 3)
