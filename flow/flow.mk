PYTHON ?= python3
PYTHON_EXE ?= python3
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
FLOW_NETLIST ?= $(SYNTH_DIR)/merestone_xbar.v
FLOW_SDC ?= constraints/merestone_xbar.func.sdc

flow_library = flow/setup.tcl flow/rules.tcl flow/scan.tcl $(PNR_HOOKS)
flow_environment = FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) PNR_THREADS=$(PNR_THREADS) \
	FLOW_HOOKS=$(PNR_HOOKS)

.PHONY: floorplan place cts grt route eco finish ci-flow flow-pictures FORCE
FORCE:

floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_2_eco.odb
finish: $(FLOW_DIR)/6_final.gds

# the CI part ends with the placed and stitched layout
ci-flow: $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v

# flow_stage SCRIPT STEM: one stage in the router's session, with its log and run time
define flow_stage
@mkdir -p $(FLOW_DIR)
@start=$$(date +%s); \
$(flow_environment) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1; status=$$?; \
echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/$(2).log; \
if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' $(FLOW_DIR)/$(2).log | tail -n 5; rm -f $(FLOW_DIR)/$(2).odb; exit 1; fi
endef

# flow_stamp STAMP INPUTS: the stage reruns when the tool, the thread count or an input changes
define flow_stamp
@$(PYTHON) scripts/stamp.py $(1) --text "$$($(PNR_VERSION))" --text "threads $(PNR_THREADS)" $(2)
endef

