# The 32-flit derivative: the release 1.1 function with the buffer depth doubled. Its patches are
# applied after those of release 1.1 to a copy of rtl/ and tb/, which keeps both releases as they were.

D32_DIR := $(BUILD)/d32
D32_PATCHES := eco/rtl.patch eco/tb.patch d32/rtl.patch d32/tb.patch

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
D32_VARS := SYNTH_DIR=$(D32_SYNTH_DIR) PORT_DIR=$(D32_PORT_DIR) TOP_DIR=$(D32_TOP_DIR) \
  PORT_DESIGN=designs/cpb_port_d32.json TOP_DESIGN=designs/cpb_top_d32.json \
  PORT_SDC_NAME=cpb_port_d32 TOP_SDC_NAME=cpb_top_d32 PORT_MODULE=cpb_port_d32 TOP_MODULE=cpb_top_d32 \
  PORT_OUTLINE=flow/d32/port_outline.tcl CTS_CLEAR_MACRO_ROW=1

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

# sign-off's constraint and tap checks on the placed partition and the synthesized top
d32-early: d32-place
	$(MAKE) --no-print-directory $(D32_SYNTH_DIR)/cpb_top/cpb_top_d32.v $(D32_VARS)
	signoff run signoff/cpb_port_d32.toml -j $(SIGNOFF_JOBS) --early $(D32_PORT_DIR)/3_place.def --out $(BUILD)/signoff/cpb_port_d32.early
	signoff run signoff/cpb_top_d32.toml -j $(SIGNOFF_JOBS) --early $(D32_SYNTH_DIR)/cpb_top/cpb_top_d32.v --out $(BUILD)/signoff/cpb_top_d32.early

include flow/d32/checks.mk
