# RELEASE 1.1: A FUNCTIONAL ECO OF RELEASE 1.0'S LAYOUTS
# Release 1.0's layouts are rebuilt by the same flow from release 1.0's RTL, which is rtl/ with the release's
# patch taken back out. The patch goes into each routed layout as a functional ECO (flow/eco_function.tcl), and
# the layouts are timed again on the sign-off's own parasitics of the start layouts (flow/eco_timing.tcl).
START_DIR := build/start
START_RTL := $(START_DIR)/rtl
FUNCTION_PATCH := eco/function/release_1_1.patch
FUNCTION_FORCED := eco/function/release_1_1_forced.txt
START_RECORD := eco/function/release_1_0.md5
RELEASE_1_0 := 5ce480c

.PHONY: start-rtl start-derot-rtl start-layout start-derot-layout check-start start-parasitics start-derot-parasitics \
  function-patch

# The copy is made again only when a file of rtl/ or the patch changes. The patch is taken out without fuzz.
start-rtl:
	@mkdir -p $(START_DIR)
	@set -e; \
	sum=$$(sha256sum rtl/* $(FUNCTION_PATCH) design.json | sha256sum | cut -c1-64); \
	if [ -d $(START_RTL) ] && [ -f $(START_DIR)/rtl.sum ] && [ "$$(cat $(START_DIR)/rtl.sum)" = "$$sum" ]; then \
	  echo "start-rtl: rtl/ and patch unchanged"; \
	else \
	  rm -rf $(START_RTL) $(START_DIR)/rtl.sum; \
	  cp -r rtl $(START_RTL); \
	  patch -p1 -d $(START_DIR) --batch --reverse --fuzz=0 --no-backup-if-mismatch -r - < $(FUNCTION_PATCH) \
	    || { echo "start-rtl: $(FUNCTION_PATCH) does not come out of rtl/"; rm -rf $(START_RTL); exit 1; }; \
	  find $(START_RTL) -type f -empty -delete; \
	  $(PYTHON) -c "import json, os, sys; d = json.load(open('design.json')); \
	    d['files'] = [f for f in ['$(START_RTL)/' + f.split('/')[-1] for f in d['files']] if os.path.exists(f)]; \
	    json.dump(d, open(sys.argv[1], 'w'), indent=2)" \
	    $(START_DIR)/design.json; \
	  echo $$sum > $(START_DIR)/rtl.sum; \
	fi

start-derot-rtl: start-rtl
	@mkdir -p $(START_DIR)/derot
	@set -e; \
	sum=$$(cat $(START_DIR)/rtl.sum $(DEROT_PATCHES) designs/ketch_tsd_derot.json | sha256sum | cut -c1-64); \
	if [ -d $(START_DIR)/derot/rtl ] && [ -f $(START_DIR)/derot/rtl.sum ] && [ "$$(cat $(START_DIR)/derot/rtl.sum)" = "$$sum" ]; then \
	  echo "start-derot-rtl: unchanged"; \
	else \
	  rm -rf $(START_DIR)/derot/rtl $(START_DIR)/derot/rtl.sum; \
	  cp -r $(START_RTL) $(START_DIR)/derot/rtl; \
	  for patch in $(DEROT_PATCHES); do \
	    patch -p1 -d $(START_DIR)/derot --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	      || { echo "start-derot-rtl: $$patch does not apply"; rm -rf $(START_DIR)/derot/rtl; exit 1; }; \
	  done; \
	  $(PYTHON) -c "import json, os, sys; d = json.load(open('designs/ketch_tsd_derot.json')); \
	    d['files'] = [f for f in ['$(START_DIR)/derot/rtl/' + f.split('/')[-1] for f in d['files']] if os.path.exists(f)]; \
	    json.dump(d, open(sys.argv[1], 'w'), indent=2)" \
	    $(START_DIR)/derot/design.json; \
	  echo $$sum > $(START_DIR)/derot/rtl.sum; \
	fi

# The patch file from release 1.0's RTL, which git keeps, to rtl/.
function-patch:
	@rm -rf $(START_DIR)/diff && mkdir -p $(START_DIR)/diff/a $(START_DIR)/diff/b
	@git archive $(RELEASE_1_0) rtl | tar -x -C $(START_DIR)/diff/a
	@cp -r rtl $(START_DIR)/diff/b/rtl
	@set -e; \
	{ echo "Release 1.1's changes to release 1.0's RTL, made by make function-patch (diff -ruN of rtl/ at $(RELEASE_1_0) and rtl/)"; \
	  cd $(START_DIR)/diff; diff -ruN a/rtl b/rtl | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' || test $$? -eq 1; \
	} > $(FUNCTION_PATCH).new
	@grep -q '^+++ b/rtl/' $(FUNCTION_PATCH).new || { echo "function-patch: no difference to release 1.0"; exit 1; }
	@mv $(FUNCTION_PATCH).new $(FUNCTION_PATCH)
	@echo "function-patch: $(FUNCTION_PATCH) written"

# START LAYOUTS
# Release 1.0's flow, thread counts and recipes, in folders of their own. The start is built by a make of its own
# that takes none of the calling make's settings, since revision B's make would otherwise pass on its threads and
# pin file to the base block's start.
START_MAKE_CLEAN = env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) --no-print-directory LAYOUT_SOURCE=flow
START_MAKE = $(START_MAKE_CLEAN) DESIGN_JSON=$(START_DIR)/design.json SYNTH_DIR=$(START_DIR)/synth \
  FLOW_DIR=$(START_DIR)/flow NETCHECK_DIR=$(START_DIR)/netcheck PIN_FILE= THREADS=8
START_DEROT_MAKE = $(START_MAKE_CLEAN) DESIGN_JSON=$(START_DIR)/derot/design.json \
  SYNTH_DIR=$(START_DIR)/derot/synth FLOW_DIR=$(START_DIR)/derot/flow NETCHECK_DIR=$(START_DIR)/derot/netcheck \
  PIN_FILE=$(START_DIR)/flow/2_floorplan_pins.tcl OUTLINE_FLOORPLAN=$(START_DIR)/flow/2_floorplan.def \
  THREADS=$(DEROT_THREADS)

start-layout: start-rtl
	$(START_MAKE) final

start-derot-layout: start-derot-rtl start-layout
	$(START_DEROT_MAKE) final

# Each start layout must be release 1.0's, byte for byte.
# $(call check_start,REVISION,FLOW_DIR)
define check_start
	@set -e; def=$(2)/8_final.def; \
	expected=$$(awk '$$1 == "$(1)" {print $$2}' $(START_RECORD)); \
	test -n "$$expected" || { echo "check-start: $(START_RECORD) has no $(1) entry"; exit 1; }; \
	test -f $$def || { echo "check-start: FAIL no $$def"; exit 1; }; \
	actual=$$(md5sum < $$def | cut -c1-32); \
	if [ "$$actual" = "$$expected" ]; then echo "check-start: $(1) $$def is release 1.0's ($$actual)"; \
	else echo "check-start: FAIL $(1) $$def has MD5 $$actual, release 1.0's is $$expected"; exit 1; fi
endef

.PHONY: check-start-base check-start-derot
check-start-base: start-layout
	$(call check_start,base,$(START_DIR)/flow)

check-start-derot: start-derot-layout
	$(call check_start,derot,$(START_DIR)/derot/flow)

check-start: check-start-base check-start-derot

# The sign-off's extraction of a start layout, for the ECO's timing. It runs again only when the layout changes.
START_SIGNOFF_JOBS ?= 4
define start_parasitics
	@mkdir -p $(2)
	@set -e; sum=$$(sha256sum $(1)/8_final.def signoff/$(3).toml | sha256sum | cut -c1-64); \
	if [ -f $(2)/parasitics.sum ] && [ "$$(cat $(2)/parasitics.sum)" = "$$sum" ] && ls $(2)/run/parasitics/*.spef > /dev/null 2>&1; then \
	  echo "$(3): parasitics unchanged"; \
	else \
	  rm -f $(2)/parasitics.sum; \
	  signoff run signoff/ketch_tsd.toml -D variant=$(3) --only parasitics -j $(START_SIGNOFF_JOBS) --out $(2)/run \
	    > $(2)/run.log 2>&1 || { tail -20 $(2)/run.log; echo "$(3): the sign-off's extraction failed"; exit 1; }; \
	  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    test -s $(2)/run/parasitics/$$corner.spef || { echo "$(3): no $$corner.spef"; exit 1; }; done; \
	  echo $$sum > $(2)/parasitics.sum; \
	fi
endef

start-parasitics: check-start-base
	$(call start_parasitics,$(START_DIR)/flow,$(START_DIR)/signoff_base,start_base)

start-derot-parasitics: check-start-derot
	$(call start_parasitics,$(START_DIR)/derot/flow,$(START_DIR)/signoff_derot,start_derot)

# THE ECO OF ONE REVISION
# The patch is worked out from the start layout's netlist and the new RTL's synthesized one, and put into the
# start layout. Timing rounds follow in each mode at the corners that can miss, on the sign-off's parasitics of the
# start layout for every net that the patch left alone.
ECO_START_FLOW ?= $(START_DIR)/flow
ECO_START_PARASITICS ?= $(START_DIR)/signoff_base
ECO_START_TARGET ?= start-parasitics
# The fast sessions come again last, so that hold is timed after the setup repair too.
FUNCTION_ECO_RUNS := func:fast shift:fast shift:slow func:slow func:fast shift:fast
ECO_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Routing with every other wire held, in a scratch session.
ECO_ROUTE_FILES := flow/eco_route.tcl flow/eco_route_nets.tcl scripts/def_wires.py tools/eco.mk tools/eco_route_hook.tcl

# The closing rounds time the sign-off's own extraction of the layout that the timing rounds left, in each mode at
# the corners that can miss (flow/eco_close.tcl).
ECO_CLOSE_CONFIG ?= close_base
CLOSE_RUNS := func:slow func:fast shift:fast shift:slow

.PHONY: function-eco
function-eco: synth $(ECO_START_TARGET)
	$(call stage,7_function,$(FLOW_DIR)/1_synth.sum $(ECO_START_FLOW)/8_final.sum $(ECO_START_FLOW)/8_final.v $(FLOW_SETUP) \
	  flow/eco_function.tcl scripts/eco_patch.py scripts/netlist_cones.py $(FUNCTION_FORCED) $(ECO_ROUTE_FILES),$(FLOW_DIR)/7_function.odb,\
	  $(PYTHON) scripts/eco_patch.py --start $(ECO_START_FLOW)/8_final.v --new $(NETLIST) --inserted-port scan_out \
	    --force $(FUNCTION_FORCED) \
	    $(addprefix --lef ,$(ECO_LEF)) \
	    --liberty $(ECO_LIBERTY) --patch $(FLOW_DIR)/7_function.patch --report $(FLOW_DIR)/7_function_patch.rpt; \
	  ECO_START=$(ECO_START_FLOW)/8_final.odb ECO_PATCH=$(FLOW_DIR)/7_function.patch \
	    $(call LAYOUT_RUN,flow/eco_function.tcl,$(FLOW_DIR)/7_function.log) > /dev/null; \
	  tail -n 1 $(FLOW_DIR)/7_function_change.rpt)
	$(call stage,7_eco,$(FLOW_DIR)/7_function.sum $(ECO_START_PARASITICS)/parasitics.sum $(FLOW_SETUP) \
	  flow/eco_timing.tcl scripts/spef_merge.py scripts/scan_chain_list.py $(ECO_ROUTE_FILES),$(FLOW_DIR)/7_eco.odb,\
	  cp $(FLOW_DIR)/7_function_added.txt $(FLOW_DIR)/7_eco_added.txt; \
	  cp $(FLOW_DIR)/7_function_rerouted.txt $(FLOW_DIR)/7_eco_rerouted.txt; \
	  from=7_function; count=0; for run in $(FUNCTION_ECO_RUNS); do \
	    count=$$((count + 1)); session=$${count}_$${run%%:*}_$${run##*:}; \
	    MODE=$${run%%:*} CORNER=$${run##*:} ECO_FROM=$$from ECO_SIGNOFF_PARASITICS=$(ECO_START_PARASITICS)/run/parasitics \
	      $(call LAYOUT_RUN,flow/eco_timing.tcl,$(FLOW_DIR)/7_eco_$$session.log) > /dev/null; \
	    grep "^eco:" $(FLOW_DIR)/7_eco_$$session.log; from=7_eco; done; \
	  $(PYTHON) scripts/scan_chain_list.py --start $(ECO_START_FLOW)/scan_chains.txt --netlist $(FLOW_DIR)/7_eco.v \
	    --output $(FLOW_DIR)/scan_chains.txt)
	$(call stage,7_close,$(FLOW_DIR)/7_eco.sum signoff/$(ECO_CLOSE_CONFIG).toml $(FLOW_SETUP) flow/eco_close.tcl \
	  scripts/spef_merge.py scripts/scan_chain_list.py $(ECO_ROUTE_FILES),$(FLOW_DIR)/7_close.odb,\
	  rm -f $(FLOW_DIR)/7_close_*; \
	  signoff run signoff/ketch_tsd.toml -D variant=$(ECO_CLOSE_CONFIG) --only parasitics -j $(START_SIGNOFF_JOBS) \
	    --out $(FLOW_DIR)/close_signoff > $(FLOW_DIR)/close_signoff.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/close_signoff.log; echo "7_close: the sign-off's extraction failed"; exit 1; }; \
	  for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    test -s $(FLOW_DIR)/close_signoff/parasitics/$$corner.spef || { echo "7_close: no $$corner.spef"; exit 1; }; done; \
	  cp $(FLOW_DIR)/7_eco_added.txt $(FLOW_DIR)/7_close_added.txt; \
	  cp $(FLOW_DIR)/7_eco_rerouted.txt $(FLOW_DIR)/7_close_rerouted.txt; \
	  : > $(FLOW_DIR)/7_close_flow_nets.txt; \
	  from=7_eco; for run in $(CLOSE_RUNS); do \
	    session=$${run%%:*}_$${run##*:}; \
	    MODE=$${run%%:*} CORNER=$${run##*:} CLOSE_FROM=$$from CLOSE_SIGNOFF_PARASITICS=$(FLOW_DIR)/close_signoff/parasitics \
	      $(call LAYOUT_RUN,flow/eco_close.tcl,$(FLOW_DIR)/7_close_$$session.log) > /dev/null; \
	    grep "^eco_close: $$session" $(FLOW_DIR)/7_close_$$session.log; from=7_close; done; \
	  $(PYTHON) scripts/scan_chain_list.py --start $(ECO_START_FLOW)/scan_chains.txt --netlist $(FLOW_DIR)/7_close.v \
	    --output $(FLOW_DIR)/scan_chains.txt)

# The [frozen] tables list the start cells that each ECO removed. This rewrites both lists from the change lists.
.PHONY: frozen-except
frozen-except:
	$(PYTHON) scripts/frozen_except.py --changes $(FLOW_DIR)/7_function_change.rpt --toml signoff/base.toml
	$(PYTHON) scripts/frozen_except.py --changes $(DEROT_DIR)/flow/7_function_change.rpt --toml signoff/derot.toml

# Pictures of where each ECO put its cells, the patch's and the repair's, for the records.
.PHONY: eco-pictures
eco-pictures: final derot-flow
	$(PYTHON) scripts/eco_picture.py --def $(START_DIR)/flow/8_final.def --macro-lef $(lastword $(ECO_LEF)) \
	  --changes $(FLOW_DIR)/7_function_change.rpt --added $(FLOW_DIR)/7_close_added.txt \
	  --final-def $(FLOW_DIR)/8_final.def --title "Base block" --output runs/eco_base.png
	$(PYTHON) scripts/eco_picture.py --def $(START_DIR)/derot/flow/8_final.def --macro-lef $(lastword $(ECO_LEF)) \
	  --changes $(DEROT_DIR)/flow/7_function_change.rpt --added $(DEROT_DIR)/flow/7_close_added.txt \
	  --final-def $(DEROT_DIR)/flow/8_final.def --title "Revision B" --output runs/eco_derot.png
