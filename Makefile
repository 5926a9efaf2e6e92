# refx: build, test and sign-off

include tools/tools.mk
-include flow/flow.mk
-include flow/back.mk
-include model/model.mk
-include scripts/checks.mk
-include eco/eco.mk
-include flow/c0.mk
-include flow/d0.mk
-include scripts/layout_tables.mk
-include scripts/port_compare.mk
-include scripts/bench_depth.mk
-include scripts/bench_detour.mk
-include scripts/bench_seeds.mk

CONFIG = signoff/refx.toml
C0_CONFIG = signoff/refx-c0.toml
STEPPING ?= a0
D0_CONFIG = signoff/refx-d0.toml
STEPPING_CONFIG = $(if $(filter c0,$(STEPPING)),$(C0_CONFIG),$(if $(filter d0,$(STEPPING)),$(D0_CONFIG),$(CONFIG)))

.PHONY: all bench ci ci-function ci-early signoff released-check handoff handoff-check clean

all: signoff

build:
	mkdir -p build

# bench on the RTL, through the sign-off command
bench: | build
	$(SIGNOFF) run $(STEPPING_CONFIG) -D stepping=$(STEPPING) --only lock,design,bench --out build/signoff/bench

# A sign-off run passes on its last line, and only on PASS or PARTIAL with exit 0, because OPEN also exits 0.
define signoff_step
	@mkdir -p build/signoff
	@$(FLOW_PIN) $(SIGNOFF) run $(STEPPING_CONFIG) -D stepping=$(STEPPING) $(1) --out $(2) > $(2).log 2>&1; \
	status=$$?; \
	verdict=$$(tail -n 1 $(2).log); \
	echo "$(notdir $(2)): $$verdict (exit $$status), see $(2).log"; \
	[ $$status -eq 0 ] && echo "$$verdict" | grep -qE '^SIGNOFF (PASS|PARTIAL)( |$$)'
endef

# coverage is in since the RTL freeze
CI_FUNCTION = lock,design,bench,mutants,coverage
comma = ,
SIGNOFF_JOBS ?= 3

ci-function: | build
	$(call signoff_step,--only $(CI_FUNCTION) -j $(SIGNOFF_JOBS),build/signoff/ci-function-$(STEPPING))

ci-early: | build
	@test -f $(FLOW_BUILD)/9_place.def || { echo "ci-early: FAIL: no placed design at $(FLOW_BUILD)/9_place.def"; exit 1; }
	$(call signoff_step,--early $(FLOW_BUILD)/9_place.def,build/signoff/ci-early-$(STEPPING))

# Each step runs even after a failure, so that one CI run reports all of them. The function checks need
# nothing that the flow builds, so they run beside it on cores of their own, and the flows of c0 and d0 run
# beside a0's on four more. The d0 checks judge the outline against a0's netlist, and the port comparison of d0
# with c0 reads both respins' placed netlists, so they run last.
CI_BUILD = build/ci
CI_STEPS = ci-flow equiv ci-early check-cases layout-tables-bad bench-depth
CI_RESPIN_STEPS = c0-ci-flow c0-equiv c0-ci-early d0-ci-flow d0-equiv d0-ci-early
CI_LAST_STEPS = d0-checks-ci d0-compare-ci
CI_FUNCTION_CPUS ?= 8-14
CI_RESPIN_CPUS ?= 4-7

# $(1) step, $(2) make arguments
define ci_step
start=$$(date +%s); \
if $(MAKE) --no-print-directory $(2) > $(CI_BUILD)/$(1).log 2>&1; then result=passed; else result=FAILED; fi; \
echo "$$result $$(( $$(date +%s) - start ))" > $(CI_BUILD)/$(1).result
endef

