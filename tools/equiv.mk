EQUIV_BUILD = $(FLOW_BUILD)/equiv
EQUIV_THREADS ?= $(FLOW_THREADS)
EQUIV_WALL_S ?= 1800
EQUIV_TIMEOUT = timeout $$(( $(EQUIV_WALL_S) + 600 ))
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_VT ?= LVT
EQUIV_LIBS = $(foreach vt,$(EQUIV_VT),$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
    $(addprefix $(EQUIV_LIB_DIR)/,asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib fakeram_256x128.lib fakeram7_128x64.lib)
EQUIV_REF_LIBS = $(addprefix --lib $(EQUIV_LIB_DIR)/,asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib fakeram_256x128.lib \
    fakeram7_128x64.lib)
EQUIV_STAGES = $(FLOW_BUILD)/synth/stages
EQUIV_FINAL_NETLIST ?= $(FLOW_BUILD)/$(STEPPING)/refx.v
EQUIV_BAD_CASE = tests/cases/equiv_gate_changed

.PHONY: equiv equiv-final equiv-bad

# The checker refuses a path through a symbolic link and inputs in its own folder, so each job runs in the real
# folder with its inputs in in/ below it. Scan outputs exist only in the layout and are taken off both sides.
# The reference holds x where a read of slot_fields can pass its end, so the job takes golden_x: dont_care.
# A fourth argument is passed to equiv_strip.py, such as --renames for flops that hold a register under
# another name.
define equiv_job
	@test -f $(2) || { echo "equiv: FAIL: no netlist at $(2)"; exit 1; }
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv: FAIL: no synthesis stages at $(EQUIV_STAGES)"; exit 1; }
	rm -rf $(EQUIV_BUILD)/$(1)
	mkdir -p $(EQUIV_BUILD)/$(1)/in
	$(SYNTH_TOOL) ref --top refx $(EQUIV_REF_LIBS) --remove-port scan_out \
	    --findings $(EQUIV_BUILD)/$(1)/findings.txt -o $(EQUIV_BUILD)/$(1)/in/ref.v $(FLOW_RTL) \
	    > $(EQUIV_BUILD)/$(1)/ref.log 2>&1 \
	    || { echo "equiv: FAIL: no reference, see $(EQUIV_BUILD)/$(1)/ref.log"; exit 1; }
	python3 tools/equiv_strip.py $(2) --top refx --remove-port scan_out $(4) -o $(EQUIV_BUILD)/$(1)/in/refx.v
	cp -r $(EQUIV_STAGES) $(EQUIV_BUILD)/$(1)/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))',)|" -e "s|,]|]|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	    tools/equiv_job.yaml.in > $(EQUIV_BUILD)/$(1)/job.yaml
	@cd $$(realpath $(EQUIV_BUILD)/$(1)) && \
	start=$$(date +%s); \
	$(EQUIV_TIMEOUT) $(FLOW_PIN) $(EQUIV_RUN) job.yaml > run.log 2>&1; \
	status=$$?; \
	echo "equiv: $(1): $$(grep -o 'Verdict: .*' run.log | tail -n 1) after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne $(3) ]; then echo "equiv: FAIL: $(1) ended with exit $$status, see $(EQUIV_BUILD)/$(1)/run.log"; exit 1; fi
endef

# placed netlist with stitched chains, the last one of the CI flow
$(EQUIV_BUILD)/place.v: $(FLOW_BUILD)/9_place.odb tools/equiv_netlist.tcl
	mkdir -p $(EQUIV_BUILD)
	EQUIV_DB=$(FLOW_BUILD)/9_place.odb EQUIV_NETLIST=$@ \
	    $(call ROUTER_SCRIPT_LOG,tools/equiv_netlist.tcl,$(EQUIV_BUILD)/place_netlist.log) > /dev/null

equiv: $(EQUIV_BUILD)/place.v
	$(call equiv_job,place,$<,0)

# routed netlist, as the finish step writes it
equiv-final:
	$(call equiv_job,final,$(EQUIV_FINAL_NETLIST),0)

# the check must find one gate changed in a copy of the placed netlist
equiv-bad: $(EQUIV_BUILD)/place.v $(EQUIV_BAD_CASE)/change.sed
	sed -f $(EQUIV_BAD_CASE)/change.sed $< > $(EQUIV_BUILD)/gate_changed.v
	! cmp -s $< $(EQUIV_BUILD)/gate_changed.v
	$(call equiv_job,gate_changed,$(EQUIV_BUILD)/gate_changed.v,1)
