DESIGN_JSON ?= design.json
PYTHON ?= python3
BENCH_DIR := build/bench
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_BIN := $(BENCH_OBJ)/Vketch_tsd_tb
BENCH_JOBS ?= 4
BENCH_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_MODELS := tb/models/sg13g2_slgcp_1.sv

# Runs, sources and the first clock's period all come from the design description.
bench_json = $(shell $(PYTHON) -c "import json; d = json.load(open('$(DESIGN_JSON)')); print($(1))" || echo BENCH_JSON_ERROR)
BENCH_TOP = $(call bench_json,d['bench']['top'])
BENCH_SOURCES = $(call bench_json,' '.join(d['files'] + d['bench']['files']))
BENCH_PERIOD = $(call bench_json,d['clocks'][0]['period_ns'])

.PHONY: bench bench-build bench-run

bench-build:
	@test -f $(DESIGN_JSON) || { echo "bench: $(DESIGN_JSON) missing"; exit 1; }
	@case "$(BENCH_TOP) $(BENCH_SOURCES)" in *BENCH_JSON_ERROR*) echo "bench: $(DESIGN_JSON) unreadable"; exit 1;; esac
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	  --top-module $(BENCH_TOP) --build-jobs $(BENCH_JOBS) -Mdir $(BENCH_OBJ) -o Vketch_tsd_tb \
	  $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_SRAM_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# One run: make bench-run RUN="+case=single"
bench-run: bench-build
	$(BENCH_BIN) +verilator+quiet $(RUN) +period_ns=$(BENCH_PERIOD)

# Every run of the design description; a run passes when its last line is BENCH PASS.
bench: bench-build
	@$(PYTHON) -c "import json; [print(p) for p in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']]" > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt || { echo "bench: no runs in $(DESIGN_JSON)"; exit 1; }
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_-]/_/g'); \
	  log=$(BENCH_DIR)/$$name.log; start=$$(date +%s.%N); \
	  $(BENCH_BIN) +verilator+quiet $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "PASS  %-32s %6.1f s\n" "$$run" $$seconds; \
	  else \
	    printf "FAIL  %-32s %6.1f s  (%s)\n" "$$run" $$seconds $$log; grep -m 5 "BENCH FAIL\|Error" $$log; failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	printf "all runs %.1f s, %d failed\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	test $$failed -eq 0

# READ CLOCK GATES
# A monitor bound into the block counts the edges of every gated SRAM read register against the reads at the
# macro pins over one case. A read gate held open changes no port, because the macro's output holds between
# reads, so only a look inside can see it. GATING_RTL takes the RTL files from another folder (a patched copy).
GATING_DIR ?= build/gating
GATING_CASE ?= workload
GATING_RTL ?=
GATING_MONITOR := tb/gating/ketch_read_gate_monitor.sv
GATING_RTL_FILES = $(call bench_json,' '.join(d['files']))
GATING_SOURCES = $(if $(GATING_RTL),$(addprefix $(GATING_RTL)/,$(notdir $(GATING_RTL_FILES))),$(GATING_RTL_FILES)) \
  $(call bench_json,' '.join(d['bench']['files'])) $(GATING_MONITOR)

.PHONY: check-read-gating check-read-gating-derot

# The run passes only if its last lines are BENCH PASS and then GATING PASS with one gate for each SRAM macro.
# The bench is compiled without optimization: its largest generated file took 42 minutes at the default and
# 90 s without, and the workload then runs in 19 s instead of 4.
check-read-gating:
	@test -f $(DESIGN_JSON) || { echo "check-read-gating: $(DESIGN_JSON) missing"; exit 1; }
	@case "$(BENCH_TOP) $(BENCH_PERIOD) $(GATING_SOURCES)" in *BENCH_JSON_ERROR*) echo "check-read-gating: $(DESIGN_JSON) unreadable"; exit 1;; esac
	@for file in $(GATING_SOURCES) $(BENCH_MODELS) $(BENCH_SRAM_MODELS); do \
	  test -f $$file || { echo "check-read-gating: $$file missing"; exit 1; }; \
	done
	@mkdir -p $(GATING_DIR)
	@rm -f $(GATING_DIR)/run.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	  --top-module $(BENCH_TOP) --build-jobs $(BENCH_JOBS) -MAKEFLAGS OPT_FAST=-O0 -Mdir $(GATING_DIR)/obj -o Vketch_tsd_tb \
	  $(GATING_SOURCES) $(BENCH_MODELS) $(BENCH_SRAM_MODELS) > $(GATING_DIR)/build.log 2>&1 \
	  || { tail -30 $(GATING_DIR)/build.log; echo "check-read-gating: build failed"; exit 1; }
	@$(GATING_DIR)/obj/Vketch_tsd_tb +verilator+quiet +case=$(GATING_CASE) +period_ns=$(BENCH_PERIOD) \
	  > $(GATING_DIR)/run.log 2>&1; status=$$?; \
	grep "^GATING\|BENCH FAIL" $(GATING_DIR)/run.log | head -20; \
	last=$$(grep -v '^- ' $(GATING_DIR)/run.log | tail -n 2 | tr '\n' '|'); \
	macros=$$(cat $(filter-out $(GATING_MONITOR),$(GATING_SOURCES)) | grep -c '^ *ketch_sram u_'); \
	if [ $$status -ne 0 ] || grep -q "GATING FAIL\|BENCH FAIL" $(GATING_DIR)/run.log \
	  || ! echo "$$last" | grep -Eq "^BENCH PASS\|GATING PASS $$macros gates, [0-9]+ edges\|\$$"; then \
	  echo "check-read-gating: FAIL on $(GATING_CASE), exit $$status, $$macros macros ($(GATING_DIR)/run.log)"; exit 1; \
	fi; \
	echo "check-read-gating: pass on $(GATING_CASE)"

