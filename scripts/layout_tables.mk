# tables of a stepping's layout for the run records
TABLES_BUILD_ROOT ?= build
TABLES_FLOW ?= $(TABLES_BUILD_ROOT)/$(if $(filter a0,$(STEPPING)),flow,$(STEPPING)/flow)
TABLES_FINAL ?= $(TABLES_FLOW)/$(STEPPING)
TABLES_SIGNOFF ?= $(TABLES_BUILD_ROOT)/signoff/refx-$(STEPPING)
TABLES_LIMITS ?= signoff/refx$(if $(filter a0,$(STEPPING)),,-$(STEPPING)).limits.toml
TABLES_SETTINGS ?= $(if $(filter a0,$(STEPPING)),,flow/$(STEPPING).tcl)
TABLES_OUT ?= build/tables/$(STEPPING)

TABLES_STAGES = 9_place 11_cts 12_route 12_1_eco
TABLES_INPUTS = $(foreach stage,$(TABLES_STAGES),$(TABLES_FLOW)/$(stage).odb) $(TABLES_FINAL)/refx.odb \
    $(TABLES_FINAL)/refx.def $(TABLES_SIGNOFF)/power/instances.tsv $(TABLES_SIGNOFF)/report.json $(TABLES_LIMITS) \
    $(TABLES_SETTINGS)
TABLES_WORK = $(TABLES_OUT)/work
TABLES_TIMEOUT = timeout 3600
TABLES_PYTHON = $(FLOW_PIN) env PYTHONDONTWRITEBYTECODE=1 python3
TABLES_SCRIPTS = scripts/layout_tables

.PHONY: layout-tables layout-tables-bad

# $(1) script, $(2) database, $(3) output, $(4) further environment
define tables_router
	@echo "layout-tables: $(1) on $(2)"
	@TABLES_DB=$(2) TABLES_OUT=$(3) FLOW_SETTINGS=$(TABLES_SETTINGS) $(4) $(TABLES_TIMEOUT) \
	    $(call ROUTER_SCRIPT_LOG,$(TABLES_SCRIPTS)/$(1),$(TABLES_WORK)/$(notdir $(3)).log) > /dev/null 2>&1 \
	    || { echo "layout-tables: FAIL: $(1) on $(2), see $(TABLES_WORK)/$(notdir $(3)).log"; exit 1; }
endef

