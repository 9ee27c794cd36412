FLOW_DIR ?= build/flow
HANDOFF_THREADS ?= 4

# the layout handed off: release-1.2, the 136.08 MHz speed grade, release-1.1, the output-enable ECO, or
# release-1.0, each with its views in a folder of its own; the grade's and the ECO's folders come from their
# make includes, which must be read first
HANDOFF_LAYOUT ?= release-1.2
ifeq ($(HANDOFF_LAYOUT)$(GRADE_FLOW_DIR),release-1.2)
$(error the hand-off of release-1.2 needs GRADE_FLOW_DIR from the speed grade's make include)
else ifeq ($(HANDOFF_LAYOUT)$(ECO_FLOW_DIR),release-1.1)
$(error the hand-off of release-1.1 needs ECO_FLOW_DIR from the output-enable make include)
else ifeq ($(HANDOFF_LAYOUT),release-1.2)
HANDOFF_DIR ?= build/handoff-1.2
HANDOFF_STEM ?= $(GRADE_LAYOUT)
HANDOFF_CHAINS ?= $(GRADE_FLOW_DIR)/3_place.chains
HANDOFF_PINS ?= $(GRADE_FLOW_DIR)/bypass_pins.csv
HANDOFF_CONFIG ?= $(GRADE_CONFIG)
HANDOFF_SDC_DIR ?= grade136/constraints
HANDOFF_DESIGN ?= $(GRADE_DESIGN)
SIGNOFF_DIR ?= build/signoff/grade136
else ifeq ($(HANDOFF_LAYOUT),release-1.1)
HANDOFF_DIR ?= build/handoff
HANDOFF_STEM ?= $(ECO_FLOW_DIR)/7_eco
HANDOFF_CHAINS ?= $(ECO_FLOW_DIR)/7_eco.chains
HANDOFF_PINS ?= $(ECO_FLOW_DIR)/bypass_pins.csv
HANDOFF_CONFIG ?= $(ECO_CONFIG)
HANDOFF_SDC_DIR ?= constraints
HANDOFF_DESIGN ?= $(ECO_DESIGN)
SIGNOFF_DIR ?= build/signoff/eco
else ifeq ($(HANDOFF_LAYOUT),release-1.0)
HANDOFF_DIR ?= build/handoff-1.0
HANDOFF_STEM ?= $(FLOW_DIR)/6_final
HANDOFF_CHAINS ?= $(FLOW_DIR)/3_place.chains
HANDOFF_PINS ?= $(FLOW_DIR)/bypass_pins.csv
HANDOFF_CONFIG ?= signoff/merestone_xbar.toml
HANDOFF_SDC_DIR ?= constraints
HANDOFF_DESIGN ?= design.json
SIGNOFF_DIR ?= build/signoff/full
else
$(error HANDOFF_LAYOUT is $(HANDOFF_LAYOUT), not release-1.2, release-1.1 or release-1.0)
endif

handoff_corners = slow typ fast
handoff_modes = func scan
handoff_readback = $(HANDOFF_DIR)/readback

# the hand-off sessions run on their own thread count, which leaves the flow's stamps alone
handoff_pnr = $(subst -threads $(PNR_THREADS),-threads $(HANDOFF_THREADS),$(PNR))
handoff_environment = FLOW_BUILD=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STEM=$(HANDOFF_STEM) PNR_THREADS=$(HANDOFF_THREADS)
handoff_cell_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
handoff_views_script = $(PYTHON_EXE) scripts/handoff_views.py

handoff_libs = $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/merestone_xbar_$(mode)_$(corner).lib))
handoff_views = $(addprefix $(HANDOFF_DIR)/merestone_xbar, .gds .lef .v .func.sdc .scan.sdc \
	$(foreach corner,$(handoff_corners),_$(corner).spef)) $(handoff_libs) $(HANDOFF_DIR)/bypass_pin_order.csv
handoff_reads = $(handoff_readback)/figures.csv $(handoff_readback)/lef.txt $(handoff_readback)/gds.txt \
	$(handoff_readback)/netlist.txt

.PHONY: handoff handoff-views handoff-readback
handoff: handoff-views handoff-readback
	@for view in $(handoff_views); do \
		if [ ! -s $$view ]; then echo "handoff: $$view is missing or empty"; exit 1; fi; \
		echo "$$(stat -c %s $$view) $$view"; \
	done
	@cat $(handoff_readback)/lef.txt $(handoff_readback)/gds.txt $(handoff_readback)/netlist.txt
	@cat $(handoff_readback)/figures.txt

