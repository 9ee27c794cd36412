# 136.08 MHz speed grade (release 1.2): release 1.1's function, a new layout in the release 1.0 outline
#
# The grade's source folder under build/ is release 1.1's patched copy with the grade's constraints and design
# description at their usual paths. Synthesis and every layout stage run from inside it, so that each locked
# script that reads constraints/merestone_xbar.func.sdc by that path reads the grade's.
GRADE = grade136
GRADE_DIR ?= build/grade136
GRADE_SOURCES = $(GRADE_DIR)/src
GRADE_DESIGN = $(GRADE_SOURCES)/design.json
GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
GRADE_FLOW_DIR = $(GRADE_DIR)/flow
GRADE_CONFIG = signoff/merestone_xbar_136.toml
GRADE_NETLIST = $(GRADE_SYNTH_DIR)/merestone_xbar.v
GRADE_SDC = $(GRADE_SOURCES)/constraints/merestone_xbar.func.sdc
# the layout that sign-off reads, a path without extension: the grade's ECO stage on the finished database
GRADE_LAYOUT = $(GRADE_FLOW_DIR)/6_1_eco

.PHONY: grade-sources grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-layout \
	grade-ci-flow grade-check-floorplan grade-report grade-pictures grade-timing

grade-sources: $(GRADE_DESIGN)
grade-synth: $(GRADE_NETLIST)
grade-floorplan: $(GRADE_FLOW_DIR)/2_floorplan.odb
grade-place: $(GRADE_FLOW_DIR)/3_place.odb
grade-cts: $(GRADE_FLOW_DIR)/4_cts.odb
grade-grt: $(GRADE_FLOW_DIR)/5_1_grt.odb
grade-route: $(GRADE_FLOW_DIR)/5_route.odb
grade-layout: $(GRADE_LAYOUT).gds

# the CI part ends with the placed and stitched layout
grade-ci-flow: $(GRADE_FLOW_DIR)/3_place.def $(GRADE_FLOW_DIR)/3_place.v

# source folder: the 1.1 copy, the grade's patches, constraints and design description
$(GRADE_DIR)/sources.sha: $(ECO_DESIGN) FORCE
	@mkdir -p $(GRADE_DIR)
	@$(PYTHON) scripts/stamp.py $@ $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model/reference \
		$(GRADE)/constraints $(GRADE)/design.json $(wildcard $(GRADE)/patches) scripts/grade_sources.py

$(GRADE_DESIGN): $(GRADE_DIR)/sources.sha
	$(PYTHON) scripts/grade_sources.py $(GRADE_SOURCES) --release-sources $(ECO_SOURCES) --grade $(GRADE)

# layout stages
# the grade's settings (grade136/settings.tcl) come in through its hooks file after each reading of the
# constraints; the floorplan stage is the grade's own, and the others are the locked stage scripts
grade_library = $(flow_library) $(GRADE_PNR_HOOKS) $(GRADE)/settings.tcl
grade_environment = FLOW_BUILD=$(CURDIR)/$(GRADE_FLOW_DIR) FLOW_NETLIST=$(CURDIR)/$(GRADE_NETLIST) \
	FLOW_SDC=constraints/merestone_xbar.func.sdc PNR_THREADS=$(PNR_THREADS) FLOW_HOOKS=$(CURDIR)/$(GRADE_PNR_HOOKS) \
	GRADE_SETTINGS=$(CURDIR)/$(GRADE)/settings.tcl GRADE_FLOORPLAN_DEF=$(CURDIR)/$(GRADE_FLOW_DIR)/floorplan_start.def

# grade_stage SCRIPT STEM [SETTINGS]: one stage in the router's session, run from the source folder
define grade_stage
@mkdir -p $(GRADE_FLOW_DIR)
@start=$$(date +%s); \
(cd $(GRADE_SOURCES) && $(grade_environment) $(3) $(PNR) $(CURDIR)/$(1)) > $(GRADE_FLOW_DIR)/$(2).log 2>&1; status=$$?; \
echo "$(GRADE) $(notdir $(basename $(1))): exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(GRADE_FLOW_DIR)/$(2).log; \
if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' $(GRADE_FLOW_DIR)/$(2).log | tail -n 5; rm -f $(GRADE_FLOW_DIR)/$(2).odb; exit 1; fi
endef

# the outline, rows, tracks, macro places and pins of the release 1.0 floorplan
$(GRADE_FLOW_DIR)/floorplan_start.def: $(FLOW_DIR)/2_floorplan.def scripts/floorplan_start.py
	@mkdir -p $(GRADE_FLOW_DIR)
	$(PYTHON) scripts/floorplan_start.py $< --macro RM_IHPSG13_1P_512x64_c2_bm_bist --macro RM_IHPSG13_1P_256x32_c2_bm_bist -o $@

$(GRADE_FLOW_DIR)/2_floorplan.sha: $(GRADE_NETLIST) $(GRADE_FLOW_DIR)/floorplan_start.def FORCE
	$(call flow_stamp,$@,$(GRADE_NETLIST) $(GRADE_FLOW_DIR)/floorplan_start.def $(GRADE_SDC) /opt/signoff/sdc.tcl $(grade_library) \
		$(GRADE)/floorplan.tcl flow/pdn.tcl)

$(GRADE_FLOW_DIR)/2_floorplan.odb: $(GRADE_FLOW_DIR)/2_floorplan.sha
	$(call grade_stage,$(GRADE)/floorplan.tcl,2_floorplan)

$(GRADE_FLOW_DIR)/3_place.sha: $(GRADE_FLOW_DIR)/2_floorplan.odb FORCE
	$(call flow_stamp,$@,$< $(GRADE_SDC) $(grade_library) flow/place.tcl)