# The router sessions run one after the other, and every step stops the target when it fails.
layout-tables:
	@case "$(STEPPING)" in a0|c0|d0) ;; *) echo "layout-tables: FAIL: no tables for stepping $(STEPPING)"; exit 1;; esac
	@for input in $(TABLES_INPUTS); do \
	    test -s $$input || { echo "layout-tables: FAIL: missing input $$input"; exit 1; }; \
	done
	rm -rf $(TABLES_OUT)
	mkdir -p $(TABLES_WORK)
	@for input in $(TABLES_INPUTS); do echo $$input; done > $(TABLES_OUT)/inputs.txt
	sha256sum $(TABLES_FINAL)/refx.def >> $(TABLES_OUT)/inputs.txt
	$(call tables_router,dump_db.tcl,$(TABLES_FLOW)/9_place.odb,$(TABLES_WORK)/9_place,TABLES_PINS=0)
	$(call tables_router,dump_db.tcl,$(TABLES_FLOW)/11_cts.odb,$(TABLES_WORK)/11_cts,TABLES_PINS=0)
	$(call tables_router,dump_db.tcl,$(TABLES_FLOW)/12_route.odb,$(TABLES_WORK)/12_route,TABLES_PINS=0)
	$(call tables_router,dump_db.tcl,$(TABLES_FLOW)/12_1_eco.odb,$(TABLES_WORK)/12_1_eco,TABLES_PINS=0)
	$(call tables_router,dump_db.tcl,$(TABLES_FINAL)/refx.odb,$(TABLES_WORK)/final,TABLES_PINS=1)
	$(TABLES_PYTHON) $(TABLES_SCRIPTS)/hold_cells.py --final $(TABLES_WORK)/final.insts.tsv \
	    --stages $(foreach stage,$(TABLES_STAGES),$(stage)=$(TABLES_WORK)/$(stage).insts.tsv) \
	    --out $(TABLES_OUT)/hold_cells.rst
	$(TABLES_PYTHON) $(TABLES_SCRIPTS)/hold_chains.py --insts $(TABLES_WORK)/final.insts.tsv --pins $(TABLES_WORK)/final.pins.tsv \
	    --out $(TABLES_OUT)/hold_chains.rst
	$(TABLES_PYTHON) $(TABLES_SCRIPTS)/clock_tree.py --insts $(TABLES_WORK)/final.insts.tsv --pins $(TABLES_WORK)/final.pins.tsv \
	    --cells $(TABLES_WORK)/clock_cells.tsv --out $(TABLES_OUT)/clock_tree.rst
	$(call tables_router,clock_insertion.tcl,$(TABLES_FINAL)/refx.odb,$(TABLES_OUT)/insertion.tsv)
	$(call tables_router,clock_pins.tcl,$(TABLES_FINAL)/refx.odb,$(TABLES_WORK)/clock_pins.tsv,TABLES_CELLS=$(TABLES_WORK)/clock_cells.tsv)
	$(TABLES_PYTHON) $(TABLES_SCRIPTS)/clock_timing.py --insts $(TABLES_WORK)/final.insts.tsv --pins $(TABLES_WORK)/final.pins.tsv \
	    --cells $(TABLES_WORK)/clock_cells.tsv --arrivals $(TABLES_WORK)/clock_pins.tsv --out $(TABLES_OUT)/clock_timing.rst
	$(TABLES_PYTHON) $(TABLES_SCRIPTS)/power_groups.py --insts $(TABLES_WORK)/final.insts.tsv --pins $(TABLES_WORK)/final.pins.tsv \
	    --cells $(TABLES_WORK)/clock_cells.tsv --power $(TABLES_SIGNOFF)/power/instances.tsv \
	    --report $(TABLES_SIGNOFF)/report.json --limits $(TABLES_LIMITS) --out $(TABLES_OUT)/power.rst
	$(TABLES_PYTHON) $(TABLES_SCRIPTS)/wire_length.py --def $(TABLES_FINAL)/refx.def --out $(TABLES_OUT)/wire_length.rst
	$(TABLES_PYTHON) $(TABLES_SCRIPTS)/vt_regions.py --insts $(TABLES_WORK)/final.insts.tsv --out $(TABLES_OUT)/vt_regions.rst
	@echo "layout-tables: tables of $(STEPPING) in $(TABLES_OUT)"

# The case holds a stand-in for every input but the sign-off power report, and the target must stop on it.
TABLES_BAD_CASE = tests/cases/layout_tables_missing
TABLES_BAD_OUT = build/tables/layout_tables_missing

layout-tables-bad:
	@mkdir -p build/tables
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-tables STEPPING=a0 \
	        TABLES_BUILD_ROOT=$(TABLES_BAD_CASE) TABLES_OUT=$(TABLES_BAD_OUT) > $(TABLES_BAD_OUT).log 2>&1; then \
	    echo "layout-tables-bad: FAIL: the tables were written from $(TABLES_BAD_CASE)"; exit 1; \
	elif ! grep -q 'missing input $(TABLES_BAD_CASE)/signoff/refx-a0/power/instances.tsv' $(TABLES_BAD_OUT).log; then \
	    echo "layout-tables-bad: FAIL: the target failed for another reason, see $(TABLES_BAD_OUT).log"; exit 1; \
	else \
	    echo "layout-tables-bad: $(TABLES_BAD_CASE) fails as it must: $$(grep -o 'missing input.*' $(TABLES_BAD_OUT).log)"; \
	fi