handoff-views: $(handoff_views)
handoff-readback: $(handoff_reads)

# handoff_timed LOG COMMAND OUTPUTS: one hand-off session, with its log and run time; a failed one drops its outputs
define handoff_timed
@mkdir -p $(HANDOFF_DIR) $(handoff_readback)
@start=$$(date +%s); \
$(2) > $(1) 2>&1; status=$$?; \
echo "$(notdir $(basename $(1))): exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(1); \
if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR|handoff|check|figures|blackbox)' $(1) | tail -n 5; rm -f $(3); exit 1; fi
endef

define handoff_stamp
@$(PYTHON) scripts/stamp.py $(1) --text "$$($(PNR_VERSION))" --text "threads $(HANDOFF_THREADS)" $(2)
endef

# copies
$(HANDOFF_DIR)/merestone_xbar.gds: $(HANDOFF_STEM).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/merestone_xbar.v: $(HANDOFF_STEM).odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_STEM).v $@

# the ECO's pin order is copied beside its GDS, by the GDS's rule
$(HANDOFF_DIR)/bypass_pin_order.csv: $(HANDOFF_STEM).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_PINS) $@

# parasitics
# sign-off extracts once with the platform's rules and scales the capacitance for the slow and fast corners
# by the SPEF's capacitance unit, resistance unchanged; the hand-off repeats both steps
spef_scale_slow = 1.12
spef_scale_fast = 0.88

$(HANDOFF_DIR)/merestone_xbar_typ.spef: $(HANDOFF_STEM).odb flow/handoff_parasitics.tcl
	$(call handoff_timed,$(HANDOFF_DIR)/parasitics.log,FLOW_BUILD=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STEM=$(HANDOFF_STEM) \
		$(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_parasitics.tcl,$@)

$(HANDOFF_DIR)/merestone_xbar_slow.spef $(HANDOFF_DIR)/merestone_xbar_fast.spef: $(HANDOFF_DIR)/merestone_xbar_%.spef: \
		$(HANDOFF_DIR)/merestone_xbar_typ.spef
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(spef_scale_$*) PF/' $< > $@
	@grep -q '^\*C_UNIT $(spef_scale_$*) PF$$' $@ || { echo "handoff: $< has no capacitance unit of 1 PF to scale"; rm -f $@; exit 1; }

# abstract, with antenna areas from the cells behind each port
$(HANDOFF_DIR)/abstract.sha: $(HANDOFF_STEM).odb FORCE
	$(call handoff_stamp,$@,$< flow/setup.tcl flow/rules.tcl flow/handoff.tcl)

$(HANDOFF_DIR)/abstract.lef: $(HANDOFF_DIR)/abstract.sha
	$(call handoff_timed,$(HANDOFF_DIR)/abstract.log,$(handoff_environment) HANDOFF_STEP=abstract $(handoff_pnr) flow/handoff.tcl,$@)

$(HANDOFF_DIR)/merestone_xbar.lef: $(HANDOFF_DIR)/abstract.lef scripts/handoff_lef.py $(HANDOFF_CONFIG)
	$(call handoff_timed,$(HANDOFF_DIR)/antenna.log,$(PYTHON) scripts/handoff_lef.py $< $(HANDOFF_DIR)/port_cells.tsv \
		$(foreach lef,$(handoff_cell_lefs),--cell-lef $(lef)) --config $(HANDOFF_CONFIG) -o $@,$@)

# constraints standing alone, with every port budget resolved on the routed netlist at all three corners,
# written from the layout's own constraints, whose functional clocks must be those of its design description
$(HANDOFF_DIR)/clocks.txt: $(HANDOFF_DESIGN) scripts/handoff_views.py
	@mkdir -p $(HANDOFF_DIR)
	$(handoff_views_script) clocks $< -o $@

$(HANDOFF_DIR)/merestone_xbar.%.sdc: $(HANDOFF_SDC_DIR)/merestone_xbar.%.sdc /opt/signoff/sdc.tcl flow/handoff_sdc.tcl \
		$(HANDOFF_DIR)/clocks.txt $(HANDOFF_DIR)/merestone_xbar.v \
		$(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/merestone_xbar_$(corner).spef)
	$(call handoff_timed,$(HANDOFF_DIR)/constraints_$*.log,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* HANDOFF_SDC=$< \
		HANDOFF_CLOCKS=$(HANDOFF_DIR)/clocks.txt $(OPENROAD) -no_splash -threads 1 -exit flow/handoff_sdc.tcl,$@)

# the timing views' constraints, without the driving cell that write_timing_model counts into every arc
$(HANDOFF_DIR)/merestone_xbar.%.views.sdc: $(HANDOFF_DIR)/merestone_xbar.%.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "handoff: $@ still sets a driving cell"; rm -f $@; exit 1; fi

# timing views, one corner and mode a session
# handoff_view MODE CORNER
define handoff_view
$(HANDOFF_DIR)/timing_$(1)_$(2).sha: $(HANDOFF_STEM).odb $(HANDOFF_DIR)/merestone_xbar_$(2).spef \
		$(HANDOFF_DIR)/merestone_xbar.$(1).views.sdc FORCE
	$$(call handoff_stamp,$$@,$(HANDOFF_STEM).odb $(HANDOFF_DIR)/merestone_xbar_$(2).spef \
		$(HANDOFF_DIR)/merestone_xbar.$(1).views.sdc flow/setup.tcl flow/rules.tcl flow/handoff.tcl --text "$(1) $(2)")

$(HANDOFF_DIR)/merestone_xbar_$(1)_$(2).lib: $(HANDOFF_DIR)/timing_$(1)_$(2).sha
	$$(call handoff_timed,$(HANDOFF_DIR)/timing_$(1)_$(2).log,$(handoff_environment) HANDOFF_STEP=timing HANDOFF_MODE=$(1) \
		HANDOFF_CORNER=$(2) $(handoff_pnr) flow/handoff.tcl,$$@)

$(handoff_readback)/view_$(1)_$(2).sdc: $(HANDOFF_DIR)/merestone_xbar.$(1).sdc scripts/handoff_views.py
	$$(call handoff_timed,$(handoff_readback)/blackbox_$(1)_$(2).log,$(handoff_views_script) blackbox-sdc $$< \
		--arrivals $(HANDOFF_DIR)/merestone_xbar.$(1).arrival.csv --corner $(2) -o $$@,$$@)

$(handoff_readback)/view_$(1)_$(2).csv: $(HANDOFF_DIR)/merestone_xbar_$(1)_$(2).lib $(HANDOFF_DIR)/merestone_xbar.lef \
		$(handoff_readback)/view_$(1)_$(2).sdc $(handoff_readback)/wrapper.v scripts/handoff_readback.tcl
	$$(call handoff_timed,$(handoff_readback)/view_$(1)_$(2).log,HANDOFF_DIR=$(HANDOFF_DIR) READ_KIND=view \
		READ_LABEL=view READ_MODE=$(1) READ_CORNER=$(2) READ_SDC=$(handoff_readback)/view_$(1)_$(2).sdc \
		READ_WRAPPER=$(handoff_readback)/wrapper.v READ_RESULT=$$@ $(OPENROAD) -no_splash -threads 1 -exit scripts/handoff_readback.tcl,$$@)
endef
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(eval $(call handoff_view,$(mode),$(corner)))))

