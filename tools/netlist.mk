# Checks of the final netlist.
# Include from the Makefile, which names the build folders, the synthesized netlist and the design description.
NETLIST_FINAL ?= $(FLOW_DIR)/8_final.v
SCAN_CHAINS ?= $(dir $(NETLIST_FINAL))scan_chains.txt
NETCHECK_DIR ?= $(BUILD_DIR)/netcheck
NETCHECK_THREADS ?= 4
NETCHECK_TIMEOUT ?= 1800

NETCHECK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
NETCHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
NETCHECK_CELL_MODELS := $(NETCHECK_CELLS)/verilog/sg13g2_udp.v $(NETCHECK_CELLS)/verilog/sg13g2_stdcell.v
NETCHECK_SRAM_MODELS := $(NETCHECK_SRAM)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(NETCHECK_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETCHECK_SIM = timeout $(NETCHECK_TIMEOUT) poppy sim --threads $(NETCHECK_THREADS) --timescale 1ns/1ps -D FUNCTIONAL

.PHONY: scan-shift xprop equivalence netlist-checks

netlist-checks: scan-shift xprop equivalence

# SCAN SHIFT
# Both clocks run at the shift period of the shift constraints, and the pattern runs through twice the longest
# chain and 256 cycles more.
SCAN_DIR := $(NETCHECK_DIR)/scan
SCAN_SDC ?= constraints/ketch_tsd_shift.sdc

scan-shift:
	@for file in $(NETLIST_FINAL) $(SCAN_CHAINS) $(SCAN_SDC) $(NETCHECK_CELL_MODELS) $(NETCHECK_SRAM_MODELS); do \
	  test -f $$file || { echo "scan-shift: $$file missing"; exit 1; }; done
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@printf "%s\n" $(NETLIST_FINAL) $(NETCHECK_CELL_MODELS) $(NETCHECK_SRAM_MODELS) tb/scan/ketch_tsd_scan_tb.sv \
	  > $(SCAN_DIR)/sim.f
	@period=$$(sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' $(SCAN_SDC)); \
	apb_period=$$(sed -n 's/^create_clock -name pclk -period \([0-9.]*\) .*/\1/p' $(SCAN_SDC)); \
	cycles=$$(awk 'NR > 1 && $$3 > longest { longest = $$3 } END { print 2 * longest + 256 }' $(SCAN_CHAINS)); \
	test -n "$$period" && [ "$$period" = "$$apb_period" ] \
	  || { echo "scan-shift: no common clk and pclk period in $(SCAN_SDC)"; exit 1; }; \
	echo "scan-shift: $$cycles cycles at $$period ns on $(NETLIST_FINAL)"; \
	start=$$(date +%s); \
	$(NETCHECK_SIM) -nospecify --top ketch_tsd_scan_tb -f $(SCAN_DIR)/sim.f +cycles=$$cycles +period_ns=$$period \
	  +trace=$(SCAN_DIR)/trace.txt > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	echo "scan-shift: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SCAN_DIR)/sim.log)" != "SCAN DONE $$cycles cycles" ]; then \
	  tail -n 20 $(SCAN_DIR)/sim.log; echo "scan-shift: FAIL the simulation did not finish"; exit 1; fi
	@$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST_FINAL) --chains $(SCAN_CHAINS) --trace $(SCAN_DIR)/trace.txt \
	  > $(SCAN_DIR)/report.txt 2>&1; status=$$?; cat $(SCAN_DIR)/report.txt; exit $$status

# FOUR-STATE RESET
XPROP_DIR := $(NETCHECK_DIR)/xprop

xprop:
	@for file in $(NETLIST_FINAL) $(NETCHECK_CELL_MODELS) $(NETCHECK_SRAM_MODELS); do \
	  test -f $$file || { echo "xprop: $$file missing"; exit 1; }; done
	@rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	@printf "%s\n" $(NETLIST_FINAL) $(NETCHECK_CELL_MODELS) $(NETCHECK_SRAM_MODELS) tb/netlist/ketch_tsd_reset_tb.sv \
	  > $(XPROP_DIR)/sim.f
	@echo "xprop: $(NETLIST_FINAL)"; start=$$(date +%s); \
	$(NETCHECK_SIM) -nospecify --top ketch_tsd_reset_tb -f $(XPROP_DIR)/sim.f > $(XPROP_DIR)/sim.log 2>&1; status=$$?; \
	grep "^XPROP" $(XPROP_DIR)/sim.log; \
	echo "xprop: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(XPROP_DIR)/sim.log)" != "XPROP PASS" ] || grep -q "XPROP FAIL" $(XPROP_DIR)/sim.log; then \
	  grep -v "^XPROP" $(XPROP_DIR)/sim.log | tail -n 20; echo "xprop: FAIL"; exit 1; fi

