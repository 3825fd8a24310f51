# FOUR-STATE BENCH RUNS
# The same bench and runs as tb/bench.mk, in the simulator's four-state mode.
# Include after tb/bench.mk, which gives the sources, the models and the runs.
SIM_THREADS ?= 4
SIM_SEED ?= 1

.PHONY: bench-sim bench-sim-run

$(BENCH_DIR)/sim.f: FORCE
	@mkdir -p $(BENCH_DIR)
	@test -f $(DESIGN_JSON) || { echo "bench-sim: $(DESIGN_JSON) missing"; exit 1; }
	@printf "%s\n" $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_SRAM_MODELS) > $@
	@! grep -q BENCH_JSON_ERROR $@ || { echo "bench-sim: $(DESIGN_JSON) unreadable"; exit 1; }

FORCE:

# One run: make bench-sim-run RUN="+case=single"
bench-sim-run: $(BENCH_DIR)/sim.f
	poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps -D FUNCTIONAL --top $(BENCH_TOP) --seed $(SIM_SEED) \
	  -f $(BENCH_DIR)/sim.f $(RUN) +period_ns=$(BENCH_PERIOD)

bench-sim: $(BENCH_DIR)/sim.f
	@$(PYTHON) -c "import json; [print(p) for p in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']]" > $(BENCH_DIR)/sim_runs.txt
	@test -s $(BENCH_DIR)/sim_runs.txt || { echo "bench-sim: no runs in $(DESIGN_JSON)"; exit 1; }
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_-]/_/g'); \
	  log=$(BENCH_DIR)/sim_$$name.log; start=$$(date +%s.%N); \
	  poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps -D FUNCTIONAL --top $(BENCH_TOP) --seed $(SIM_SEED) \
	    -f $(BENCH_DIR)/sim.f $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "PASS  %-32s %6.1f s\n" "$$run" $$seconds; \
	  else \
	    printf "FAIL  %-32s %6.1f s  (%s)\n" "$$run" $$seconds $$log; grep -m 5 "BENCH FAIL\|rror" $$log; failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/sim_runs.txt; \
	test $$failed -eq 0