.SECONDARY: $(HANDOFF_DIR)/abstract.lef $(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/merestone_xbar.$(mode).views.sdc)

# read back
# each constraint file in a fresh session on the routed netlist, the hand-off one against the working one
# handoff_netlist_read LABEL MODE SDC
define handoff_netlist_read
$(handoff_readback)/netlist_$(1)_$(2).csv: $(3) $(HANDOFF_DIR)/merestone_xbar.v scripts/handoff_readback.tcl \
		$(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/merestone_xbar_$(corner).spef)
	$$(call handoff_timed,$(handoff_readback)/netlist_$(1)_$(2).log,HANDOFF_DIR=$(HANDOFF_DIR) READ_KIND=netlist \
		READ_LABEL=$(1) READ_MODE=$(2) READ_SDC=$(3) READ_RESULT=$$@ $(OPENROAD) -no_splash -threads 1 -exit scripts/handoff_readback.tcl,$$@)
endef
$(foreach mode,$(handoff_modes),$(eval $(call handoff_netlist_read,handoff,$(mode),$(HANDOFF_DIR)/merestone_xbar.$(mode).sdc)))
$(foreach mode,$(handoff_modes),$(eval $(call handoff_netlist_read,working,$(mode),$(HANDOFF_SDC_DIR)/merestone_xbar.$(mode).sdc)))

$(handoff_readback)/wrapper.v: $(HANDOFF_DIR)/merestone_xbar.v scripts/handoff_views.py
	@mkdir -p $(@D)
	$(handoff_views_script) wrapper $< -o $@

