# The detour wait runs the bench's detour_wait test on the RTL of a0 and c0, as sign-off's bench does behind
# busy_bank, with the project's simulator. The test runs the fabric clock at the core clock's period, so that the
# crossing keeps one phase; here the core clock runs at the bench's 1 ns and at 1.252 ns. Each setting runs again
# with port 0's misses off, and that run must pass for the figures of the first to count.
BENCH_DETOUR_BUILD ?= build/bench_detour
BENCH_DETOUR_DESIGNS = design.json designs/refx_c0.json
BENCH_DETOUR_PERIODS = 1.0 1.252
BENCH_DETOUR_CONTROL = +detour_misses=0
BENCH_DETOUR_TIMEOUT = timeout 120

.PHONY: bench-detour

bench-detour:
	rm -rf $(BENCH_DETOUR_BUILD)
	@failed=0; \
	for design in $(BENCH_DETOUR_DESIGNS); do \
	    out=$(BENCH_DETOUR_BUILD)/$$(basename $$design .json); \
	    mkdir -p $$out; \
	    jq -r '.bench.files[], .files[]' $$design > $$out/files.f; \
	    ls $(sort $(wildcard tb/models/*.v)) >> $$out/files.f; \
	    stepping=$$(jq -r '.bench.plusargs[0]' $$design | tr ' ' '\n' | grep '^+stepping=' || true); \
	    for period in $(BENCH_DETOUR_PERIODS); do \
	        for stream in detour control; do \
	            args="+test=detour_wait +seed=1$${stepping:+ $$stepping}"; \
	            args="$$args +period_ns=$$period"; \
	            [ $$stream = control ] && args="$$args $(BENCH_DETOUR_CONTROL)"; \
	            log=$$out/$${stream}_$$period.log; \
	            start=$$(date +%s.%N); \
	            $(BENCH_DETOUR_TIMEOUT) $(FLOW_PIN) $(call SIM_BENCH,$$out/files.f,refx_tb,1) $$args > $$log 2>&1; \
	            status=$$?; \
	            seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	            verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	            echo "bench-detour: $$design, $$stream, $$period ns ($$args): $$(grep -o 'the longest waited .* grants of the bank' $$log | sed 's/^the //;s/ of the bank//'), $${verdict:-no verdict} (exit $$status, $$(printf '%.1f' $$seconds) s)"; \
	            if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	                failed=1; \
	                [ $$stream = control ] && echo "bench-detour: the control run failed, see $$log"; \
	            fi; \
	        done; \
	    done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bench-detour: PASS"; else echo "bench-detour: FAIL"; fi; \
	[ $$failed -eq 0 ]