$(FLOW_DIR)/2_floorplan.sha: $(FLOW_NETLIST) FORCE
	$(call flow_stamp,$@,$(FLOW_NETLIST) $(FLOW_SDC) /opt/signoff/sdc.tcl $(flow_library) flow/floorplan.tcl flow/pdn.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.sha
	$(call flow_stage,floorplan,2_floorplan)

$(FLOW_DIR)/3_place.sha: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call flow_stamp,$@,$< $(FLOW_SDC) $(flow_library) flow/place.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.sha
	$(call flow_stage,place,3_place)

$(FLOW_DIR)/4_cts.sha: $(FLOW_DIR)/3_place.odb FORCE
	$(call flow_stamp,$@,$< $(FLOW_SDC) $(flow_library) flow/clocks.tcl flow/cts.tcl)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.sha
	$(call flow_stage,cts,4_cts)

$(FLOW_DIR)/5_1_grt.sha: $(FLOW_DIR)/4_cts.odb FORCE
	$(call flow_stamp,$@,$< $(FLOW_SDC) $(flow_library) flow/grt.tcl)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.sha
	$(call flow_stage,grt,5_1_grt)

$(FLOW_DIR)/5_route.sha: $(FLOW_DIR)/5_1_grt.odb FORCE
	$(call flow_stamp,$@,$< $(FLOW_SDC) $(flow_library) flow/route.tcl)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.sha
	$(call flow_stage,route,5_route)

$(FLOW_DIR)/5_2_eco.sha: $(FLOW_DIR)/5_route.odb FORCE
	$(call flow_stamp,$@,$< $(FLOW_SDC) $(flow_library) flow/eco.tcl)

$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/5_2_eco.sha
	$(call flow_stage,eco,5_2_eco)

$(FLOW_DIR)/6_final.sha: $(FLOW_DIR)/5_2_eco.odb FORCE
	$(call flow_stamp,$@,$< $(FLOW_SDC) $(flow_library) flow/clocks.tcl flow/finish.tcl)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sha
	$(call flow_stage,finish,6_final)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $(FLOW_DIR)/6_final.def $@

$(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/bypass_pins.csv: $(FLOW_DIR)/2_floorplan.odb ;
$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v $(FLOW_DIR)/3_place.chains: $(FLOW_DIR)/3_place.odb ;
$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_cts.odb ;
$(FLOW_DIR)/5_route.def $(FLOW_DIR)/5_route.drc: $(FLOW_DIR)/5_route.odb ;
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb ;

flow-pictures: $(FLOW_DIR)/3_place.png $(FLOW_DIR)/6_final.png

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.def scripts/layout_picture.py
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/layout_picture.py $< $@

# the small picture of the routed block, without the supply stripes that would hide it
$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.def scripts/layout_picture.py
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/layout_picture.py $< $@ --resolution 4 --no-supply

# the floorplan check must fail on each bad case: a sed script on the placed DEF, or a settings file
floorplan_cases = $(sort $(wildcard tests/cases/floorplan/*.sed tests/cases/floorplan/*.tcl))

# layout and netlist of the floorplan check; the ECO's layout is checked routed, with the ECO's own netlist
FLOORPLAN_LAYOUT ?= $(FLOW_DIR)/3_place.def
FLOORPLAN_NETLIST ?= $(FLOW_NETLIST)

.PHONY: check-floorplan check-floorplan-cases
check-floorplan: $(FLOORPLAN_LAYOUT) $(FLOORPLAN_NETLIST)
	$(PYTHON) scripts/check_floorplan.py $< --netlist $(FLOORPLAN_NETLIST)

check-floorplan-cases: $(FLOW_DIR)/3_place.def
	@mkdir -p $(FLOW_DIR)/cases; missed=0; \
	for case in $(floorplan_cases); do \
		name=$$(basename $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
		layout=$<; settings=flow/setup.tcl; \
		if [ "$${case%.sed}" != "$$case" ]; then layout=$(FLOW_DIR)/cases/$${name%.sed}.def; sed -f $$case $< > $$layout; \
		else settings=$$case; fi; \
		$(PYTHON) scripts/check_floorplan.py $$layout --netlist $(FLOW_NETLIST) --settings $$settings \
			> $(FLOW_DIR)/cases/$$name.out 2>&1; status=$$?; \
		if [ $$status -eq 1 ] && grep -qF -- "$$expect" $(FLOW_DIR)/cases/$$name.out; then echo "$$name: caught"; \
		else echo "$$name: NOT caught (exit $$status)"; missed=1; fi; \
	done; exit $$missed

# the CI part must stop on each bad case: constraints for the place stage, or a script that breaks the placed layout
flow_cases = $(sort $(wildcard tests/cases/flow/*.sdc tests/cases/flow/*.tcl))

.PHONY: check-flow-cases
check-flow-cases: $(FLOW_DIR)/3_place.odb
	@missed=0; \
	for case in $(flow_cases); do \
		name=$$(basename $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
		folder=$(FLOW_DIR)/cases/$${name%.*}; rm -rf $$folder; mkdir -p $$folder; \
		if [ "$${case%.sdc}" != "$$case" ]; then cp $(FLOW_DIR)/2_floorplan.odb $$folder/; \
			FLOW_BUILD=$$folder FLOW_SDC=$$case PNR_THREADS=$(PNR_THREADS) $(PNR) flow/place.tcl > $$folder/run.log 2>&1; \
		else FLOW_BUILD=$(FLOW_DIR) PNR_THREADS=$(PNR_THREADS) $(PNR) $$case > $$folder/run.log 2>&1; fi; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -qF -- "$$expect" $$folder/run.log; then echo "$$name: stopped the flow"; \
		else echo "$$name: NOT caught (exit $$status)"; missed=1; fi; \
	done; exit $$missed

# product rules of the routed layout
RULE_THREADS ?= $(PNR_THREADS)
rule_pnr = $(subst -threads $(PNR_THREADS),-threads $(RULE_THREADS),$(PNR))

# routed layout of the rule checks, a path without extension; the reports go beside it
CHECK_LAYOUT ?= $(FLOW_DIR)/6_final

.PHONY: rule-report reserved-track-drc check-rule-cases check-rule-report-cases check-reserved-track-cases flow-report
rule-report: $(CHECK_LAYOUT).odb
	RULE_LAYOUT=$< RULE_REPORT=$(CHECK_LAYOUT).rules $(rule_pnr) scripts/rule_report.tcl

# DRC of the GDS with a chip wire on every reserved Metal5 track
RESERVED_DRC_CORES ?= 8
reserved-track-drc: $(CHECK_LAYOUT).gds
	$(PYTHON_EXE) scripts/reserved_track_drc.py $< $(CHECK_LAYOUT).def --out $(dir $(CHECK_LAYOUT))reserved_tracks \
		--cores $(RESERVED_DRC_CORES)

# each rule script must fail on each of its bad cases
check-rule-cases: check-rule-report-cases check-reserved-track-cases

# the rule report's cases: a sed script on the routed DEF, or a script that breaks a copy of the routed database
rule_cases = $(sort $(wildcard tests/cases/rules/*.sed tests/cases/rules/*.tcl))

check-rule-report-cases: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/cases; missed=0; \
	for case in $(rule_cases); do \
		name=$$(basename $$case); expect=$$(sed -n 's/^# expect: //p' $$case); stem=$(FLOW_DIR)/cases/rules_$${name%.*}; \
		if [ "$${case%.sed}" != "$$case" ]; then layout=$$stem.def; sed -f $$case $(FLOW_DIR)/6_final.def > $$layout; \
		else layout=$$stem.odb; RULE_SOURCE=$< RULE_LAYOUT=$$layout PNR_THREADS=$(RULE_THREADS) $(rule_pnr) $$case \
			> $$stem.prepare 2>&1 || { echo "$$name: NOT caught (the case was not built)"; missed=1; continue; }; fi; \
		RULE_LAYOUT=$$layout RULE_REPORT=$$stem.rules $(rule_pnr) scripts/rule_report.tcl > $$stem.out 2>&1; status=$$?; \
		if [ $$status -eq 1 ] && [ -n "$$expect" ] && grep -qF -- "$$expect" $$stem.out; then echo "$$name: caught"; \
		else echo "$$name: NOT caught (exit $$status)"; missed=1; fi; \
		rm -f $$layout; \
	done; \
	[ -n "$(rule_cases)" ] || { echo "no case in tests/cases/rules"; missed=1; }; \
	exit $$missed

# the reserved-track DRC's cases: Metal5 boxes in um, one a line, drawn into a copy of the routed GDS
reserved_track_cases = $(sort $(wildcard tests/cases/reserved_tracks/*.box))

check-reserved-track-cases: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(FLOW_DIR)/cases; missed=0; \
	for case in $(reserved_track_cases); do \
		name=$$(basename $$case); expect=$$(sed -n 's/^# expect: //p' $$case); stem=$(FLOW_DIR)/cases/reserved_$${name%.box}; \
		boxes=$$(grep -v '^#' $$case | sed '/^[[:space:]]*$$/d; s/^/--add-box /'); \
		$(PYTHON_EXE) scripts/reserved_track_drc.py $< $(FLOW_DIR)/6_final.def --out $$stem --cores $(RESERVED_DRC_CORES) \
			$$boxes > $$stem.out 2>&1; status=$$?; \
		if [ $$status -eq 1 ] && [ -n "$$expect" ] && grep -qF -- "$$expect" $$stem.out; then echo "$$name: caught"; \
		else echo "$$name: NOT caught (exit $$status)"; missed=1; fi; \
		rm -f $$stem/reserved_tracks.gds; \
	done; \
	[ -n "$(reserved_track_cases)" ] || { echo "no case in tests/cases/reserved_tracks"; missed=1; }; \
	exit $$missed

flow-report:
	@$(PYTHON) scripts/flow_report.py $(FLOW_DIR)
