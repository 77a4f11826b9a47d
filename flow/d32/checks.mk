# the project's own checks on the derivative's layouts
D32_CHECK_DIR := $(BUILD)/checks_d32
D32_REPORT_DIR := $(BUILD)/reports_d32

# The derivative's plan gives the trunk 165 ps and each partition's tree 430 ps (CK_ROOT) and
# 549 ps (CK_D2, CK_D4), which keeps the required 595 ps and 714 ps from the die pin.
D32_CHECKS := CHECK_DIR=$(D32_CHECK_DIR) CHECK_PORT_RUN=cpb_port_d32 CHECK_TOP_RUN=cpb_top_d32 CHECK_SDC_SUFFIX=_d32 \
  CHECK_PERIOD=888.8 CHECK_SDC_CORNERS="slow typical fast" CHECK_PORT_MODULE=cpb_port_d32 CHECK_TOP_MODULE=cpb_top_d32 \
  CHECK_BANKS=2 CHECK_TRUNK=165 CHECK_PORT_INSERTION="430 549" \
  CHECK_PORT_LAYOUT=$(D32_PORT_DIR)/6_final.def CHECK_TOP_LAYOUT=$(D32_TOP_DIR)/6_final.def \
  CHECK_PORT_VIEWS=$(D32_PORT_DIR)/views CHECK_PORT_DIR=$(D32_PORT_DIR) CHECK_TOP_DIR=$(D32_TOP_DIR) \
  CHECK_TOP_DESIGN=designs/cpb_top_d32.json

# final layouts, views and sign-off runs of both levels
D32_CHECK_INPUTS := $(D32_PORT_DIR)/6_final.def $(D32_TOP_DIR)/6_final.def $(D32_PORT_DIR)/views/cpb_port.lef \
  $(foreach corner,slow typical fast,$(D32_PORT_DIR)/views/cpb_port_$(corner).lib) \
  $(foreach run,cpb_port_d32 cpb_top_d32,$(addprefix $(BUILD)/signoff/$(run)/,report.json layout/final.v parasitics/SS.spef parasitics/FF.spef))

# stop at the first input that is missing or empty: $(call d32_inputs,TARGET,FILES)
define d32_inputs
	@for file in $(2); do \
	  test -s $$file || { echo "$(1): FAIL, cannot run: $$file is missing; build the derivative with make d32-backend and sign off cpb_port_d32 and cpb_top_d32 first"; exit 1; }; \
	done
endef

.PHONY: own-checks-d32 report-interface-paths-d32 report-interface-paths-flat-d32

own-checks-d32:
	rm -f $(D32_CHECK_DIR)/*.txt
	$(call d32_inputs,own-checks-d32,$(D32_CHECK_INPUTS))
	$(MAKE) --no-print-directory own-checks $(D32_CHECKS); status=$$?; echo $(D32_TOP_DIR)/6_final.def > $(D32_CHECK_DIR)/top_layout.txt; exit $$status

# worst path of each interface group of the derivative's top, the bank selects among them
report-interface-paths-d32:
	$(call d32_inputs,report-interface-paths-d32,$(BUILD)/signoff/cpb_top_d32/layout/final.v \
	  $(BUILD)/signoff/cpb_top_d32/parasitics/SS.spef $(BUILD)/signoff/cpb_top_d32/parasitics/FF.spef \
	  $(D32_PORT_DIR)/views/cpb_port.lef $(D32_PORT_DIR)/views/cpb_port_slow.lib $(D32_PORT_DIR)/views/cpb_port_fast.lib)
	$(MAKE) --no-print-directory report-interface-paths REPORT_DIR=$(D32_REPORT_DIR) $(D32_CHECKS)

# the groups with a die port, both levels flat from their sign-off netlists and parasitics
report-interface-paths-flat-d32:
	rm -f $(D32_REPORT_DIR)/interface_paths_flat.txt
	$(call d32_inputs,report-interface-paths-flat-d32,$(foreach run,cpb_port_d32 cpb_top_d32,\
	  $(addprefix $(BUILD)/signoff/$(run)/,layout/final.v parasitics/SS.spef parasitics/FF.spef)))
	$(MAKE) --no-print-directory report-interface-paths-flat REPORT_DIR=$(D32_REPORT_DIR) $(D32_CHECKS)