$(GRADE_FLOW_DIR)/3_place.odb: $(GRADE_FLOW_DIR)/3_place.sha
	$(call grade_stage,flow/place.tcl,3_place)

$(GRADE_FLOW_DIR)/4_cts.sha: $(GRADE_FLOW_DIR)/3_place.odb FORCE
	$(call flow_stamp,$@,$< $(GRADE_SDC) $(grade_library) flow/clocks.tcl flow/cts.tcl)

$(GRADE_FLOW_DIR)/4_cts.odb: $(GRADE_FLOW_DIR)/4_cts.sha
	$(call grade_stage,flow/cts.tcl,4_cts)

$(GRADE_FLOW_DIR)/5_1_grt.sha: $(GRADE_FLOW_DIR)/4_cts.odb FORCE
	$(call flow_stamp,$@,$< $(GRADE_SDC) $(grade_library) flow/grt.tcl)

$(GRADE_FLOW_DIR)/5_1_grt.odb: $(GRADE_FLOW_DIR)/5_1_grt.sha
	$(call grade_stage,flow/grt.tcl,5_1_grt)

$(GRADE_FLOW_DIR)/5_route.sha: $(GRADE_FLOW_DIR)/5_1_grt.odb FORCE
	$(call flow_stamp,$@,$< $(GRADE_SDC) $(grade_library) flow/route.tcl)

$(GRADE_FLOW_DIR)/5_route.odb: $(GRADE_FLOW_DIR)/5_route.sha
	$(call grade_stage,flow/route.tcl,5_route)

$(GRADE_FLOW_DIR)/5_2_eco.sha: $(GRADE_FLOW_DIR)/5_route.odb FORCE
	$(call flow_stamp,$@,$< $(GRADE_SDC) $(grade_library) flow/eco.tcl)

$(GRADE_FLOW_DIR)/5_2_eco.odb: $(GRADE_FLOW_DIR)/5_2_eco.sha
	$(call grade_stage,flow/eco.tcl,5_2_eco)

$(GRADE_FLOW_DIR)/6_final.sha: $(GRADE_FLOW_DIR)/5_2_eco.odb FORCE
	$(call flow_stamp,$@,$< $(GRADE_SDC) $(grade_library) flow/clocks.tcl flow/finish.tcl)

$(GRADE_FLOW_DIR)/6_final.odb: $(GRADE_FLOW_DIR)/6_final.sha
	$(call grade_stage,flow/finish.tcl,6_final)

$(GRADE_FLOW_DIR)/6_1_eco.sha: $(GRADE_FLOW_DIR)/6_final.odb FORCE
	$(call flow_stamp,$@,$< $(GRADE_SDC) $(grade_library) $(GRADE)/eco.tcl)

$(GRADE_FLOW_DIR)/6_1_eco.odb: $(GRADE_FLOW_DIR)/6_1_eco.sha
	$(call grade_stage,$(GRADE)/eco.tcl,6_1_eco)

$(GRADE_LAYOUT).gds: $(GRADE_LAYOUT).odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $(GRADE_LAYOUT).def $@

# timing of the final database as sign-off reads it, one mode a session
grade_modes = func scan
grade-timing: $(foreach mode,$(grade_modes),$(GRADE_LAYOUT).$(mode).json)

$(GRADE_LAYOUT).%.json: $(GRADE_LAYOUT).odb $(GRADE)/timing.tcl $(GRADE_DESIGN)
	$(call grade_stage,$(GRADE)/timing.tcl,$(notdir $(GRADE_LAYOUT)).$*,GRADE_TIMING_MODE=$* GRADE_TIMING_STAGE=$(notdir $(GRADE_LAYOUT)))

$(GRADE_FLOW_DIR)/2_floorplan.def $(GRADE_FLOW_DIR)/bypass_pins.csv: $(GRADE_FLOW_DIR)/2_floorplan.odb ;
$(GRADE_FLOW_DIR)/3_place.def $(GRADE_FLOW_DIR)/3_place.v $(GRADE_FLOW_DIR)/3_place.chains: $(GRADE_FLOW_DIR)/3_place.odb ;
$(GRADE_FLOW_DIR)/4_cts.def: $(GRADE_FLOW_DIR)/4_cts.odb ;
$(GRADE_FLOW_DIR)/5_route.def $(GRADE_FLOW_DIR)/5_route.drc: $(GRADE_FLOW_DIR)/5_route.odb ;
$(GRADE_FLOW_DIR)/6_final.def $(GRADE_FLOW_DIR)/6_final.v $(GRADE_FLOW_DIR)/6_final.spef: $(GRADE_FLOW_DIR)/6_final.odb ;
$(GRADE_LAYOUT).def $(GRADE_LAYOUT).v: $(GRADE_LAYOUT).odb ;

# the floorplan check on the placed grade, against the release 1.0 die
grade-check-floorplan: $(GRADE_FLOW_DIR)/3_place.def $(GRADE_NETLIST)
	$(PYTHON) scripts/check_floorplan.py $< --netlist $(GRADE_NETLIST)

grade-report:
	@$(PYTHON) scripts/flow_report.py $(GRADE_FLOW_DIR)

grade-pictures: $(GRADE_FLOW_DIR)/3_place.png $(GRADE_LAYOUT).png

$(GRADE_FLOW_DIR)/3_place.png: $(GRADE_FLOW_DIR)/3_place.def scripts/layout_picture.py
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/layout_picture.py $< $@

$(GRADE_LAYOUT).png: $(GRADE_LAYOUT).def scripts/layout_picture.py
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/layout_picture.py $< $@ --resolution 4 --no-supply
