# refx: build, test and sign-off

include tools/tools.mk
-include flow/flow.mk
-include flow/back.mk
-include model/model.mk
-include scripts/checks.mk
-include eco/eco.mk

CONFIG = signoff/refx.toml
STEPPING ?= a0

.PHONY: all bench ci ci-function ci-early signoff handoff clean

all: signoff

build:
	mkdir -p build

# bench on the RTL, through the sign-off command
bench: | build
	$(SIGNOFF) run $(CONFIG) -D stepping=$(STEPPING) --only lock,design,bench --out build/signoff/bench

# A sign-off run passes on its last line, and only on PASS or PARTIAL with exit 0, because OPEN also exits 0.
define signoff_step
	@mkdir -p build/signoff
	@$(FLOW_PIN) $(SIGNOFF) run $(CONFIG) -D stepping=$(STEPPING) $(1) --out $(2) > $(2).log 2>&1; \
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
	$(call signoff_step,--only $(CI_FUNCTION) -j $(SIGNOFF_JOBS),build/signoff/ci-function)

ci-early: | build
	@test -f $(FLOW_BUILD)/9_place.def || { echo "ci-early: FAIL: no placed design at $(FLOW_BUILD)/9_place.def"; exit 1; }
	$(call signoff_step,--early $(FLOW_BUILD)/9_place.def,build/signoff/ci-early)

# Each step runs even after a failure, so that one CI run reports all of them. The function checks need
# nothing that the flow builds, so they run beside it on cores of their own.
CI_BUILD = build/ci
CI_STEPS = ci-flow equiv ci-early check-cases
CI_FUNCTION_CPUS ?= 8-14

ci: | build
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/*.result
	@( start=$$(date +%s); \
	   if $(MAKE) --no-print-directory ci-function FLOW_CPUS=$(CI_FUNCTION_CPUS) SIGNOFF_JOBS=6 > $(CI_BUILD)/ci-function.log 2>&1; then result=passed; else result=FAILED; fi; \
	   echo "$$result $$(( $$(date +%s) - start ))" > $(CI_BUILD)/ci-function.result ) & \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_BUILD)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	    echo "$$result $$(( $$(date +%s) - start ))" > $(CI_BUILD)/$$step.result; \
	done; \
	wait; \
	passed=0; \
	failed=0; \
	for step in ci-function $(CI_STEPS); do \
	    read result seconds < $(CI_BUILD)/$$step.result || { result=FAILED; seconds=0; }; \
	    echo "ci: $$step $$result in $$seconds s, see $(CI_BUILD)/$$step.log"; \
	    if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); tail -n 5 $(CI_BUILD)/$$step.log | sed 's/^/    /'; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/flow build/signoff build/checks

# hand-off views for chip integration: GDS, LEF, Liberty and SPEF by corner, netlist, constraints
HANDOFF = build/handoff/$(STEPPING)
export STEPPING
HANDOFF_CORNERS = SS TT FF

handoff: $(FLOW_BUILD)/$(STEPPING)/refx.gds
	mkdir -p $(HANDOFF)
	grep -v set_driving_cell constraints/refx_func.sdc > $(HANDOFF)/refx_view.sdc
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner $(call ROUTER_SCRIPT_LOG,flow/handoff.tcl,$(HANDOFF)/$$corner.log) || exit 1; \
	done
	cp $(FLOW_BUILD)/$(STEPPING)/refx.gds constraints/refx_func.sdc constraints/refx_shift.sdc doc/refx_pins.csv $(HANDOFF)/

# Sign-off of both steppings from a clean build: the whole sign-off run of each and the own checks. It runs
# every step after a failure too, and passes only when both runs say SIGNOFF PASS and every check passes.
SIGNOFF_STEPPINGS = a0 b0

signoff: | build
	@failed=0; \
	$(MAKE) --no-print-directory layout b0-layout || failed=1; \
	for stepping in $(SIGNOFF_STEPPINGS); do \
	    $(SIGNOFF) run $(CONFIG) -D stepping=$$stepping -j 4 --out build/signoff/refx-$$stepping \
	        > build/signoff/refx-$$stepping.log 2>&1; \
	    tail -n 1 build/signoff/refx-$$stepping.log; \
	    tail -n 1 build/signoff/refx-$$stepping.log | grep -q '^SIGNOFF PASS' || failed=1; \
	    $(MAKE) --no-print-directory checks STEPPING=$$stepping CHECK_DEF=$(FLOW_BUILD)/$$stepping/refx.def || failed=1; \
	done; \
	$(MAKE) --no-print-directory b0-xor b0-equiv || failed=1; \
	[ $$failed -eq 0 ]
