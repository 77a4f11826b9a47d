# the project's own checks on the power-recovered derivative's layouts
D32LP_CHECK_DIR := $(BUILD)/checks_d32lp
D32LP_REPORT_DIR := $(BUILD)/reports_d32lp

# The power-recovered derivative's plan gives the trunk 165 ps and each partition's tree 430 ps (CK_ROOT) and
# 549 ps (CK_D2, CK_D4), which keeps the required 595 ps and 714 ps from the die pin.
D32LP_CHECKS := CHECK_DIR=$(D32LP_CHECK_DIR) CHECK_PORT_RUN=cpb_port_d32lp CHECK_TOP_RUN=cpb_top_d32lp CHECK_SDC_SUFFIX=_d32lp \
  CHECK_PERIOD=888.8 CHECK_SDC_CORNERS="slow typical fast" CHECK_PORT_MODULE=cpb_port_d32lp CHECK_TOP_MODULE=cpb_top_d32lp \
  CHECK_BANKS=2 CHECK_TRUNK=165 CHECK_PORT_INSERTION="430 549" \
  CHECK_PORT_LAYOUT=$(D32LP_PORT_DIR)/6_final.def CHECK_TOP_LAYOUT=$(D32LP_TOP_DIR)/6_final.def \
  CHECK_PORT_VIEWS=$(D32LP_PORT_DIR)/views CHECK_PORT_DIR=$(D32LP_PORT_DIR) CHECK_TOP_DIR=$(D32LP_TOP_DIR) \
  CHECK_TOP_DESIGN=designs/cpb_top_d32lp.json

# final layouts, views and sign-off runs of both levels
D32LP_CHECK_INPUTS := $(D32LP_PORT_DIR)/6_final.def $(D32LP_TOP_DIR)/6_final.def $(D32LP_PORT_DIR)/views/cpb_port.lef \
  $(foreach corner,slow typical fast,$(D32LP_PORT_DIR)/views/cpb_port_$(corner).lib) \
  $(foreach run,cpb_port_d32lp cpb_top_d32lp,$(addprefix $(BUILD)/signoff/$(run)/,report.json layout/final.v parasitics/SS.spef parasitics/FF.spef))

# stop at the first input that is missing or empty: $(call d32lp_inputs,TARGET,FILES)
define d32lp_inputs
	@for file in $(2); do \
	  test -s $$file || { echo "$(1): FAIL, cannot run: $$file is missing; build the power-recovered derivative with make d32lp-backend and sign off cpb_port_d32lp and cpb_top_d32lp first"; exit 1; }; \
	done
endef

.PHONY: own-checks-d32lp report-interface-paths-d32lp report-interface-paths-flat-d32lp

own-checks-d32lp:
	rm -f $(D32LP_CHECK_DIR)/*.txt
	$(call d32lp_inputs,own-checks-d32lp,$(D32LP_CHECK_INPUTS))
	$(MAKE) --no-print-directory own-checks $(D32LP_CHECKS); status=$$?; echo $(D32LP_TOP_DIR)/6_final.def > $(D32LP_CHECK_DIR)/top_layout.txt; exit $$status

# worst path of each interface group of the power-recovered derivative's top, the bank selects among them
report-interface-paths-d32lp:
	$(call d32lp_inputs,report-interface-paths-d32lp,$(BUILD)/signoff/cpb_top_d32lp/layout/final.v \
	  $(BUILD)/signoff/cpb_top_d32lp/parasitics/SS.spef $(BUILD)/signoff/cpb_top_d32lp/parasitics/FF.spef \
	  $(D32LP_PORT_DIR)/views/cpb_port.lef $(D32LP_PORT_DIR)/views/cpb_port_slow.lib $(D32LP_PORT_DIR)/views/cpb_port_fast.lib)
	$(MAKE) --no-print-directory report-interface-paths REPORT_DIR=$(D32LP_REPORT_DIR) $(D32LP_CHECKS)

# the groups with a die port, both levels flat from their sign-off netlists and parasitics
report-interface-paths-flat-d32lp:
	rm -f $(D32LP_REPORT_DIR)/interface_paths_flat.txt
	$(call d32lp_inputs,report-interface-paths-flat-d32lp,$(foreach run,cpb_port_d32lp cpb_top_d32lp,\
	  $(addprefix $(BUILD)/signoff/$(run)/,layout/final.v parasitics/SS.spef parasitics/FF.spef)))
	$(MAKE) --no-print-directory report-interface-paths-flat REPORT_DIR=$(D32LP_REPORT_DIR) $(D32LP_CHECKS)

# The top's pins against the derivative's released top: the pin file derived again from the
# derivative's hand-off LEF must equal the committed one, both hand-off LEFs may differ only by the
# north edge's move with the die's height, and a pin file with one pin displaced must fail.
D32_TOP_LEF := $(D32_HANDOFF)/cpb_top_d32/cpb_top_d32.lef
D32LP_TOP_LEF := $(D32LP_HANDOFF)/cpb_top_d32lp/cpb_top_d32lp.lef
D32LP_TOP_HEIGHT := 192.78
D32LP_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: d32lp-top-pins check-d32lp-pins

d32lp-top-pins:
	$(call d32lp_inputs,d32lp-top-pins,$(D32_TOP_LEF))
	python3 scripts/die_pins.py derive --reference $(D32_TOP_LEF) --tech-lef $(D32LP_TECH_LEF) --height $(D32LP_TOP_HEIGHT) --design cpb_top_d32lp \
	  --output $(D32LP_TOP_PINS)

check-d32lp-pins:
	$(call d32lp_inputs,check-d32lp-pins,$(D32_TOP_LEF) $(D32LP_TOP_LEF))
	mkdir -p $(D32LP_CHECK_DIR)
	python3 scripts/die_pins.py derive --reference $(D32_TOP_LEF) --tech-lef $(D32LP_TECH_LEF) --height $(D32LP_TOP_HEIGHT) --design cpb_top_d32lp \
	  --output $(D32LP_CHECK_DIR)/top_pins.def
	cmp $(D32LP_CHECK_DIR)/top_pins.def $(D32LP_TOP_PINS) \
	  || { echo "check-d32lp-pins: FAIL, $(D32LP_TOP_PINS) is not the file that the derivative's hand-off LEF gives"; exit 1; }
	python3 scripts/die_pins.py compare --reference $(D32_TOP_LEF) --tech-lef $(D32LP_TECH_LEF) --layout $(D32LP_TOP_LEF) --report $(D32LP_CHECK_DIR)/die_pins.txt
	awk '/^- die1_flit_data\[5\] /{pin=1} pin && /PLACED/{$$4+=192; pin=0} {print}' $(D32LP_TOP_PINS) > $(D32LP_CHECK_DIR)/top_pins_displaced.def
	status=0; python3 scripts/die_pins.py compare --reference $(D32_TOP_LEF) --tech-lef $(D32LP_TECH_LEF) --layout $(D32LP_CHECK_DIR)/top_pins_displaced.def \
	  --report $(D32LP_CHECK_DIR)/die_pins_displaced.txt > /dev/null || status=$$?; \
	  test $$status = 1 || { echo "check-d32lp-pins: FAIL, a pin file with die1_flit_data[5] displaced by 0.192 um gave status $$status, not 1"; exit 1; }
	grep -A1 '^pins off' $(D32LP_CHECK_DIR)/die_pins_displaced.txt | head -3
	echo "check-d32lp-pins: PASS" | tee $(D32LP_CHECK_DIR)/check_d32lp_pins.txt
