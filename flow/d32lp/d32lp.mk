# The power-recovered derivative: the 32-flit derivative with its macro clocks gated by bank and its
# enable registers on gated clocks. Its patch is applied after the derivative's to a copy of rtl/,
# and its testbench is the derivative's, with only the module name of the instance under test changed.

D32LP_DIR := $(BUILD)/d32lp
D32LP_PATCHES := $(D32_PATCHES) lp/rtl.patch

.PHONY: d32lp-sources

$(D32LP_DIR)/sources.sha: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(D32LP_PATCHES)
	$(stamp)

$(D32LP_DIR)/sources.done: $(D32LP_DIR)/sources.sha
	rm -rf $(D32LP_DIR)/rtl $(D32LP_DIR)/tb $(D32LP_DIR)/copy
	mkdir -p $(D32LP_DIR)/copy
	cp -r rtl tb $(D32LP_DIR)/copy/
	cd $(D32LP_DIR)/copy && for patch in $(D32LP_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	sed -i 's/^  cpb_top_d32 dut ($$/  cpb_top_d32lp dut (/' $(D32LP_DIR)/copy/tb/cpb_tb.sv
	test "$$(diff $(D32_DIR)/tb/cpb_tb.sv $(D32LP_DIR)/copy/tb/cpb_tb.sv | grep -c '^[<>]')" = 2 \
	  || { echo "d32lp-sources: the bench differs from the derivative's in more than the module under test"; exit 1; }
	mv $(D32LP_DIR)/copy/rtl $(D32LP_DIR)/copy/tb $(D32LP_DIR)/
	rmdir $(D32LP_DIR)/copy
	touch $@

$(D32LP_DIR)/sources.done: $(D32_DIR)/sources.done

d32lp-sources: $(D32LP_DIR)/sources.done

include tools/backend_d32lp.mk

D32LP_PORT_DIR := $(BUILD)/cpb_port_d32lp
D32LP_TOP_DIR := $(BUILD)/cpb_top_d32lp
D32LP_SYNTH_DIR := $(BUILD)/synth_d32lp
include flow/d32lp/settings.mk

# The top's signal pins stand where the derivative's released top has them, so the block takes the
# derivative's place in a chiplet floorplan (Integration, Power-recovered derivative). The file is
# generated from the derivative's hand-off LEF by make d32lp-top-pins and committed.
D32LP_TOP_PINS := flow/d32lp/top_pins.def
D32LP_VARS += TOP_PIN_MAP=$(D32LP_TOP_PINS)

# The bank select's inverter chain stays free with the read-data muxes, and the top takes a second
# round of repair in both modes on its extracted routes (runs/d32lp.rst, top-d32lp-5).
D32LP_VARS += BANK_SELECT_CHAIN=1 TOP_FINAL_INPUT=$(D32LP_TOP_DIR)/5_6_eco.odb

.PHONY: d32lp-synth d32lp-place d32lp-equivalence d32lp-port-backend d32lp-top-place d32lp-top-backend d32lp-backend d32lp-early

d32lp-synth: d32lp-sources
	$(MAKE) --no-print-directory synth $(D32LP_VARS)

d32lp-place: d32lp-sources
	$(MAKE) --no-print-directory place $(D32LP_VARS)

# the placed partition against the power-recovered RTL
d32lp-equivalence: d32lp-place
	$(MAKE) --no-print-directory equivalence $(D32LP_VARS)

d32lp-port-backend: d32lp-sources
	$(MAKE) --no-print-directory port-backend $(D32LP_VARS)

d32lp-top-place: d32lp-port-backend
	$(MAKE) --no-print-directory top-place $(D32LP_VARS)

d32lp-top-backend: d32lp-port-backend
	$(MAKE) --no-print-directory top-backend $(D32LP_VARS)

d32lp-backend: d32lp-top-backend
	$(MAKE) --no-print-directory d32lp-port-sdc-corners d32lp-top-sdc-corners

$(eval $(call corner_sdc_rules,d32lp,$(D32LP_PORT_DIR),$(D32LP_TOP_DIR),cpb_port_d32lp,cpb_top_d32lp))

# sign-off's constraint and tap checks on the placed partition and the synthesized top
d32lp-early: d32lp-place
	$(MAKE) --no-print-directory $(D32LP_SYNTH_DIR)/cpb_top/cpb_top_d32lp.v $(D32LP_VARS)
	signoff run signoff/cpb_port_d32lp.toml -j $(SIGNOFF_JOBS) --early $(D32LP_PORT_DIR)/3_place.def --out $(BUILD)/signoff/cpb_port_d32lp.early
	signoff run signoff/cpb_top_d32lp.toml -j $(SIGNOFF_JOBS) --early $(D32LP_SYNTH_DIR)/cpb_top/cpb_top_d32lp.v --out $(BUILD)/signoff/cpb_top_d32lp.early

# whole sign-off of the power-recovered derivative: both levels built, the placed partition's
# proof, the side-by-side run against the derivative's RTL, the command on each level, and the own
# checks on its layouts, each run even where another fails
.PHONY: d32lp-signoff
d32lp-signoff:
	$(MAKE) --no-print-directory d32lp-backend
	status=0; \
	  $(MAKE) --no-print-directory d32lp-equivalence || status=1; \
	  $(MAKE) --no-print-directory d32lp-lockstep || status=1; \
	  signoff run signoff/cpb_port_d32lp.toml -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/cpb_top_d32lp.toml -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) --no-print-directory own-checks-d32lp || status=1; \
	  exit $$status

