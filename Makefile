DESIGN_JSON ?= design.json
PARAMETERS ?=

BUILD_DIR := build
SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_DIR := $(BUILD_DIR)/flow
PYTHON ?= python3

# Release 1.1's layouts are release 1.0's with a functional ECO (eco/function.mk). LAYOUT_SOURCE=flow runs the
# whole flow instead, which rebuilds release 1.0's layouts from their RTL.
LAYOUT_SOURCE ?= eco

export FLOW_DIR
export NETLIST := $(SYNTH_DIR)/ketch_tsd.v

include tools/tools.mk
include tools/eco.mk
include model/model.mk
include tb/bench.mk
include tools/netlist.mk
include eco/derot.mk
include eco/function.mk
include flow/handoff.mk

FUNC_SDC := constraints/ketch_tsd_func.sdc
SHIFT_SDC := constraints/ketch_tsd_shift.sdc
FLOW_SETUP := flow/setup.tcl flow/ketch_tsd.tcl $(FUNC_SDC) tools/tools.mk

.PHONY: signoff signoff-revision all flow synth floorplan pdn place cts route eco final gds views picture run-pictures report check early clean-flow check-layout check-lag-engines check-sram-inputs check-reset-crossings signoff-function ci

all: flow

# The placement reports and checks belong to a whole flow. An ECO'd layout keeps its start's placement.
flow: gds views picture $(if $(filter flow,$(LAYOUT_SOURCE)),report check,)

