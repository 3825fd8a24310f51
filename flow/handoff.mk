# HAND-OFF
# Each revision's views and its sign-off's reports are collected into a folder of their own. Nothing here starts
# a layout stage or a sign-off: the hand-off takes what make signoff left, and stops where that is missing or no
# longer matches the layout.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_REVISIONS := base derot
HANDOFF_THREADS := 4

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Both revisions are collected even when the first fails, and the target fails at the end.
handoff:
	@status=0; for revision in $(HANDOFF_REVISIONS); do $(MAKE) --no-print-directory handoff-$$revision || status=1; done; \
	exit $$status

# $(call handoff_revision,REVISION,FLOW_DIR,OTHER_FLOW_DIR)
define handoff_revision
handoff-$(1): $(BUILD_DIR)/signoff/ketch_tsd-$(1)/report.json $(HANDOFF_DIR)/work/$(1)/ketch_tsd_pwr.v
	$$(PYTHON) scripts/handoff.py --revision $(1) --flow-dir $(2) --signoff-dir $(BUILD_DIR)/signoff/ketch_tsd-$(1) \
	  --supply-netlist $(HANDOFF_DIR)/work/$(1)/ketch_tsd_pwr.v --macro-lef $$(lastword $$(FLOW_LEF)) \
	  --reference-flow-dir $(3) --out $(HANDOFF_DIR)/$(1)

$(HANDOFF_DIR)/work/$(1)/ketch_tsd_pwr.v: THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/work/$(1)/ketch_tsd_pwr.v: $(2)/8_final.odb flow/handoff.tcl flow/setup.tcl flow/ketch_tsd.tcl
	@mkdir -p $$(@D)
	FLOW_DIR=$(2) HANDOFF_NETLIST=$$@ $$(call LAYOUT_RUN,flow/handoff.tcl,$$(@D)/supply_netlist.log) > /dev/null
endef

$(eval $(call handoff_revision,base,$(FLOW_DIR),$(DEROT_DIR)/flow))
$(eval $(call handoff_revision,derot,$(DEROT_DIR)/flow,$(FLOW_DIR)))

$(sort $(FLOW_DIR)/8_final.odb $(DEROT_DIR)/flow/8_final.odb):
	@echo "handoff: $@ is missing. The hand-off takes the layout that make signoff built, and builds none."; exit 1

$(BUILD_DIR)/signoff/ketch_tsd-%/report.json:
	@echo "handoff: $@ is missing. Run make signoff first, since the hand-off starts no sign-off."; exit 1