check-read-gating-derot: derot-rtl
	@$(MAKE) --no-print-directory check-read-gating DESIGN_JSON=designs/ketch_tsd_derot.json GATING_CASE=workload_b \
	  GATING_DIR=build/gating/derot

# HANDSHAKE CROSSINGS
# A monitor bound into the settings and memory access crossings records the held word when the APB side raises a
# request, and compares the core's register with it after every take and the response with the answer that
# raised the acknowledge. A settings set taken wrongly under an APB reset changes no port, because the reset
# values are sent again afterwards, so only a look inside can see it. CROSSING_RTL takes the RTL files from
# another folder, as GATING_RTL does.
CROSSING_DIR ?= build/crossing
CROSSING_RTL ?=
CROSSING_BASE ?=
CROSSING_TIMEOUT ?= 600
CROSSING_MONITOR := tb/crossing/ketch_crossing_monitor.sv
CROSSING_RTL_FILES = $(call bench_json,' '.join(d['files']))
CROSSING_SOURCES = $(if $(CROSSING_RTL),$(addprefix $(CROSSING_RTL)/,$(notdir $(CROSSING_RTL_FILES))),$(CROSSING_RTL_FILES)) \
  $(call bench_json,' '.join(d['bench']['files'])) $(CROSSING_MONITOR)
CROSSING_RUNS = "$(strip +test=settings_resets $(CROSSING_BASE))" "$(strip +test=resets +seed=1 $(CROSSING_BASE))"

.PHONY: check-crossings check-crossings-derot

# Each run passes only if it exits 0 within CROSSING_TIMEOUT seconds and its last lines are BENCH PASS and then
# CROSSING PASS for both crossings. The settings sweep must also show a take after an APB reset fell, or it
# missed the cycles that it is there for. The bench is compiled without optimization, as for the read clock-gate
# check.
check-crossings:
	@test -f $(DESIGN_JSON) || { echo "check-crossings: $(DESIGN_JSON) missing"; exit 1; }
	@case "$(BENCH_TOP) $(BENCH_PERIOD) $(CROSSING_SOURCES)" in *BENCH_JSON_ERROR*) echo "check-crossings: $(DESIGN_JSON) unreadable"; exit 1;; esac
	@for file in $(CROSSING_SOURCES) $(BENCH_MODELS) $(BENCH_SRAM_MODELS); do \
	  test -f $$file || { echo "check-crossings: $$file missing"; exit 1; }; \
	done
	@mkdir -p $(CROSSING_DIR)
	@rm -f $(CROSSING_DIR)/*.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	  --top-module $(BENCH_TOP) --build-jobs $(BENCH_JOBS) -MAKEFLAGS OPT_FAST=-O0 -Mdir $(CROSSING_DIR)/obj -o Vketch_tsd_tb \
	  $(CROSSING_SOURCES) $(BENCH_MODELS) $(BENCH_SRAM_MODELS) > $(CROSSING_DIR)/build.log 2>&1 \
	  || { tail -30 $(CROSSING_DIR)/build.log; echo "check-crossings: build failed"; exit 1; }
	@failed=0; \
	for run in $(CROSSING_RUNS); do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_-]/_/g'); \
	  log=$(CROSSING_DIR)/$$name.log; start=$$(date +%s.%N); \
	  timeout $(CROSSING_TIMEOUT) $(CROSSING_DIR)/obj/Vketch_tsd_tb +verilator+quiet $$run +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 2 | tr '\n' '|'); \
	  grep "^CROSSING" $$log | head -12; \
	  covered=yes; \
	  case "$$run" in *settings_resets*) echo "$$last" | grep -Eq "takes after them:.* [1-9]" || covered=no;; esac; \
	  if [ $$status -eq 0 ] && [ $$covered = yes ] && ! grep -q "CROSSING FAIL\|BENCH FAIL" $$log \
	    && echo "$$last" | grep -Eq "^BENCH PASS\|CROSSING PASS 2 crossings, [0-9]+ takes .*\|\$$"; then \
	    printf "PASS  %-40s %6.1f s\n" "$$run" $$seconds; \
	  else \
	    printf "FAIL  %-40s %6.1f s  exit %d, take after a reset seen: %s (%s)\n" "$$run" $$seconds $$status $$covered $$log; \
	    grep -m 5 "BENCH FAIL" $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0 || { echo "check-crossings: $$failed runs failed"; exit 1; }; \
	echo "check-crossings: pass"

check-crossings-derot: derot-rtl
	@$(MAKE) --no-print-directory check-crossings DESIGN_JSON=designs/ketch_tsd_derot.json CROSSING_BASE=+base=single_b \
	  CROSSING_DIR=build/crossing/derot
