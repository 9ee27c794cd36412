# output-enable ECO of release 1.1 on the routed release 1.0 layout
ECO_DIR ?= build/eco
ECO_SOURCES = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_SOURCES)/design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_CONFIG = signoff/merestone_xbar_eco.toml

.PHONY: eco-sources eco-synth eco-layout

eco-sources: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_DIR)/merestone_xbar.v
eco-layout: $(ECO_FLOW_DIR)/7_eco.gds

# patched copy of the sources
$(ECO_DIR)/sources.sha: FORCE
	@mkdir -p $(ECO_DIR)
	@$(PYTHON) scripts/stamp.py $@ rtl tb model/reference design.json $(sort $(wildcard eco/*.patch)) scripts/eco_sources.py

$(ECO_DESIGN): $(ECO_DIR)/sources.sha
	$(PYTHON) scripts/eco_sources.py $(ECO_SOURCES)

# netlist patch: the changed registers' input cones from the synthesized copy, over the routed 1.0 netlist
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_OVERRIDES = read_data_override

$(ECO_FLOW_DIR)/patch.tcl: $(FLOW_DIR)/6_final.odb $(ECO_SYNTH_DIR)/merestone_xbar.v scripts/eco_patch.py \
		$(foreach name,$(ECO_OVERRIDES),$(ECO_DIR)/override/$(name).v eco/$(name).map)
	@mkdir -p $(ECO_FLOW_DIR)
	$(PYTHON) scripts/eco_patch.py --old $(FLOW_DIR)/6_final.v --new $(ECO_SYNTH_DIR)/merestone_xbar.v --lib $(ECO_LIBERTY) \
		--prove 'u_csr\.' --prove 'u_ingress\.' --jobs $(PNR_THREADS) \
		$(foreach name,$(ECO_OVERRIDES),--override $(ECO_DIR)/override/$(name).v eco/$(name).map) \
		--out $@ --report $(ECO_FLOW_DIR)/patch.txt

# the ECO stage on the routed 1.0 layout
$(ECO_FLOW_DIR)/7_eco.sha: $(FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/patch.tcl FORCE
	$(call flow_stamp,$@,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/3_place.chains $(ECO_FLOW_DIR)/patch.tcl \
		$(FLOW_SDC) $(flow_library) flow/clocks.tcl flow/eco_output_enable.tcl scripts/rule_report.tcl)

$(ECO_FLOW_DIR)/7_eco.odb: $(ECO_FLOW_DIR)/7_eco.sha
	@start=$$(date +%s); \
	FLOW_BUILD=$(ECO_FLOW_DIR) FLOW_SDC=$(FLOW_SDC) PNR_THREADS=$(PNR_THREADS) FLOW_HOOKS=$(PNR_HOOKS) \
	ECO_START=$(FLOW_DIR)/6_final.odb ECO_START_SPEF=$(FLOW_DIR)/6_final.spef ECO_CHAINS=$(FLOW_DIR)/3_place.chains \
	ECO_PATCH=$(ECO_FLOW_DIR)/patch.tcl ECO_RULE_COMMAND="$(rule_pnr)" \
		$(PNR) flow/eco_output_enable.tcl > $(ECO_FLOW_DIR)/7_eco.log 2>&1; status=$$?; \
	echo "eco_output_enable: exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW_DIR)/7_eco.log; \
	if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' $(ECO_FLOW_DIR)/7_eco.log | tail -n 5; rm -f $@; exit 1; fi

$(ECO_FLOW_DIR)/7_eco.def $(ECO_FLOW_DIR)/7_eco.v $(ECO_FLOW_DIR)/7_eco.spef $(ECO_FLOW_DIR)/7_eco.chains: $(ECO_FLOW_DIR)/7_eco.odb ;

$(ECO_FLOW_DIR)/7_eco.gds: $(ECO_FLOW_DIR)/7_eco.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py $(ECO_FLOW_DIR)/7_eco.def $@
	cp $(FLOW_DIR)/bypass_pins.csv $(ECO_FLOW_DIR)/bypass_pins.csv
