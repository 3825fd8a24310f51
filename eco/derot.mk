DEROT_DIR := build/derot
DEROT_RTL := $(DEROT_DIR)/rtl
DEROT_PATCHES := $(sort $(wildcard eco/derot/*.patch))
DEROT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DEROT_LINT_MODELS := tb/models/sg13g2_slgcp_1.sv $(DEROT_SRAM_MODELS)

.PHONY: derot-rtl derot-lint derot-patch

# PATCHED RTL
# The copy is made again only when a file of rtl/ or a patch changes. Patches apply without fuzz, so that a
# change of rtl/ near a patched line stops here instead of landing in the wrong place.
derot-rtl:
	@test -n "$(DEROT_PATCHES)" || { echo "derot-rtl: no patch in eco/derot"; exit 1; }
	@mkdir -p $(DEROT_DIR)
	@set -e; \
	sum=$$(sha256sum rtl/* $(DEROT_PATCHES) | sha256sum | cut -c1-64); \
	if [ -d $(DEROT_RTL) ] && [ -f $(DEROT_DIR)/rtl.sum ] && [ "$$(cat $(DEROT_DIR)/rtl.sum)" = "$$sum" ]; then \
	  echo "derot-rtl: rtl/ and patches unchanged"; \
	else \
	  rm -rf $(DEROT_RTL) $(DEROT_DIR)/rtl.sum; \
	  cp -r rtl $(DEROT_RTL); \
	  for patch in $(DEROT_PATCHES); do \
	    patch -p1 -d $(DEROT_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	      || { echo "derot-rtl: $$patch does not apply"; rm -rf $(DEROT_RTL); exit 1; }; \
	  done; \
	  echo $$sum > $(DEROT_DIR)/rtl.sum; \
	fi

# New patch from an edited copy: edit $(DEROT_RTL), then make derot-patch.
derot-patch:
	@test -d $(DEROT_RTL) || { echo "derot-patch: $(DEROT_RTL) missing, run make derot-rtl first"; exit 1; }
	@rm -rf $(DEROT_DIR)/diff
	@mkdir -p $(DEROT_DIR)/diff/a $(DEROT_DIR)/diff/b eco/derot
	@cp -r rtl $(DEROT_DIR)/diff/a/rtl
	@cp -r $(DEROT_RTL) $(DEROT_DIR)/diff/b/rtl
	@set -e; \
	{ echo "Revision B of the RTL, made by make derot-patch (diff -ruN of rtl/ and the edited copy)"; \
	  cd $(DEROT_DIR)/diff; diff -ruN a/rtl b/rtl | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' || test $$? -eq 1; \
	} > eco/derot/derot.patch.new
	@grep -q '^+++ b/rtl/' eco/derot/derot.patch.new || { echo "derot-patch: no difference to rtl/"; exit 1; }
	@mv eco/derot/derot.patch.new eco/derot/derot.patch
	@echo "derot-patch: eco/derot/derot.patch written"

# LINT
# The patched copy must give no lint warning that revision A does not give, and must elaborate in Yosys.
# Line numbers and the copy's folder are taken out of the messages before they are compared.
derot_lint = verilator --lint-only -Wall -Wno-fatal --top-module ketch_tsd $(1)/ketch_pkg.sv \
  $$(ls $(1)/*.sv | grep -v '/ketch_pkg.sv$$') $(DEROT_LINT_MODELS) > $(DEROT_DIR)/lint/$(2).log 2>&1 \
  || { tail -20 $(DEROT_DIR)/lint/$(2).log; echo "derot-lint: verilator failed on $(1)"; exit 1; }; \
  grep '^%' $(DEROT_DIR)/lint/$(2).log | sed -E 's,$(1)/,,; s,:[0-9]+:[0-9]+:,:,' | sort -u > $(DEROT_DIR)/lint/$(2).warnings

derot-lint: derot-rtl
	@mkdir -p $(DEROT_DIR)/lint
	@set -e; \
	$(call derot_lint,rtl,base); \
	$(call derot_lint,$(DEROT_RTL),derot); \
	if grep -v '^%Warning-' $(DEROT_DIR)/lint/base.warnings $(DEROT_DIR)/lint/derot.warnings; then \
	  echo "derot-lint: lint output other than warnings"; exit 1; \
	fi; \
	comm -13 $(DEROT_DIR)/lint/base.warnings $(DEROT_DIR)/lint/derot.warnings > $(DEROT_DIR)/lint/new.warnings; \
	if [ -s $(DEROT_DIR)/lint/new.warnings ]; then cat $(DEROT_DIR)/lint/new.warnings; echo "derot-lint: new warnings"; exit 1; fi
	@echo "derot-lint: no warning beyond revision A's ($$(wc -l < $(DEROT_DIR)/lint/base.warnings) there)"
	@yosys -q -l $(DEROT_DIR)/lint/yosys.log -p "read_slang $(DEROT_RTL)/ketch_pkg.sv \
	  $$(ls $(DEROT_RTL)/*.sv | grep -v '/ketch_pkg.sv$$' | tr '\n' ' ') $(DEROT_LINT_MODELS); hierarchy -check -top ketch_tsd" \
	  > /dev/null || { tail -20 $(DEROT_DIR)/lint/yosys.log; echo "derot-lint: Yosys failed on $(DEROT_RTL)"; exit 1; }
	@echo "derot-lint: Yosys elaborates $(DEROT_RTL)"

# LAYOUT
# Revision B runs the base block's flow on the patched copy, in folders of its own. The floorplan script is the
# same, so the outline and macro placement are too, and the pins are taken from the base floorplan. The checks
# hold all three to the base floorplan. Its
# sign-off compares the routed layout with the base block's final one ([frozen] in signoff/derot.toml).
# The layout tool runs on four threads here, the count at which revision B's layout was first built, so that it
# repeats exactly.
DEROT_THREADS := 4

# Both revisions share one ECO recipe (ECO_RUNS in the Makefile).
DEROT_ECO_RUNS = $(ECO_RUNS)
DEROT_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=designs/ketch_tsd_derot.json SYNTH_DIR=$(DEROT_DIR)/synth \
  FLOW_DIR=$(DEROT_DIR)/flow NETCHECK_DIR=$(DEROT_DIR)/netcheck OUTLINE_FLOORPLAN=$(OUTLINE_FLOORPLAN) \
  PIN_FILE=$(FLOW_DIR)/2_floorplan_pins.tcl SIGNOFF_VARIANT=derot THREADS=$(DEROT_THREADS) ECO_RUNS="$(DEROT_ECO_RUNS)" \
  GATING_CASE=workload_b GATING_DIR=build/gating/derot CROSSING_BASE=+base=single_b CROSSING_DIR=build/crossing/derot \
  ECO_START_FLOW=$(START_DIR)/derot/flow \
  ECO_START_PARASITICS=$(START_DIR)/signoff_derot ECO_START_TARGET=start-derot-parasitics ECO_CLOSE_CONFIG=close_derot

.PHONY: derot-flow derot-layout derot-signoff

# With the whole flow, revision B takes its pins from the base floorplan. Its ECO starts from its own release 1.0
# layout instead.
DEROT_BASE_STAGE := $(if $(filter flow,$(LAYOUT_SOURCE)),floorplan,)

derot-flow: derot-rtl $(DEROT_BASE_STAGE)
	$(DEROT_MAKE) flow

derot-layout: derot-rtl $(DEROT_BASE_STAGE)
	$(DEROT_MAKE) gds views

derot-signoff: derot-rtl $(DEROT_BASE_STAGE)
	$(DEROT_MAKE) signoff-revision
