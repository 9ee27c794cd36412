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
-include grade136/grade.mk
-include flow/handoff.mk

.PHONY: help test lock bench early signoff own-checks own-checks-eco own-checks-grade record reference-model eco-reference-model \
	grade-reference-model grade-bench-four-state

help:
	@echo "make test      checks run by CI: lock, design, bench, mutants, coverage, the ECO's bench, flow to placement, early sign-off,"
	@echo "               equivalence, floorplan, and the 136.08 MHz grade's design check, bench, flow to placement, early sign-off and floorplan"
	@echo "make signoff   three layouts to GDS (release 1.0, its output-enable ECO, the 136.08 MHz grade), their sign-off runs and own checks"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of the 136.08 MHz grade into build/handoff-1.2/"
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

# the same checks on the 136.08 MHz grade, reports under build/grade136/
grade_check_layout = CHECK_LAYOUT=$(GRADE_LAYOUT) FLOORPLAN_LAYOUT=$(GRADE_FLOW_DIR)/3_place.def \
	FLOORPLAN_NETLIST=$(GRADE_NETLIST) SIMCHECK_NETLIST=$(GRADE_LAYOUT).v \
	SIMCHECK_CHAINS=$(GRADE_FLOW_DIR)/3_place.chains SIMCHECK_DIR=$(GRADE_DIR)/simcheck

own-checks-grade: $(addprefix $(GRADE_LAYOUT),.gds .odb .def .v) $(GRADE_FLOW_DIR)/3_place.def $(GRADE_FLOW_DIR)/3_place.chains
	$(MAKE) --no-print-directory $(own_checks) $(grade_check_layout)

# the three sign-off runs, at most two at once on half the cores each, so that they fit 48 GB: release 1.0 and
# the grade first, the ECO when one of them ends; then the own checks of the three layouts. Every part runs
# to its end and notes a failure in signoff_failures, and the target fails unless every verdict is SIGNOFF PASS
# and every own check passes. The machine's used memory is sampled every 30 s into build/signoff/memory.txt
signoff_failures = build/signoff/failures.txt
signoff_runs = full:$(CONFIG) grade136:$(GRADE_CONFIG) eco:$(ECO_CONFIG)

signoff: finish eco-layout grade-layout grade-timing
	@mkdir -p build/signoff; rm -f $(signoff_failures) build/signoff/*.status
	@cores=$$(( $(SIGNOFF_CORES) / 2 )); [ $$cores -ge 1 ] || cores=1; \
	( while true; do echo "$$(date +%s) $$(free -m | awk '/^Mem:/ {print $$3}')"; sleep 30; done ) > build/signoff/memory.txt & sampler=$$!; \
	started=$$(date +%s); running=0; \
	for run in $(signoff_runs); do \
		name=$${run%%:*}; config=$${run#*:}; \
		if [ $$running -ge 2 ]; then wait -n; running=$$(( running - 1 )); fi; \
		echo "$$(date -u +%H:%M) sign-off $$name ($$config) on $$cores cores, log in build/signoff/$$name.log"; \
		( signoff run $$config -j $$cores --out build/signoff/$$name > build/signoff/$$name.log 2>&1; \
		  echo $$? > build/signoff/$$name.status ) & \
		running=$$(( running + 1 )); \
	done; \
	wait $$(jobs -p | grep -vx $$sampler); kill $$sampler; \
	echo "sign-off runs took $$(( ($$(date +%s) - started) / 60 )) min, peak used memory" \
		"$$(awk '$$2 > peak {peak = $$2} END {print peak}' build/signoff/memory.txt) MB"; \
	for run in $(signoff_runs); do \
		name=$${run%%:*}; status=$$(cat build/signoff/$$name.status 2>/dev/null || echo none); \
		verdict=$$(tail -n 1 build/signoff/$$name.log); \
		echo "sign-off $$name: exit $$status, $$verdict"; \
		[ "$$status" = 0 ] && echo "$$verdict" | grep -Eq '^SIGNOFF PASS( |$$)' || echo "sign-off $$name" >> $(signoff_failures); \
	done
	$(MAKE) --no-print-directory -k own-checks || echo "own checks of release 1.0" >> $(signoff_failures)
	$(MAKE) --no-print-directory -k own-checks-eco || echo "own checks of the ECO" >> $(signoff_failures)
	$(MAKE) --no-print-directory -k own-checks-grade || echo "own checks of the 136.08 MHz grade" >> $(signoff_failures)
	@if [ -s $(signoff_failures) ]; then sed 's/^/failed: /' $(signoff_failures); exit 1; fi
	@echo "signoff: three verdicts SIGNOFF PASS, every own check passed"

record: finish
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/full

reference-model:
	python3 model/reference/test_model.py

# the reference model of release 1.1, from the ECO's patched copy
eco-reference-model: eco-sources
	python3 $(ECO_SOURCES)/model/reference/test_model.py

# the reference model and the four-state bench of the 136.08 MHz grade, from its source folder
grade-reference-model: grade-sources
	python3 $(GRADE_SOURCES)/model/reference/test_model.py

grade-bench-four-state: grade-sources
	$(MAKE) --no-print-directory bench-four-state BENCH_DESIGN=$(GRADE_DESIGN) BENCH_SIM_DIR=$(GRADE_DIR)/bench_sim