handoff_rows = $(foreach mode,$(handoff_modes),$(handoff_readback)/netlist_handoff_$(mode).csv $(handoff_readback)/netlist_working_$(mode).csv \
	$(foreach corner,$(handoff_corners),$(handoff_readback)/view_$(mode)_$(corner).csv))

$(handoff_readback)/figures.csv: $(handoff_rows) scripts/handoff_views.py
	$(call handoff_timed,$(handoff_readback)/figures.txt,$(handoff_views_script) figures $(handoff_rows) \
		--working $(HANDOFF_SDC_DIR) --signoff $(SIGNOFF_DIR) -o $@,$@)

$(handoff_readback)/lef.txt: $(HANDOFF_DIR)/merestone_xbar.lef $(HANDOFF_DIR)/bypass_pin_order.csv scripts/handoff_views.py
	$(call handoff_timed,$@.log,$(handoff_views_script) check-lef $< --bypass $(HANDOFF_DIR)/bypass_pin_order.csv \
		--config $(HANDOFF_CONFIG),$@)
	@mv $@.log $@

$(handoff_readback)/netlist.txt: $(HANDOFF_DIR)/merestone_xbar.v $(HANDOFF_CHAINS) scripts/handoff_views.py
	$(call handoff_timed,$@.log,$(handoff_views_script) check-netlist $< --chains $(HANDOFF_CHAINS),$@)
	@mv $@.log $@

$(handoff_readback)/gds.txt: $(HANDOFF_DIR)/merestone_xbar.gds $(HANDOFF_DIR)/merestone_xbar.lef scripts/handoff_views.py
	$(call handoff_timed,$@.log,$(handoff_views_script) check-gds $< $(HANDOFF_DIR)/merestone_xbar.lef,$@)
	@mv $@.log $@

# the hand-off checks must fail on each bad case: a sed script on the abstract, on the table of port cells,
# or on the layout's functional constraints
handoff_cases = $(sort $(wildcard tests/cases/handoff/*.sed))

.PHONY: check-handoff-cases
check-handoff-cases: $(HANDOFF_DIR)/merestone_xbar.lef $(HANDOFF_DIR)/merestone_xbar.gds $(HANDOFF_DIR)/merestone_xbar.v \
		$(HANDOFF_DIR)/clocks.txt $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/merestone_xbar_$(corner).spef)
	@mkdir -p $(HANDOFF_DIR)/cases; missed=0; \
	for case in $(handoff_cases); do \
		name=$$(basename $$case .sed); check=$$(sed -n 's/^# check: //p' $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
		stem=$(HANDOFF_DIR)/cases/$$name; \
		case $$check in \
		lef) sed -f $$case $(HANDOFF_DIR)/merestone_xbar.lef > $$stem.lef; \
			$(handoff_views_script) check-lef $$stem.lef --bypass $(HANDOFF_DIR)/bypass_pin_order.csv --config $(HANDOFF_CONFIG) \
			> $$stem.out 2>&1;; \
		gds) sed -f $$case $(HANDOFF_DIR)/merestone_xbar.lef > $$stem.lef; \
			$(handoff_views_script) check-gds $(HANDOFF_DIR)/merestone_xbar.gds $$stem.lef > $$stem.out 2>&1;; \
		antenna) sed -f $$case $(HANDOFF_DIR)/port_cells.tsv > $$stem.tsv; \
			$(PYTHON) scripts/handoff_lef.py $(HANDOFF_DIR)/abstract.lef $$stem.tsv $(foreach lef,$(handoff_cell_lefs),--cell-lef $(lef)) \
			--config $(HANDOFF_CONFIG) -o $$stem.lef > $$stem.out 2>&1;; \
		sdc) sed -f $$case $(HANDOFF_SDC_DIR)/merestone_xbar.func.sdc > $$stem.sdc; \
			HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=func HANDOFF_SDC=$$stem.sdc HANDOFF_OUT=$$stem \
			HANDOFF_CLOCKS=$(HANDOFF_DIR)/clocks.txt \
			$(OPENROAD) -no_splash -threads 1 -exit flow/handoff_sdc.tcl > $$stem.out 2>&1;; \
		*) echo "$$name: no check named"; missed=1; continue;; \
		esac; status=$$?; \
		if [ $$status -eq 1 ] && [ -n "$$expect" ] && grep -qF -- "$$expect" $$stem.out; then echo "$$name: caught"; \
		else echo "$$name: NOT caught (exit $$status)"; missed=1; fi; \
	done; \
	[ -n "$(handoff_cases)" ] || { echo "no case in tests/cases/handoff"; missed=1; }; \
	exit $$missed