# views for an integrator, named after the power-recovered derivative's hardened modules
D32LP_HANDOFF := $(BUILD)/handoff_d32lp
define d32lp_handoff_level
	mkdir -p $(D32LP_HANDOFF)/$(1)/constraints
	cp $(2)/6_final.gds $(D32LP_HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(D32LP_HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(D32LP_HANDOFF)/$(1)/$(1).spef
	cp $(2)/views/$(3).lef $(D32LP_HANDOFF)/$(1)/$(1).lef
	for corner in slow typical fast; do cp $(2)/views/$(3)_$$corner.lib $(D32LP_HANDOFF)/$(1)/$(1)_$$corner.lib || exit 1; done
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/cpb_common.sdc $(D32LP_HANDOFF)/$(1)/constraints/
	for file in $(2)/sdc/$(3).*.*.sdc; do cp $$file $(D32LP_HANDOFF)/$(1)/$$(basename $$file | sed 's/^$(3)\./$(1)./') || exit 1; done
endef

.PHONY: handoff-d32lp
handoff-d32lp: d32lp-backend
	test -s $(D32LP_CHECK_DIR)/cross_ratio_skew.tsv || { echo "handoff-d32lp: no cross-ratio skew report; run make own-checks-d32lp first"; exit 1; }
	grep -q '^handoff_sdc: PASS' $(D32LP_CHECK_DIR)/handoff_sdc.txt || { echo "handoff-d32lp: the written constraints have not passed check-handoff-sdc"; exit 1; }
	grep -qx '$(D32LP_TOP_DIR)/6_final.def' $(D32LP_CHECK_DIR)/top_layout.txt || { echo "handoff-d32lp: the own checks were not run on the power-recovered top"; exit 1; }
	rm -rf $(D32LP_HANDOFF)
	$(call d32lp_handoff_level,cpb_port_d32lp,$(D32LP_PORT_DIR),cpb_port)
	$(call d32lp_handoff_level,cpb_top_d32lp,$(D32LP_TOP_DIR),cpb_top)
	cp $(D32LP_CHECK_DIR)/cross_ratio_skew.tsv $(D32LP_CHECK_DIR)/cross_ratio_skew.txt $(D32LP_HANDOFF)/
	cd $(D32LP_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

include flow/d32lp/checks.mk
include flow/d32lp/lockstep.mk