# STAGES
# A stage runs again only when the content of its inputs changes. Each stage keeps the checksum of its inputs
# beside its outputs, and a later stage counts that checksum among its own inputs.
# $(call stage,NAME,INPUTS,OUTPUT,COMMAND)
define stage
	@mkdir -p $(FLOW_DIR)
	@set -e; \
	sum=$$( { echo "$(SYNTH_TOOL_VERSION) $(LAYOUT_TOOL_VERSION) $(PARAMETERS) $(THREADS) $(ECO_RUNS) $(VIEW_RUNS)"; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_DIR)/$(1).sum ] && [ -f $(3) ] && [ "$$(cat $(FLOW_DIR)/$(1).sum)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIR)/$(1).sum; \
	  echo "$(1): running"; \
	  $(4); \
	  echo $$sum > $(FLOW_DIR)/$(1).sum; \
	fi
endef

$(SYNTH_DIR)/files.f: FORCE
	@mkdir -p $(SYNTH_DIR)
	@new=$@.$$$$; \
	$(PYTHON) -c "import json, sys; sys.stdout.write(''.join(f + '\n' for f in json.load(open('$(DESIGN_JSON)'))['files']))" > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

synth: $(SYNTH_DIR)/files.f
	@mkdir -p $(FLOW_DIR)
	$(call stage,1_synth,$(SYNTH_DIR)/files.f $$(cat $(SYNTH_DIR)/files.f) tools/synth.tcl $(FUNC_SDC),$(NETLIST),\
	  $(call SYNTH_RUN,$(SYNTH_DIR),$(SYNTH_DIR)/files.f,ketch_tsd,$(PARAMETERS)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; cat $(SYNTH_DIR)/cell_counts.txt)

# Revision B takes its pins from the pin file of the base floorplan (eco/derot.mk).
PIN_FILE ?=
export PIN_FILE

floorplan: synth
	$(call stage,2_floorplan,$(FLOW_DIR)/1_synth.sum $(FLOW_SETUP) flow/floorplan.tcl flow/scan.tcl $(PIN_FILE),$(FLOW_DIR)/2_floorplan.odb,\
	  $(call LAYOUT_RUN,flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log) > /dev/null)

pdn: floorplan
	$(call stage,3_pdn,$(FLOW_DIR)/2_floorplan.sum $(FLOW_SETUP) flow/pdn.tcl,$(FLOW_DIR)/3_pdn.odb,\
	  $(call LAYOUT_RUN,flow/pdn.tcl,$(FLOW_DIR)/3_pdn.log) > /dev/null)

place: pdn
	$(call stage,4_place,$(FLOW_DIR)/3_pdn.sum $(FLOW_SETUP) flow/place.tcl flow/stitch.tcl $(HOOK_PLACE),$(FLOW_DIR)/4_place.odb,\
	  $(call LAYOUT_RUN,flow/place.tcl,$(FLOW_DIR)/4_place.log) > /dev/null)

cts: place
	$(call stage,5_cts,$(FLOW_DIR)/4_place.sum $(FLOW_SETUP) flow/clock.tcl $(HOOK_CTS),$(FLOW_DIR)/5_cts.odb,\
	  $(call LAYOUT_RUN,flow/clock.tcl,$(FLOW_DIR)/5_cts.log) > /dev/null)

route: cts
	$(call stage,6_route,$(FLOW_DIR)/5_cts.sum $(FLOW_SETUP) flow/route.tcl $(HOOK_ROUTE),$(FLOW_DIR)/6_route.odb,\
	  $(call LAYOUT_RUN,flow/route.tcl,$(FLOW_DIR)/6_route.log) > /dev/null)

# Each mode and corner is timed and repaired in a session of its own, on the previous session's layout. A run is
# MODE:CORNER, or MODE:CORNER:RC, where RC max or min scales the extracted capacitance as the sign-off's corners
# do. The first four sessions time the nominal extraction, and the slow functional one repairs setup after every
# hold buffer is in. The sign-off read a long accumulator read net 0.3 ns slower than the nominal extraction, so
# a slow session at the maximum RC follows, and fast sessions at the minimum RC then repair the hold that its
# setup repair took.
ECO_RUNS := func:fast shift:fast shift:slow func:slow func:slow:max func:fast:min shift:fast:min
ifeq ($(LAYOUT_SOURCE),flow)
eco: route
	$(call stage,7_eco,$(FLOW_DIR)/6_route.sum $(FLOW_SETUP) flow/eco.tcl scripts/scale_spef.py $(HOOK_ECO),$(FLOW_DIR)/7_eco.odb,\
	  from=6_route; for run in $(ECO_RUNS); do \
	    set -- $$(echo $$run | tr : ' '); \
	    MODE=$$1 CORNER=$$2 RC=$${3:-} ECO_FROM=$$from \
	      $(call LAYOUT_RUN,flow/eco.tcl,$(FLOW_DIR)/7_eco_$$(echo $$run | tr : _).log) > /dev/null; from=7_eco; done)
else
eco: function-eco
endif

# A functional ECO's final stage starts from its closing rounds.
FINAL_FROM := $(if $(filter flow,$(LAYOUT_SOURCE)),7_eco,7_close)
final: eco
	$(call stage,8_final,$(FLOW_DIR)/$(FINAL_FROM).sum $(FLOW_SETUP) flow/final.tcl $(HOOK_FINAL),$(FLOW_DIR)/8_final.odb,\
	  FINAL_FROM=$(FINAL_FROM) $(call LAYOUT_RUN,flow/final.tcl,$(FLOW_DIR)/8_final.log) > /dev/null)

# HAND-OFF VIEWS
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
FLOW_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

gds: final
	$(call stage,gds,$(FLOW_DIR)/8_final.sum scripts/write_gds.py,$(FLOW_DIR)/ketch_tsd.gds,\
	  $(KLAYOUT_PYTHON) scripts/write_gds.py --def $(FLOW_DIR)/8_final.def $(addprefix --lef ,$(FLOW_LEF)) \
	    $(addprefix --gds ,$(KIT_GDS)) --map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map --out $(FLOW_DIR)/ketch_tsd.gds)

# Each corner and mode is read in a session of its own: timing reports, SPEF and SDC, then the timing models.
VIEW_RUNS := func:slow func:typ func:fast shift:slow shift:typ shift:fast
views: final
	$(call stage,views,$(FLOW_DIR)/8_final.sum $(FLOW_SETUP) flow/views.tcl scripts/scale_spef.py $(FUNC_SDC) $(SHIFT_SDC) $(HOOK_TIMING),$(FLOW_DIR)/views/ketch_tsd_fast.lib,\
	  for run in $(VIEW_RUNS); do \
	    MODE=$${run%%:*} CORNER=$${run##*:} VIEW=timing $(call LAYOUT_RUN,flow/views.tcl,$(FLOW_DIR)/views_$${run%%:*}_$${run##*:}.log) > /dev/null; done; \
	  for corner in slow typ fast; do \
	    MODE=func CORNER=$$corner VIEW=model $(call LAYOUT_RUN,flow/views.tcl,$(FLOW_DIR)/views_model_$$corner.log) > /dev/null; done; \
	  grep -h setup_wns $(foreach run,$(VIEW_RUNS),$(FLOW_DIR)/timing_$(subst :,_,$(run)).rpt))

# VIEWS AND CHECKS
picture: final
	$(call stage,picture,$(FLOW_DIR)/8_final.sum flow/picture.tcl,$(FLOW_DIR)/8_final.png,\
	  PICTURE_STAGE=8_final $(call PICTURE_RUN,flow/picture.tcl,$(FLOW_DIR)/picture.log) > /dev/null)

# The layout pictures that the records keep, reduced to 64 colours.
run-pictures: picture derot-flow
	convert $(FLOW_DIR)/8_final.png -strip -colors 64 runs/routed.png
	convert $(DEROT_DIR)/flow/8_final.png -strip -colors 64 runs/routed_derot.png

report: place
	$(PYTHON) scripts/floorplan_report.py --floorplan $(FLOW_DIR)/2_floorplan.def --placed $(FLOW_DIR)/4_place.def | tee $(FLOW_DIR)/floorplan_report.txt

# Revision B is held to the base block's floorplan, so that both have one outline, one set of pins and one
# macro placement.
OUTLINE_FLOORPLAN ?= $(if $(filter flow,$(LAYOUT_SOURCE)),$(FLOW_DIR),$(START_DIR)/flow)/2_floorplan.def

check: place
	$(PYTHON) scripts/check_floorplan.py --settings flow/ketch_tsd.tcl \
	  --floorplan $(OUTLINE_FLOORPLAN) --placed $(FLOW_DIR)/4_place.def --chains $(FLOW_DIR)/scan_chains.txt

# The routed block's own checks, on the final stage's report and the timing sessions of the views.
check-layout: views
	$(PYTHON) scripts/check_layout.py --flow-dir $(FLOW_DIR) --pending signoff/pending

early: place
	signoff run signoff/ketch_tsd.toml --early $(FLOW_DIR)/4_place.def

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.sum $(FLOW_DIR)/*.v

# RTL CHECKS
RTL_FILES = $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
KIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LINT = verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module ketch_tsd

# Elaboration must stop at a lag-engine count that does not divide the 512 delays into whole groups.
check-lag-engines:
	@mkdir -p $(BUILD_DIR)/lint
	$(LINT) $(RTL_FILES) tb/models/sg13g2_slgcp_1.sv $(KIT_SRAM_MODELS) > $(BUILD_DIR)/lint/default.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/lint/default.log; echo "FAIL the default LAG_ENGINES does not elaborate"; exit 1; }
	@for count in 32 128; do \
	  $(LINT) -GLAG_ENGINES=$$count $(RTL_FILES) tb/models/sg13g2_slgcp_1.sv $(KIT_SRAM_MODELS) > $(BUILD_DIR)/lint/$$count.log 2>&1 \
	    || { echo "FAIL LAG_ENGINES=$$count does not elaborate"; exit 1; }; done
	@if $(LINT) -GLAG_ENGINES=96 $(RTL_FILES) tb/models/sg13g2_slgcp_1.sv $(KIT_SRAM_MODELS) > $(BUILD_DIR)/lint/96.log 2>&1; then \
	  echo "FAIL LAG_ENGINES=96 elaborated"; exit 1; fi
	@grep -q "ketch_lag_engines_must_be_32_64_or_128" $(BUILD_DIR)/lint/96.log \
	  || { echo "FAIL LAG_ENGINES=96 failed for another reason"; tail -5 $(BUILD_DIR)/lint/96.log; exit 1; }
	@echo "PASS LAG_ENGINES 32, 64 and 128 elaborate, 96 stops"

check-sram-inputs: synth
	$(PYTHON) scripts/check_sram_inputs.py $(NETLIST)

# A reset state that asserts asynchronously must enter the other clock domain through a synchronizer only.
check-reset-crossings: synth
	$(PYTHON) scripts/check_reset_crossings.py $(NETLIST) --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) \
	  --reset rst_n=clk --reset presetn=pclk --hold test_mode=0 --hold scan_en=0

# SIGN-OFF
signoff-function:
	signoff run signoff/ketch_tsd.toml --only lock,design,bench,coverage,mutants

# The whole sign-off of the block. The base block's start layout comes first, since revision B's start takes
# its pins and outline from it. Both revisions' layouts are then built side by side, and each is signed off in
# turn (derot-signoff in eco/derot.mk). Every step runs even if one before it fails, and the target fails at the
# end if any check of either revision failed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory check-start-base || status=1; \
	$(MAKE) --no-print-directory -j2 signoff-layouts || status=1; \
	$(MAKE) --no-print-directory signoff-revision || status=1; \
	$(MAKE) --no-print-directory derot-signoff || status=1; \
	echo "sign-off of both revisions:"; cat $(BUILD_DIR)/signoff/verdict_base.txt $(BUILD_DIR)/signoff/verdict_derot.txt; \
	exit $$status

.PHONY: signoff-layouts base-layout
signoff-layouts: base-layout derot-layout

base-layout: gds views

# The kit's extra DRC rules on one revision's layout (SIGNOFF_VARIANT), in a copy of the configuration with them on
# and a longer time-out. The released configuration leaves them out, as the sign-off's release bar does at this
# size. The target judges the layout that make signoff built and builds none; it fails unless the drc check passed.
EXTRA_DRC_DIR := $(BUILD_DIR)/extra_drc
EXTRA_DRC_PATIENCE ?= 4
EXTRA_DRC_JOBS ?= 4
.PHONY: extra-drc
extra-drc:
	@test -f $(FINAL_GDS) -a -f $(FINAL_DEF) || { echo "extra-drc: no layout of $(SIGNOFF_VARIANT); run make signoff first"; exit 1; }
	@mkdir -p $(EXTRA_DRC_DIR)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's/^name = "ketch_tsd-$$variant"$$/name = "ketch_tsd-$$variant-extra"\npatience = $(EXTRA_DRC_PATIENCE)/' \
	  signoff/ketch_tsd.toml > $(EXTRA_DRC_DIR)/ketch_tsd_extra.toml
	@grep -q '^extra_rules = true$$' $(EXTRA_DRC_DIR)/ketch_tsd_extra.toml && grep -q '^patience = ' $(EXTRA_DRC_DIR)/ketch_tsd_extra.toml \
	  || { echo "extra-drc: the copy of the configuration does not turn the extra rules on"; exit 1; }
	@{ signoff run $(EXTRA_DRC_DIR)/ketch_tsd_extra.toml -D variant=$(SIGNOFF_VARIANT) --only drc -j $(EXTRA_DRC_JOBS) \
	  --out $(EXTRA_DRC_DIR)/$(SIGNOFF_VARIANT) 2>&1; echo "exit $$?"; } | tee $(EXTRA_DRC_DIR)/$(SIGNOFF_VARIANT).log
	@grep -q '^PASS  *drc ' $(EXTRA_DRC_DIR)/$(SIGNOFF_VARIANT).log || { echo "FAIL extra-drc $(SIGNOFF_VARIANT)"; exit 1; }
	@echo "PASS extra-drc $(SIGNOFF_VARIANT)"

.PHONY: derot-extra-drc
derot-extra-drc:
	$(DEROT_MAKE) extra-drc

# One hold path of the final layout timed with the flow's extraction, and the parasitics of one clock net in the
# flow's and the sign-off's extraction, for the correlation in the record Closure of both revisions. It reads
# what make signoff left and builds nothing.
PROBE_MODE ?= shift
PROBE_CORNER ?= fast
PROBE_PIN ?= u_ctrl.u_settings_cdc.destination_data[34]$$_DFF_PN0_/D
PROBE_NET_PIN ?= clkbuf_4_1_0_clk/A
.PHONY: probe-clock-rc
probe-clock-rc:
	FLOW_DIR=$(FLOW_DIR) CORNER=$(PROBE_CORNER) PROBE_MODE=$(PROBE_MODE) PROBE_PIN='$(PROBE_PIN)' \
	  $(call LAYOUT_RUN,flow/probe_clock_rc.tcl,$(FLOW_DIR)/probe_clock_rc.log)
	$(PYTHON) scripts/spef_net.py --pin $(PROBE_NET_PIN) $(SIGNOFF_RESULTS)/parasitics/typ_1p20V_25C.spef \
	  $(FLOW_DIR)/views/ketch_tsd_typ.spef

# The two reset pin paths that the minimum reset length and the reset order rest on (specification, section
# Resets), timed on the final layout with the sign-off's extraction. It reads what make signoff left and builds nothing.
PROBE_RESET_CORNER ?= slow
PROBE_RESET_SPEF ?= $(SIGNOFF_RESULTS)/parasitics/slow_1p08V_125C.spef
.PHONY: probe-reset-paths
probe-reset-paths:
	FLOW_DIR=$(FLOW_DIR) CORNER=$(PROBE_RESET_CORNER) PROBE_SPEF=$(PROBE_RESET_SPEF) \
	  $(call LAYOUT_RUN,flow/probe_reset_paths.tcl,$(FLOW_DIR)/probe_reset_paths_$(PROBE_RESET_CORNER).log)

# Timing summaries of both revisions for the run records. The target reads what signoff left and runs neither
# the flow nor the sign-off.
.PHONY: timing-records
timing-records:
	$(PYTHON) scripts/timing_summary.py --signoff $(BUILD_DIR)/signoff/ketch_tsd-base --flow $(FLOW_DIR) \
	  --def $(FLOW_DIR)/8_final.def --revision base --output runs/timing_base.rst
	$(PYTHON) scripts/timing_summary.py --signoff $(BUILD_DIR)/signoff/ketch_tsd-derot --flow $(DEROT_DIR)/flow \
	  --def $(DEROT_DIR)/flow/8_final.def --revision derot --output runs/timing_derot.rst

# The whole sign-off of one revision (the base block unless SIGNOFF_VARIANT is derot), then the project's own
# checks of what it does not measure. Every check runs, and the target fails at the end if any of them failed.
SIGNOFF_JOBS ?= 8
SIGNOFF_VARIANT ?= base
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-layout check-outline check-strap-current check-no-topmetal2 check-clock-slew-limit scan-shift xprop equivalence \
  check-read-gating check-crossings check-reset-crossings
signoff-revision: gds views
	@mkdir -p $(BUILD_DIR)/signoff
	@rm -f $(BUILD_DIR)/signoff/verdict_$(SIGNOFF_VARIANT).txt
	@status=0; failed=""; \
	{ signoff run signoff/ketch_tsd.toml -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1; \
	  echo $$? > $(BUILD_DIR)/signoff/run_$(SIGNOFF_VARIANT).status; } | tee $(BUILD_DIR)/signoff/run_$(SIGNOFF_VARIANT).log; \
	test "$$(cat $(BUILD_DIR)/signoff/run_$(SIGNOFF_VARIANT).status)" = 0 || status=1; \
	for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; failed="$$failed $$target"; }; done; \
	verdict=$$(grep '^SIGNOFF ' $(BUILD_DIR)/signoff/run_$(SIGNOFF_VARIANT).log | tail -n 1); \
	echo "$(SIGNOFF_VARIANT): $${verdict:-no verdict}; own checks failed:$${failed:- none}" \
	  > $(BUILD_DIR)/signoff/verdict_$(SIGNOFF_VARIANT).txt; \
	cat $(BUILD_DIR)/signoff/verdict_$(SIGNOFF_VARIANT).txt; \
	exit $$status

# The continuous-integration checks, in order of cost. The placement checks run on release 1.0's base layout,
# which the ECO starts from, and the layout checks on release 1.1's.
ci: check-cases model-test check-lag-engines signoff-function check-crossings synth check-sram-inputs check-reset-crossings start-placement-checks \
  check-start-base check-layout check-outline gds check-no-topmetal2 check-clock-slew-limit netlist-checks

.PHONY: start-placement-checks
start-placement-checks: start-rtl
	$(START_MAKE) place report check early

FORCE:

# PROJECT CHECKS
# Targets that the sign-off command does not judge, on the final layout and on the sign-off's own results.
FINAL_DEF ?= $(FLOW_DIR)/8_final.def
FINAL_GDS ?= $(FLOW_DIR)/ketch_tsd.gds
SIGNOFF_RESULTS ?= $(BUILD_DIR)/signoff/ketch_tsd-$(SIGNOFF_VARIANT)
KIT_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

.PHONY: project-checks check-outline check-strap-current check-no-topmetal2 check-clock-slew-limit

project-checks: check-outline check-strap-current check-no-topmetal2 check-clock-slew-limit

check-outline:
	$(PYTHON) scripts/check_floorplan.py --settings flow/ketch_tsd.tcl --floorplan $(OUTLINE_FLOORPLAN) --final $(FINAL_DEF)

# The segment currents come from the sign-off's static drop analysis at the workload's power.
check-strap-current:
	$(PYTHON) scripts/check_strap_current.py --def $(FINAL_DEF) --tech-lef $(KIT_TECH_LEF) \
	  --current VDD=$(SIGNOFF_RESULTS)/ir/VDD.current.csv --current VSS=$(SIGNOFF_RESULTS)/ir/VSS.current.csv

check-no-topmetal2:
	$(KLAYOUT_PYTHON) scripts/check_no_topmetal2.py --gds $(FINAL_GDS) --map $(KIT_LAYER_MAP) --top ketch_tsd

check-clock-slew-limit:
	$(PYTHON) scripts/check_clock_slew_limit.py $(FUNC_SDC) $(SHIFT_SDC)
