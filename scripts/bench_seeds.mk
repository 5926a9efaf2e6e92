# The workload at seeds 1 to 16 and WAIT_DEPTH 8 and 16, on the RTL of every stepping, with the project's simulator
# and each design's first clock as sign-off's bench gives it. bench_seeds.py tables the lowest return rates over the
# seeds; make bench-seeds-record writes the table to runs/bench_seeds.rst. A run that fails or prints no figure fails
# the target.
BENCH_SEEDS_BUILD ?= build/bench_seeds
BENCH_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
BENCH_SEEDS_DEPTHS = 8 16
BENCH_SEEDS_DESIGNS = design.json designs/refx_b0.json designs/refx_c0.json designs/refx_d0.json
BENCH_SEEDS_TIMEOUT = timeout 300

.PHONY: bench-seeds bench-seeds-record

bench-seeds: b0-rtl
	rm -rf $(BENCH_SEEDS_BUILD)
	@for design in $(BENCH_SEEDS_DESIGNS); do \
	    for depth in $(BENCH_SEEDS_DEPTHS); do \
	        out=$(BENCH_SEEDS_BUILD)/$$(basename $$design .json)_$$depth; \
	        args=$$(python3 scripts/bench_depth.py --design $$design --depth $$depth \
	            --models $(sort $(wildcard tb/models/*.v)) --out $$out) || exit 1; \
	        period=$$(jq -r '.clocks[0].period_ns' $$design); \
	        for seed in $(BENCH_SEEDS); do \
	            seed_args=$$(echo "$$args" | sed "s/+seed=[0-9]*/+seed=$$seed/"); \
	            $(BENCH_SEEDS_TIMEOUT) $(FLOW_PIN) $(call SIM_BENCH,$$out/files.f,refx_tb,1) $$seed_args \
	                +period_ns=$$period > $$out/seed_$$seed.log 2>&1; \
	            echo "exit $$?" >> $$out/seed_$$seed.log; \
	        done; \
	    done; \
	done
	python3 scripts/bench_seeds.py --build $(BENCH_SEEDS_BUILD) --designs $(BENCH_SEEDS_DESIGNS) \
	    --depths $(BENCH_SEEDS_DEPTHS) --seeds $(BENCH_SEEDS) --out $(BENCH_SEEDS_BUILD)/table.rst

bench-seeds-record: bench-seeds
	cp $(BENCH_SEEDS_BUILD)/table.rst runs/bench_seeds.rst
