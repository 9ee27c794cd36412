ifndef synth_mk_included
synth_mk_included := 1

PYTHON ?= python3
DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/synth
SYNTH = gatesyn tools/synth.tcl
SYNTH_SDC = constraints/merestone_xbar.func.sdc
SYNTH_PACKAGE = rtl/merestone_pkg.sv
SYNTH_DEFINES ?=

KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

design_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
synth_sources = $(call design_list,files)
synth_includes = $(call design_list,inc)

.PHONY: synth synth-depths FORCE
FORCE:

synth: $(SYNTH_DIR)/merestone_xbar.v

# synth_run OUT_DIR SOURCES: netlist, stages, reports and the cell count of one build
define synth_run
rm -rf $(1)/stages $(1)/reports $(1)/merestone_xbar.v
start=$$(date +%s); \
SYNTH_INCLUDES="$(synth_includes)" SYNTH_DEFINES="$(SYNTH_DEFINES)" $(SYNTH) $(1) $(2) > $(1)/synth.log 2>&1; status=$$?; \
echo "synthesis: exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(1)/synth.log; \
if [ $$status -ne 0 ]; then tail -n 20 $(1)/synth.log; exit 1; fi
@if grep -n 'SDC-002' $(1)/synth.log; then echo "$(SYNTH_SDC): a constraint was not read"; exit 1; fi
@grep -h 'FLOW-040' $(1)/synth.log
$(PYTHON) scripts/cell_count.py $(1)/merestone_xbar.v --units --expand u_core $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	--json $(1)/reports/cell_count.json > $(1)/reports/cell_count.txt
@sed -n '1,/^all/p' $(1)/reports/cell_count.txt
endef

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	@$(PYTHON) scripts/stamp.py $@ --text "$$(gatesyn --version)" --text "defines $(SYNTH_DEFINES)" \
		$(synth_sources) $(synth_includes) tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl $(SYNTH_LIBS)

$(SYNTH_DIR)/merestone_xbar.v: $(SYNTH_DIR)/inputs.sha
	$(call synth_run,$(SYNTH_DIR),$(synth_sources))

# trial builds at another checking depth, from a copy of the package
SYNTH_DEPTHS = 2 3 4 5 6

synth-depths: $(foreach depth,$(SYNTH_DEPTHS),$(SYNTH_DIR)/depth_$(depth)/merestone_xbar.v)

$(SYNTH_DIR)/depth_%/merestone_pkg.sv: $(SYNTH_PACKAGE)
	@mkdir -p $(@D)
	sed -E 's/(CHECKING_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' $< > $@
	@grep -Eq 'CHECKING_DEPTH[[:space:]]*=[[:space:]]*$*[^0-9]' $@ || { echo "$<: no CHECKING_DEPTH to set"; rm -f $@; exit 1; }

$(SYNTH_DIR)/depth_%/inputs.sha: $(SYNTH_DIR)/depth_%/merestone_pkg.sv FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$$(gatesyn --version)" --text "defines $(SYNTH_DEFINES)" \
		$(filter-out $(SYNTH_PACKAGE),$(synth_sources)) $< tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl $(SYNTH_LIBS)

$(SYNTH_DIR)/depth_%/merestone_xbar.v: $(SYNTH_DIR)/depth_%/inputs.sha
	$(if $(filter $(SYNTH_PACKAGE),$(synth_sources)),,$(error $(DESIGN_JSON) does not list $(SYNTH_PACKAGE)))
	$(call synth_run,$(@D),$(patsubst $(SYNTH_PACKAGE),$(@D)/merestone_pkg.sv,$(synth_sources)))

# one build at a time, each on four threads
.NOTPARALLEL: synth-depths
.PRECIOUS: $(SYNTH_DIR)/depth_%/merestone_pkg.sv $(SYNTH_DIR)/depth_%/inputs.sha
# the output-enable ECO's patched copy, synthesized by the same script
ECO_SYNTH_DIR ?= build/eco/synth
ECO_DESIGN ?= build/eco/src/design.json
eco_synth_sources = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DESIGN) FORCE
	@mkdir -p $(ECO_SYNTH_DIR)
	@$(PYTHON) scripts/stamp.py $@ --text "$$(gatesyn --version)" --text "defines $(SYNTH_DEFINES)" \
		$(eco_synth_sources) tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl $(SYNTH_LIBS)

$(ECO_SYNTH_DIR)/merestone_xbar.v: $(ECO_SYNTH_DIR)/inputs.sha
	$(call synth_run,$(ECO_SYNTH_DIR),$(eco_synth_sources))

# override modules of the ECO's netlist patch, each synthesized alone on the same library and cells
ECO_OVERRIDE_DIR ?= build/eco/override
$(ECO_OVERRIDE_DIR)/%.v: eco/%.sv
	@mkdir -p $(ECO_OVERRIDE_DIR)
	gatesyn --top $* --lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		--dont-use sg13g2_lgcp_1 --dont-use sg13g2_sighold --dont-use sg13g2_slgcp_1 --dont-use sg13g2_dfrbp_2 \
		--same-polarity -o $@ $< > $(ECO_OVERRIDE_DIR)/$*.log 2>&1 || { tail -n 20 $(ECO_OVERRIDE_DIR)/$*.log; exit 1; }

# the 136.08 MHz grade's copy, synthesized by the same script from inside the grade's source folder, so that
# the script reads the grade's functional constraints by their usual path
GRADE_SYNTH_DIR ?= build/grade136/synth
GRADE_DESIGN ?= build/grade136/src/design.json
grade_synth_sources = $$($(PYTHON) -c 'import json, os, sys; print(" ".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' $(GRADE_DESIGN))
grade_synth_sdc = $(dir $(GRADE_DESIGN))constraints/merestone_xbar.func.sdc

$(GRADE_SYNTH_DIR)/inputs.sha: $(GRADE_DESIGN) FORCE
	@mkdir -p $(GRADE_SYNTH_DIR)
	@$(PYTHON) scripts/stamp.py $@ --text "$$(gatesyn --version)" --text "defines $(SYNTH_DEFINES)" \
		$(grade_synth_sources) tools/synth.tcl $(grade_synth_sdc) /opt/signoff/sdc.tcl $(SYNTH_LIBS)

$(GRADE_SYNTH_DIR)/merestone_xbar.v: SYNTH = env --chdir=$(dir $(GRADE_DESIGN)) gatesyn $(CURDIR)/tools/synth.tcl
$(GRADE_SYNTH_DIR)/merestone_xbar.v: SYNTH_SDC = $(grade_synth_sdc)
$(GRADE_SYNTH_DIR)/merestone_xbar.v: $(GRADE_SYNTH_DIR)/inputs.sha
	$(call synth_run,$(CURDIR)/$(GRADE_SYNTH_DIR),$(grade_synth_sources))
endif