# EQUIVALENCE
# The checker follows the inner stages of synthesis. Where the flow's synthesis has not written them, a copy of its
# script that also writes them runs here, which gives the same netlist. Scan is held off, and scan_out is taken
# off both designs, since the RTL ties it low and the stitched netlist drives it from the chains.
EQ_DIR := $(NETCHECK_DIR)/eq
EQ_SYNTH_DIR := $(NETCHECK_DIR)/synth
EQ_STAGES ?= $(if $(wildcard $(SYNTH_DIR)/stages/ladder.txt),$(SYNTH_DIR)/stages,$(EQ_SYNTH_DIR)/stages)
EQ_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(NETCHECK_SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

EQ_FILE_LIST = $(PYTHON) -c "import json, sys; sys.stdout.write(''.join(f + '\n' for f in json.load(open('$(DESIGN_JSON)'))['files']))"

$(EQ_SYNTH_DIR)/stages/ladder.txt: $(NETLIST) tools/synth.tcl $(DESIGN_JSON)
	@mkdir -p $(EQ_SYNTH_DIR) && rm -rf $(EQ_SYNTH_DIR)/stages
	@grep -q "^synthesize " tools/synth.tcl || { echo "eqcheck: no synthesize command in tools/synth.tcl"; exit 1; }
	@sed -e 's/^set_thread_count .*/set_thread_count $(NETCHECK_THREADS)/' \
	  -e '/^synthesize /{/-stages/!s|$$| -stages $$out_dir/stages|}' tools/synth.tcl > $(EQ_SYNTH_DIR)/synth.tcl
	@$(EQ_FILE_LIST) > $(EQ_SYNTH_DIR)/files.f
	@echo "eqcheck: synthesis with inner stages in $(EQ_SYNTH_DIR)"
	@gatesyn --run-record $(EQ_SYNTH_DIR)/synth.run.json $(EQ_SYNTH_DIR)/synth.tcl $(EQ_SYNTH_DIR) $(EQ_SYNTH_DIR)/files.f \
	  ketch_tsd "$(PARAMETERS)" > $(EQ_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(EQ_SYNTH_DIR)/synth.log; exit 1; }
	@test -f $@ || { echo "eqcheck: synthesis wrote no stages"; exit 1; }
	@cmp -s $(EQ_SYNTH_DIR)/ketch_tsd.v $(NETLIST) \
	  && echo "eqcheck: the stages run gave the flow's netlist" \
	  || echo "eqcheck: note: the stages run's netlist differs from $(NETLIST); the stages only guide the search"

equivalence: $(EQ_STAGES)/ladder.txt
	@for file in $(NETLIST_FINAL) $(EQ_LIBS) tools/eqcheck/ketch_tsd.yaml; do \
	  test -f $$file || { echo "eqcheck: $$file missing"; exit 1; }; done
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@$(EQ_FILE_LIST) > $(EQ_DIR)/files.f
	@gatesyn ref --top ketch_tsd $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --threads $(NETCHECK_THREADS) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $$(cat $(EQ_DIR)/files.f) > $(EQ_DIR)/ref.log 2>&1 \
	  || { cat $(EQ_DIR)/ref.log; echo "eqcheck: no reference"; exit 1; }
	@$(PYTHON) scripts/netlist_drop_port.py --top ketch_tsd --port scan_out $(NETLIST_FINAL) $(EQ_DIR)/in/net.v
	@cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	@sed -e "s|@CELL_LIB@|$(word 1,$(EQ_LIBS))|" -e "s|@SRAM_LIB@|$(word 2,$(EQ_LIBS))|" \
	  -e "s|@THREADS@|$(NETCHECK_THREADS)|" -e "s|@BUDGET@|$(NETCHECK_TIMEOUT)|" tools/eqcheck/ketch_tsd.yaml > $(EQ_DIR)/job.yaml
	@! grep -q "@[A-Z_]*@" $(EQ_DIR)/job.yaml || { echo "eqcheck: unfilled fields in $(EQ_DIR)/job.yaml"; exit 1; }
	@echo "eqcheck: $(NETLIST_FINAL) against the RTL"
	@cd "$$(realpath $(EQ_DIR))" && timeout $$(( $(NETCHECK_TIMEOUT) + 600 )) eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; cd - > /dev/null; \
	grep "Verdict:" $(EQ_DIR)/run.log || tail -n 20 $(EQ_DIR)/run.log; \
	$(PYTHON) -c "import json, sys; r = json.load(open(sys.argv[1])); \
	  print('eqcheck: verdict %s, exit %s, %.0f s wall, %.0f s CPU, %d compare points, %d outputs, %d macro pins' % \
	  (r['verdict'], r['exit_code'], r['resources']['wall_s'], r['resources']['cpu_s'], \
	   r['comparison']['compare_points_compared'], r['counted']['outputs_compared'], r['counted']['box_pins_compared'])); \
	  sys.exit(0 if r['verdict'] == 'EQUIVALENT' and r['exit_code'] == 0 else 1)" $(EQ_DIR)/report.json; report=$$?; \
	if [ $$status -ne 0 ] || [ $$report -ne 0 ]; then echo "eqcheck: FAIL (exit $$status)"; exit 1; fi; \
	echo "eqcheck: PASS"
