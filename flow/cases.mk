# Directed cases of the testbench (tests/bench/cpb_cases_tb.sv) on the sources of every build, each
# with its own top module and CK_ROOT period: coalesced acknowledgements against the 11-cycle credit
# latency, and a second rst_n of the minimum length at every offset across the fetch and over the
# phase of HCLK.
CASES_DIR := $(BUILD)/cases
CASES_BENCH := tests/bench/cpb_cases_tb.sv
CASES_TESTS := ack_coalesced ack_window reset_cut_fetch
CASES_BUILDS := 11 1250 d32 d32lp

cases_design_11 := designs/cpb_top.json
cases_design_1250 := designs/cpb_top_1250.json
cases_design_d32 := designs/cpb_top_d32.json
cases_design_d32lp := designs/cpb_top_d32lp.json
cases_module_11 := cpb_top
cases_module_1250 := cpb_top
cases_module_d32 := cpb_top_d32
cases_module_d32lp := cpb_top_d32lp
cases_period_11 := 0.8888
cases_period_1250 := 0.8
cases_period_d32 := 0.8888
cases_period_d32lp := 0.8888

# the design's files and the bench package of a build's design file
cases_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + [f for f in d["bench"]["files"] if f.endswith("cpb_tb_pkg.sv")]))' $(1))
cases_sources = tb/cells/asap7_cells.sv rtl/fakeregfile_128x64.sv $(call cases_files,$(cases_design_$(1))) \
  $(call sim_define,CPB_DUT_MODULE=$(cases_module_$(1))) $(CASES_BENCH)

.PHONY: check-cases check-cases-must-fail cases-force
check-cases: sources d32-sources d32lp-sources
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k \
	  $(foreach build,$(CASES_BUILDS),$(foreach test,$(CASES_TESTS),$(CASES_DIR)/$(build)/$(test).log))

cases-force:

$(CASES_DIR)/%.log: cases-force
	@mkdir -p $(@D)
	$(call simulate,cpb_cases_tb,$(call cases_sources,$(notdir $(*D))),1,+test=$(notdir $*) +period_ns=$(cases_period_$(notdir $(*D))),$@)
	grep -qx 'BENCH PASS' $@ || { echo "$@: no BENCH PASS"; exit 1; }

# The cases must fail where the mends are missing: the coalesced acknowledgements on the 1.1 sources
# without fix/rtl.patch, and the cut fetch with rst_n low for the 2 CK_ROOT cycles that were the
# minimum before, and for 15, the longest low time at which a copy of the abandoned fetch still
# lands after E0 in simulation without wire delay.
CASES_UNMENDED := $(CASES_DIR)/unmended
check-cases-must-fail: sources
	rm -rf $(CASES_UNMENDED)
	mkdir -p $(CASES_UNMENDED)/copy
	cp -r rtl tb $(CASES_UNMENDED)/copy/
	cd $(CASES_UNMENDED)/copy && for patch in eco/rtl.patch eco/tb.patch; do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	$(call simulate_fails,cpb_cases_tb,$(subst $(SRC_DIR)/,$(CASES_UNMENDED)/copy/,$(call cases_sources,11)),1,+test=ack_coalesced +period_ns=0.8888,$(CASES_UNMENDED)/ack_coalesced.log)
	grep -q 'second word first credit 13 CK_ROOT cycles after its ACK, limit 11' $(CASES_UNMENDED)/ack_coalesced.log
	$(call simulate_fails,cpb_cases_tb,$(call cases_sources,11),1,+test=reset_cut_fetch +period_ns=0.8888 +rst_low=2,$(CASES_UNMENDED)/reset_cut_fetch.log)
	grep -q "die ready rose [0-9]* CK_ROOT cycles after E0', expected 46 to 52" $(CASES_UNMENDED)/reset_cut_fetch.log
	$(call simulate_fails,cpb_cases_tb,$(call cases_sources,11),1,+test=reset_cut_fetch +period_ns=0.8888 +rst_low=15,$(CASES_UNMENDED)/reset_cut_fetch_15.log)
	grep -q "a copy of the abandoned fetch on the HCLK edge" $(CASES_UNMENDED)/reset_cut_fetch_15.log
	echo "check-cases-must-fail: PASS, every case fails where its mend is missing" > $(CASES_DIR)/must_fail.txt
