# The design files run the bench at the default queue depth of 8. The workload, with its four-port and
# three-port figures, runs again at the largest depth for the RTL of a0, c0 and d0, each at its own clock.
BENCH_DEPTH_BUILD ?= build/bench_depth
BENCH_DEPTH = 16
BENCH_DEPTH_DESIGNS = design.json designs/refx_c0.json designs/refx_d0.json
BENCH_DEPTH_TIMEOUT = timeout 600

.PHONY: bench-depth

bench-depth:
	rm -rf $(BENCH_DEPTH_BUILD)
	@failed=0; \
	for design in $(BENCH_DEPTH_DESIGNS); do \
	    out=$(BENCH_DEPTH_BUILD)/$$(basename $$design .json); \
	    args=$$(python3 scripts/bench_depth.py --design $$design --depth $(BENCH_DEPTH) \
	        --models $(sort $(wildcard tb/models/*.v)) --out $$out) || exit 1; \
	    $(BENCH_DEPTH_TIMEOUT) $(FLOW_PIN) $(call SIM_BENCH,$$out/files.f,refx_tb,1) $$args > $$out/workload.log 2>&1; \
	    status=$$?; \
	    echo "bench-depth: $$design at WAIT_DEPTH $(BENCH_DEPTH): $$(grep -o 'FIGURE .*' $$out/workload.log | sed 's/^FIGURE //' | tr '\n' ' ')$$(tail -n 1 $$out/workload.log) (exit $$status)"; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$out/workload.log)" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
