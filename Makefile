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

.PHONY: help test lock bench early signoff own-checks own-checks-eco record reference-model eco-reference-model

help:
	@echo "make test      checks run by CI: lock, design, bench, mutants, coverage, the ECO's bench, flow to placement, early sign-off, equivalence, floorplan"
	@echo "make signoff   both layouts to GDS, release 1.0 and its output-enable ECO, both sign-off runs and the project's own checks"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of the ECO layout into build/handoff/"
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

own-checks-eco: $(addprefix $(ECO_FLOW_DIR)/7_eco,.gds .odb .def .v .chains)
	$(MAKE) --no-print-directory $(own_checks) $(eco_check_layout)

# both sign-off runs side by side on half the cores each, then the own checks of both layouts; every part runs
# to its end and notes a failure in signoff_failures, and the target fails unless both verdicts are SIGNOFF PASS
# and every own check passes
signoff_failures = build/signoff/failures.txt

signoff: finish eco-layout
	@mkdir -p build/signoff; rm -f $(signoff_failures)
	@cores=$$(( $(SIGNOFF_CORES) / 2 )); [ $$cores -ge 1 ] || cores=1; \
	echo "sign-off of release 1.0 and of the ECO on $$cores cores each, logs in build/signoff/full.log and eco.log"; \
	signoff run $(CONFIG) -j $$cores --out build/signoff/full > build/signoff/full.log 2>&1 & full=$$!; \
	signoff run $(ECO_CONFIG) -j $$cores --out build/signoff/eco > build/signoff/eco.log 2>&1 & eco=$$!; \
	wait $$full; full_status=$$?; wait $$eco; eco_status=$$?; \
	for run in full:$$full_status eco:$$eco_status; do \
		name=$${run%:*}; status=$${run#*:}; verdict=$$(tail -n 1 build/signoff/$$name.log); \
		echo "sign-off $$name: exit $$status, $$verdict"; \
		[ $$status -eq 0 ] && echo "$$verdict" | grep -Eq '^SIGNOFF PASS( |$$)' || echo "sign-off $$name" >> $(signoff_failures); \
	done
	$(MAKE) --no-print-directory -k own-checks || echo "own checks of release 1.0" >> $(signoff_failures)
	$(MAKE) --no-print-directory -k own-checks-eco || echo "own checks of the ECO" >> $(signoff_failures)
	@if [ -s $(signoff_failures) ]; then sed 's/^/failed: /' $(signoff_failures); exit 1; fi
	@echo "signoff: both verdicts SIGNOFF PASS, every own check passed"

record: finish
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/full

reference-model:
	python3 model/reference/test_model.py

# the reference model of release 1.1, from the ECO's patched copy
eco-reference-model: eco-sources
	python3 $(ECO_SOURCES)/model/reference/test_model.py
