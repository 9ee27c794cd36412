SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/merestone_xbar.toml
THREADS ?= 8
SIGNOFF_CORES ?= 8

-include $(sort $(wildcard tools/*.mk))
-include flow/flow.mk
-include model/murphi/model.mk
-include scripts/sim_checks.mk
-include flow/output_enable.mk
-include flow/handoff.mk

.PHONY: help test lock bench early signoff own-checks own-checks-eco record reference-model

help:
	@echo "make test      checks run by CI: lock, design, bench, mutants, coverage, flow to placement, early sign-off, equivalence, floorplan"
	@echo "make signoff   the whole flow to GDS, the whole sign-off run and the project's own checks"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC into build/handoff/"
	@echo "make model     protocol models (outside CI)"

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

test:
	bash scripts/ci.sh

# the project's own checks of the routed block, beside sign-off
own_checks = rule-report reserved-track-drc scan-sim reset-sim check-floorplan

own-checks: finish
	$(MAKE) --no-print-directory $(own_checks)

# the same checks on the ECO layout, with its chain list and its synthesized netlist, reports under build/eco/
eco_check_layout = CHECK_LAYOUT=$(ECO_FLOW_DIR)/7_eco FLOORPLAN_LAYOUT=$(ECO_FLOW_DIR)/7_eco.def \
	FLOORPLAN_NETLIST=$(ECO_SYNTH_DIR)/merestone_xbar.v SIMCHECK_NETLIST=$(ECO_FLOW_DIR)/7_eco.v \
	SIMCHECK_CHAINS=$(ECO_FLOW_DIR)/7_eco.chains SIMCHECK_DIR=$(ECO_DIR)/simcheck

own-checks-eco: $(ECO_FLOW_DIR)/7_eco.gds $(ECO_FLOW_DIR)/7_eco.odb
	$(MAKE) --no-print-directory $(own_checks) $(eco_check_layout)

signoff: finish
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full
	$(MAKE) --no-print-directory own-checks

record: finish
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/full

reference-model:
	python3 model/reference/test_model.py
