SIM = poppy sim
# netlists run with timing paths off, four states, top module tb, three threads
SIM_NETLIST = $(SIM) -nospecify --threads 3 --top tb -f

# every bench run on the RTL in four states, with the kit's cell and SRAM models
BENCH_SIM_DIR ?= build/bench_sim
BENCH_DESIGN ?= design.json
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist, \
	$(SIM_KIT)/sg13g2_sram/verilog/$(m).v)

# the core clock is the design description's first clock, so that each release's copy runs at its own period
bench_period = python3 -c 'import json, sys; print(float(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]))' $(BENCH_DESIGN)

.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(BENCH_SIM_DIR)
	@python3 scripts/bench_files.py files --design $(BENCH_DESIGN) $(foreach m,$(SIM_MODELS),--model $(m)) > $(BENCH_SIM_DIR)/files.f
	@period=$$($(bench_period)) && [[ $$period =~ ^[0-9]+(\.[0-9]+)?$$ && $$period != 0.0 ]] || \
		{ echo "bench-four-state: no core clock period in $(BENCH_DESIGN)"; exit 2; }; \
	echo "bench-four-state: $(BENCH_DESIGN), clock period $$period ns"; \
	failed=0; for test in $$(python3 scripts/bench_files.py tests --design $(BENCH_DESIGN)); do \
		timeout 900 $(SIM) -f $(BENCH_SIM_DIR)/files.f --top $$(python3 scripts/bench_files.py top --design $(BENCH_DESIGN)) +test=$$test \
			+period_ns=$$period > $(BENCH_SIM_DIR)/$$test.log 2>&1; status=$$?; last=$$(tail -n 1 $(BENCH_SIM_DIR)/$$test.log); \
		echo "$$test: exit $$status, $$last"; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; exit $$failed