ci: | build
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/*.result
	@( $(call ci_step,ci-function,ci-function FLOW_CPUS=$(CI_FUNCTION_CPUS) SIGNOFF_JOBS=6); \
	   $(call ci_step,c0-ci-function,ci-function STEPPING=c0 FLOW_CPUS=$(CI_FUNCTION_CPUS) SIGNOFF_JOBS=6); \
	   $(call ci_step,d0-ci-function,ci-function STEPPING=d0 FLOW_CPUS=$(CI_FUNCTION_CPUS) SIGNOFF_JOBS=6) ) & \
	( for step in $(CI_RESPIN_STEPS); do $(call ci_step,$$step,$$step FLOW_CPUS=$(CI_RESPIN_CPUS)); done ) & \
	for step in $(CI_STEPS); do $(call ci_step,$$step,$$step); done; \
	wait; \
	for step in $(CI_LAST_STEPS); do $(call ci_step,$$step,$$step); done; \
	passed=0; \
	failed=0; \
	for step in ci-function c0-ci-function d0-ci-function $(CI_STEPS) $(CI_RESPIN_STEPS) $(CI_LAST_STEPS); do \
	    read result seconds < $(CI_BUILD)/$$step.result || { result=FAILED; seconds=0; }; \
	    echo "ci: $$step $$result in $$seconds s, see $(CI_BUILD)/$$step.log"; \
	    if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); tail -n 5 $(CI_BUILD)/$$step.log | sed 's/^/    /'; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/flow build/signoff build/checks

# hand-off views for chip integration: GDS, LEF, Liberty and SPEF by corner, netlist, constraints
HANDOFF ?= build/handoff/$(STEPPING)
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_LAYOUT = $(if $(filter c0,$(STEPPING)),$(C0_FLOW),$(if $(filter d0,$(STEPPING)),$(D0_FLOW),$(FLOW_BUILD)))/$(STEPPING)
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_PINS ?= doc/refx_pins.csv
HANDOFF_VT = $(if $(filter d0,$(STEPPING)),LVT SLVT,LVT)
HANDOFF_FUNC_SDC = $(if $(filter d0,$(STEPPING)),$(D0_SDC),constraints/refx_func.sdc)
export STEPPING HANDOFF_VT

# The routed layout is built by its own targets, so that the views never start a layout run. Every view is
# written from copies of the layout files, because a layout run in another session can replace them midway, and
# the copies are compared with the layout again at the end.
handoff: | build
	@for file in refx.odb refx.def refx.v refx.gds; do \
	    test -f $(HANDOFF_LAYOUT)/$$file || { echo "handoff: FAIL: no $(HANDOFF_LAYOUT)/$$file"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_WORK)
	cp $(HANDOFF_LAYOUT)/refx.odb $(HANDOFF_LAYOUT)/refx.def $(HANDOFF_WORK)/
	cp $(HANDOFF_LAYOUT)/refx.gds $(HANDOFF_LAYOUT)/refx.v $(HANDOFF)/
	grep -v '^set_driving_cell' $(HANDOFF_FUNC_SDC) > $(HANDOFF_WORK)/refx_func_view.sdc
	grep -v '^set_driving_cell' constraints/refx_shift.sdc > $(HANDOFF_WORK)/refx_shift_view.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CORNER=$$corner \
	        $(call ROUTER_SCRIPT_LOG,flow/handoff.tcl,$(HANDOFF_WORK)/views_$$corner.log) || exit 1; \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CORNER=$$corner \
	        $(call ROUTER_SCRIPT_LOG,flow/handoff_shift.tcl,$(HANDOFF_WORK)/shift_$$corner.log) || exit 1; \
	    python3 flow/handoff_sdc.py $(HANDOFF_FUNC_SDC) $(HANDOFF_WORK)/arrival_func_$$corner.txt \
	        $$corner $(HANDOFF)/refx_func_$$corner.sdc || exit 1; \
	    python3 flow/handoff_sdc.py constraints/refx_shift.sdc $(HANDOFF_WORK)/arrival_shift_$$corner.txt \
	        $$corner $(HANDOFF)/refx_shift_$$corner.sdc || exit 1; \
	done
	! grep -E 'STA-0366|STA-0471|STA-0350|not found' $(HANDOFF_WORK)/views_*.log $(HANDOFF_WORK)/shift_*.log
	cp $(HANDOFF_PINS) $(HANDOFF)/refx_pins.csv
	@for file in $(HANDOFF_WORK)/refx.odb $(HANDOFF_WORK)/refx.def $(HANDOFF)/refx.gds $(HANDOFF)/refx.v; do \
	    cmp -s $$file $(HANDOFF_LAYOUT)/$$(basename $$file) \
	        || { echo "handoff: FAIL: $(HANDOFF_LAYOUT)/$$(basename $$file) changed during the run"; exit 1; }; \
	done

# Read-back of the views. The model is timed in stock OpenSTA, where the hand-off SDC must load without the
# sign-off helper, and the flat netlist in the router. A model that is optimistic hides misses at the top, so it
# may be optimistic by 2 ps at most, which covers the difference between the two timers. It may be pessimistic by
# 10 ps (1% of the core clock period), which covers the interpolation of its tables.
HANDOFF_CHECK = $(HANDOFF)/check
HANDOFF_OPTIMISTIC = 2
HANDOFF_PESSIMISTIC = 10
HANDOFF_TIMER = $(FLOW_PIN) sta -no_init -no_splash -threads $(FLOW_THREADS) -exit
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_BAD = tests/cases/handoff_lef_pin_layer

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=0; \
	python3 scripts/check_handoff.py lef --lef $(HANDOFF)/refx.lef --pins $(HANDOFF)/refx_pins.csv \
	    --def $(HANDOFF_WORK)/refx.def --tech-lef $(HANDOFF_TECH_LEF) > $(HANDOFF_CHECK)/lef.txt 2>&1 || failed=1; \
	cat $(HANDOFF_CHECK)/lef.txt; \
	python3 scripts/check_handoff.py wrapper --netlist $(HANDOFF)/refx.v --top refx_model_top \
	    --output $(HANDOFF_CHECK)/refx_model_top.v || failed=1; \
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        HANDOFF_DIR=$(HANDOFF) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_VIEW=model \
	            CHECK_WRAPPER=$(HANDOFF_CHECK)/refx_model_top.v CHECK_OUT=$(HANDOFF_CHECK)/model_$${mode}_$$corner.tsv \
	            $(HANDOFF_TIMER) scripts/check_handoff_timing.tcl > $(HANDOFF_CHECK)/model_$${mode}_$$corner.log 2>&1; \
	        HANDOFF_DIR=$(HANDOFF) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_VIEW=flat \
	            CHECK_OUT=$(HANDOFF_CHECK)/flat_$${mode}_$$corner.tsv \
	            $(ROUTER_RUN) scripts/check_handoff_timing.tcl > $(HANDOFF_CHECK)/flat_$${mode}_$$corner.log 2>&1; \
	        python3 scripts/check_handoff.py timing --corner "$$corner $$mode" \
	            --optimistic $(HANDOFF_OPTIMISTIC) --pessimistic $(HANDOFF_PESSIMISTIC) \
	            --model $(HANDOFF_CHECK)/model_$${mode}_$$corner.tsv --flat $(HANDOFF_CHECK)/flat_$${mode}_$$corner.tsv \
	            --logs $(HANDOFF_CHECK)/model_$${mode}_$$corner.log $(HANDOFF_CHECK)/flat_$${mode}_$$corner.log \
	            > $(HANDOFF_CHECK)/timing_$${mode}_$$corner.txt 2>&1 || failed=1; \
	        cat $(HANDOFF_CHECK)/timing_$${mode}_$$corner.txt; \
	    done; \
	done; \
	sed -f $(HANDOFF_BAD)/change.sed $(HANDOFF)/refx.lef > $(HANDOFF_CHECK)/refx_bad.lef; \
	if cmp -s $(HANDOFF)/refx.lef $(HANDOFF_CHECK)/refx_bad.lef; then \
	    echo "handoff-check: FAIL: $(HANDOFF_BAD)/change.sed matches nothing in the LEF"; failed=1; \
	elif python3 scripts/check_handoff.py lef --lef $(HANDOFF_CHECK)/refx_bad.lef --pins $(HANDOFF)/refx_pins.csv \
	    --def $(HANDOFF_WORK)/refx.def --tech-lef $(HANDOFF_TECH_LEF) > $(HANDOFF_CHECK)/lef_bad.txt 2>&1; then \
	    echo "handoff-check: FAIL: the LEF check passed $(HANDOFF_BAD)"; failed=1; \
	elif ! grep -qE '^check_handoff lef: scan_in\[7\]: M5 .* in the LEF, M4 .* in the DEF$$' $(HANDOFF_CHECK)/lef_bad.txt; then \
	    echo "handoff-check: FAIL: the LEF check failed $(HANDOFF_BAD) for another reason, see $(HANDOFF_CHECK)/lef_bad.txt"; failed=1; \
	else \
	    echo "handoff-check: $(HANDOFF_BAD) fails as it must: $$(grep -F 'scan_in[7]:' $(HANDOFF_CHECK)/lef_bad.txt | head -1)"; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "handoff-check: PASS"; else echo "handoff-check: FAIL"; fi; \
	[ $$failed -eq 0 ]

# Sign-off of the four steppings from a clean build: the whole sign-off run of each, the own checks and the
# port-by-port comparison of d0's routed netlist with c0's RTL and routed netlist over the bench's runs. The b0
# run reads the patched RTL and its synthesis besides the b0 layout, which needs neither. The layouts of
# releases 1.0 to 1.2 come from an earlier RTL, so released-check, which compares routed DEFs with the hashes in
# runs/release_1.0.sha256 (a0, b0), runs/release_1.1.sha256 (a0, b0, c0) and runs/release_1.2.sha256 (the four),
# passes only on a build of a checkout of those releases (commit 04468b8 is the last). The runs go one
# after the other at a fixed job count, because side by side at two jobs each their drivers alone held 13 and
# 17 GB and the machine ran out of memory. Starting each run 45 minutes after the one before, once 28 GB were
# free, failed too: the a0 run's driver kept 13.7 GB through its last hour, and the kernel killed the b0 run's
# driver (17 GB) eight minutes after it started. Every step runs after a failure too, and the target passes only when
# every run says SIGNOFF PASS and every check passes. SIGNOFF_FLAGS takes --record or --release, for every run;
# SIGNOFF_FLAGS_a0, _b0, _c0 and _d0 set them for one stepping (--release needs that stepping's recorded rows).
SIGNOFF_STEPPINGS = a0 b0 c0 d0
SIGNOFF_RUN_JOBS = 6
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_a0 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_b0 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_c0 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_d0 ?= $(SIGNOFF_FLAGS)
RELEASED_HASHES = runs/release_1.0.sha256 runs/release_1.1.sha256 runs/release_1.2.sha256

released-check:
	sha256sum -c $(RELEASED_HASHES)

signoff: | build
	@start=$$(date +%s); failed=0; \
	mkdir -p build/signoff; \
	$(MAKE) --no-print-directory layout b0-layout b0-rtl b0-synth c0-layout d0-layout || failed=1; \
	echo "signoff: layouts built after $$(( ($$(date +%s) - start) / 60 )) min"; \
	for stepping in $(SIGNOFF_STEPPINGS); do \
	    case $$stepping in \
	        a0) flags='$(SIGNOFF_FLAGS_a0)'; config=$(CONFIG);; \
	        b0) flags='$(SIGNOFF_FLAGS_b0)'; config=$(CONFIG);; \
	        c0) flags='$(SIGNOFF_FLAGS_c0)'; config=$(C0_CONFIG);; \
	        d0) flags='$(SIGNOFF_FLAGS_d0)'; config=$(D0_CONFIG);; \
	    esac; \
	    echo "signoff: refx-$$stepping started after $$(( ($$(date +%s) - start) / 60 )) min: signoff run $$config -D stepping=$$stepping -j $(SIGNOFF_RUN_JOBS) $$flags"; \
	    $(SIGNOFF) run $$config -D stepping=$$stepping -j $(SIGNOFF_RUN_JOBS) $$flags \
	        --out build/signoff/refx-$$stepping > build/signoff/refx-$$stepping.log 2>&1; \
	    echo "signoff: refx-$$stepping ended after $$(( ($$(date +%s) - start) / 60 )) min"; \
	done; \
	for stepping in $(SIGNOFF_STEPPINGS); do \
	    echo "refx-$$stepping: $$(tail -n 1 build/signoff/refx-$$stepping.log)"; \
	    tail -n 1 build/signoff/refx-$$stepping.log | grep -q '^SIGNOFF PASS' || failed=1; \
	done; \
	$(MAKE) --no-print-directory checks STEPPING=a0 CHECK_DEF=$(FLOW_BUILD)/a0/refx.def || failed=1; \
	$(MAKE) --no-print-directory b0-checks || failed=1; \
	$(MAKE) --no-print-directory c0-checks || failed=1; \
	$(MAKE) --no-print-directory d0-checks d0-measure || failed=1; \
	$(MAKE) --no-print-directory b0-xor b0-equiv c0-equiv-final d0-equiv-final || failed=1; \
	$(MAKE) --no-print-directory d0-compare d0-compare-bad || failed=1; \
	$(MAKE) --no-print-directory bench-depth || failed=1; \
	echo "signoff: $$([ $$failed -eq 0 ] && echo passed || echo FAILED) after $$(( ($$(date +%s) - start) / 60 )) min"; \
	[ $$failed -eq 0 ]
