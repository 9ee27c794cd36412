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
