# The 32-flit derivative: the release 1.1 function with the buffer depth doubled. Its patches are
# applied after those of release 1.1 to a copy of rtl/ and tb/, which keeps both releases as they were.

D32_DIR := $(BUILD)/d32
D32_PATCHES := eco/rtl.patch eco/tb.patch d32/rtl.patch d32/tb.patch fix/rtl.patch

.PHONY: d32-sources

$(D32_DIR)/sources.sha: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(D32_PATCHES)
	$(stamp)

$(D32_DIR)/sources.done: $(D32_DIR)/sources.sha
	rm -rf $(D32_DIR)/rtl $(D32_DIR)/tb $(D32_DIR)/copy
	mkdir -p $(D32_DIR)/copy
	cp -r rtl tb $(D32_DIR)/copy/
	cd $(D32_DIR)/copy && for patch in $(D32_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	mv $(D32_DIR)/copy/rtl $(D32_DIR)/copy/tb $(D32_DIR)/
	rmdir $(D32_DIR)/copy
	touch $@

d32-sources: $(D32_DIR)/sources.done

include tools/backend_d32.mk

D32_PORT_DIR := $(BUILD)/cpb_port_d32
D32_TOP_DIR := $(BUILD)/cpb_top_d32
D32_SYNTH_DIR := $(BUILD)/synth_d32
include flow/d32/settings.mk
# the supply bumps of the top's IR analysis, centred on the derivative's die
D32_VARS += BUMP_MAP_CENTRED=1
# Both levels keep the signal pins of the derivative's release 1.3 hand-off LEFs. The files are
# generated from those LEFs by make release-pins and committed.
D32_PORT_PINS := flow/d32/port_pins.def
D32_TOP_PINS := flow/d32/top_pins.def
D32_VARS += PORT_PIN_MAP=$(D32_PORT_PINS) TOP_PIN_MAP=$(D32_TOP_PINS)
# the derivative keeps one round of repair in each mode, padded as before
D32_VARS += TOP_FINAL_INPUT=$(D32_TOP_DIR)/5_4_eco.odb

.PHONY: d32-synth d32-place d32-equivalence d32-port-backend d32-top-place d32-top-backend d32-backend d32-early

d32-synth: d32-sources
	$(MAKE) --no-print-directory synth $(D32_VARS)

d32-place: d32-sources
	$(MAKE) --no-print-directory place $(D32_VARS)

# the placed partition against the derivative's RTL
d32-equivalence: d32-place
	$(MAKE) --no-print-directory equivalence $(D32_VARS)

d32-port-backend: d32-sources
	$(MAKE) --no-print-directory port-backend $(D32_VARS)

d32-top-place: d32-port-backend
	$(MAKE) --no-print-directory top-place $(D32_VARS)

d32-top-backend: d32-port-backend
	$(MAKE) --no-print-directory top-backend $(D32_VARS)

d32-backend: d32-top-backend
	$(MAKE) --no-print-directory d32-port-sdc-corners d32-top-sdc-corners

$(eval $(call corner_sdc_rules,d32,$(D32_PORT_DIR),$(D32_TOP_DIR),cpb_port_d32,cpb_top_d32))

# sign-off's constraint and tap checks on the placed partition and the synthesized top
d32-early: d32-place
	$(MAKE) --no-print-directory $(D32_SYNTH_DIR)/cpb_top/cpb_top_d32.v $(D32_VARS)
	signoff run signoff/cpb_port_d32.toml -j $(SIGNOFF_JOBS) --early $(D32_PORT_DIR)/3_place.def --out $(BUILD)/signoff/cpb_port_d32.early
	signoff run signoff/cpb_top_d32.toml -j $(SIGNOFF_JOBS) --early $(D32_SYNTH_DIR)/cpb_top/cpb_top_d32.v --out $(BUILD)/signoff/cpb_top_d32.early

# whole sign-off of the derivative: both levels built, the command on each, and the own checks on
# its layouts, each run even where another fails
.PHONY: d32-signoff
d32-signoff:
	$(MAKE) --no-print-directory d32-backend
	status=0; \
	  signoff run signoff/cpb_port_d32.toml -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/cpb_top_d32.toml -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) --no-print-directory own-checks-d32 || status=1; \
	  exit $$status

# The derivative's views for an integrator: GDS, LEF, Liberty of each corner, netlist, parasitics and
# source constraints of both levels, the written constraints one mode and corner a file, each named
# after its hardened module, and the cross-ratio skew report of the derivative's own checks.
D32_HANDOFF := $(BUILD)/handoff_d32
define d32_handoff_level
	mkdir -p $(D32_HANDOFF)/$(1)/constraints
	cp $(2)/6_final.gds $(D32_HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(D32_HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(D32_HANDOFF)/$(1)/$(1).spef
	cp $(2)/views/$(3).lef $(D32_HANDOFF)/$(1)/$(1).lef
	for corner in slow typical fast; do cp $(2)/views/$(3)_$$corner.lib $(D32_HANDOFF)/$(1)/$(1)_$$corner.lib || exit 1; done
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/cpb_common.sdc $(D32_HANDOFF)/$(1)/constraints/
	for file in $(2)/sdc/$(3).*.*.sdc; do cp $$file $(D32_HANDOFF)/$(1)/$$(basename $$file | sed 's/^$(3)\./$(1)./') || exit 1; done
endef

.PHONY: handoff-d32
handoff-d32: d32-backend
	test -s $(D32_CHECK_DIR)/cross_ratio_skew.tsv || { echo "handoff-d32: no cross-ratio skew report; run make own-checks-d32 first"; exit 1; }
	grep -q '^handoff_sdc: PASS' $(D32_CHECK_DIR)/handoff_sdc.txt || { echo "handoff-d32: the written constraints have not passed check-handoff-sdc"; exit 1; }
	grep -qx '$(D32_TOP_DIR)/6_final.def' $(D32_CHECK_DIR)/top_layout.txt || { echo "handoff-d32: the own checks were not run on the derivative's top"; exit 1; }
	rm -rf $(D32_HANDOFF)
	$(call d32_handoff_level,cpb_port_d32,$(D32_PORT_DIR),cpb_port)
	$(call d32_handoff_level,cpb_top_d32,$(D32_TOP_DIR),cpb_top)
	cp $(D32_CHECK_DIR)/cross_ratio_skew.tsv $(D32_CHECK_DIR)/cross_ratio_skew.txt $(D32_HANDOFF)/
	cd $(D32_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

include flow/d32/checks.mk
