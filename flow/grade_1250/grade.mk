# The 1,250 MHz grade: the release 1.1 function built again at a CK_ROOT period of 0.8 ns, with the
# stage scripts of both levels, the grade's own constraints and build folders of its own.

include tools/backend_1250.mk

GRADE_PORT_DIR := $(BUILD)/cpb_port_1250
GRADE_TOP_DIR := $(BUILD)/cpb_top_1250
GRADE_SYNTH_DIR := $(BUILD)/synth_1250

# The grade keeps the pins of release 1.1 at both levels.
GRADE_PORT_PINS := $(RELEASE_PORT_PINS)
GRADE_TOP_PINS := $(RELEASE_TOP_PINS)
GRADE_VARS := SYNTH_DIR=$(GRADE_SYNTH_DIR) PORT_DIR=$(GRADE_PORT_DIR) TOP_DIR=$(GRADE_TOP_DIR) \
  PORT_DESIGN=designs/cpb_port_1250.json TOP_DESIGN=designs/cpb_top_1250.json \
  PORT_SDC_NAME=cpb_port_1250 TOP_SDC_NAME=cpb_top_1250 CK_ROOT_PERIOD=800 SCAN_FIRST_ROOT=1 CTS_CLEAR_MACRO_ROW=1 \
  PORT_PIN_MAP=$(GRADE_PORT_PINS) TOP_PIN_MAP=$(GRADE_TOP_PINS) TOP_FINAL_INPUT=$(GRADE_TOP_DIR)/5_6_eco.odb

.PHONY: grade-synth grade-place grade-equivalence grade-port-backend grade-top-place grade-top-backend grade-backend grade-early

# Both designs read the patched copy of the RTL, which the sources target makes first.
grade-synth: sources
	$(MAKE) --no-print-directory synth $(GRADE_VARS)

grade-place: sources
	$(MAKE) --no-print-directory place $(GRADE_VARS)

# the placed partition against the patched RTL
grade-equivalence: grade-place
	$(MAKE) --no-print-directory equivalence $(GRADE_VARS)

grade-port-backend: sources
	$(MAKE) --no-print-directory port-backend $(GRADE_VARS)

grade-top-place: grade-port-backend
	$(MAKE) --no-print-directory top-place $(GRADE_VARS)

grade-top-backend: grade-port-backend
	$(MAKE) --no-print-directory top-backend $(GRADE_VARS)

grade-backend: grade-top-backend
	$(MAKE) --no-print-directory grade-port-sdc-corners grade-top-sdc-corners

# sign-off's constraint and tap checks on the placed partition and the synthesized top
grade-early: grade-place
	$(MAKE) --no-print-directory $(GRADE_SYNTH_DIR)/cpb_top/cpb_top.v $(GRADE_VARS)
	signoff run signoff/cpb_port_1250.toml -j $(SIGNOFF_JOBS) --early $(GRADE_PORT_DIR)/3_place.def --out $(BUILD)/signoff/cpb_port_1250.early
	signoff run signoff/cpb_top_1250.toml -j $(SIGNOFF_JOBS) --early $(GRADE_SYNTH_DIR)/cpb_top/cpb_top.v --out $(BUILD)/signoff/cpb_top_1250.early

# the project's own checks on the grade's final layouts, with its constraints and sign-off runs
GRADE_CHECK_DIR := $(BUILD)/checks_1250
GRADE_CHECKS := CHECK_DIR=$(GRADE_CHECK_DIR) CHECK_PORT_RUN=cpb_port_1250 CHECK_TOP_RUN=cpb_top_1250 CHECK_SDC_SUFFIX=_1250 \
  CHECK_PERIOD=800 CHECK_PORT_LAYOUT=$(GRADE_PORT_DIR)/6_final.def CHECK_TOP_LAYOUT=$(GRADE_TOP_DIR)/6_final.def \
  CHECK_PORT_VIEWS=$(GRADE_PORT_DIR)/views CHECK_PORT_DIR=$(GRADE_PORT_DIR) CHECK_TOP_DIR=$(GRADE_TOP_DIR) \
  CHECK_TOP_DESIGN=designs/cpb_top_1250.json

.PHONY: own-checks-1250 handoff-1250
own-checks-1250:
	rm -f $(GRADE_CHECK_DIR)/top_layout.txt
	$(MAKE) --no-print-directory own-checks $(GRADE_CHECKS); status=$$?; echo $(GRADE_TOP_DIR)/6_final.def > $(GRADE_CHECK_DIR)/top_layout.txt; exit $$status

# The grade's hand-off set: GDS, LEF, Liberty of each corner, netlist, parasitics and source
# constraints of both levels, the constraints written from the routed sessions one mode and corner
# a file, and the cross-ratio skew report of the grade's own checks.
GRADE_HANDOFF := $(BUILD)/handoff_1250
define grade_handoff_level
	mkdir -p $(GRADE_HANDOFF)/$(1)/constraints
	cp $(2)/6_final.gds $(GRADE_HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(GRADE_HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(GRADE_HANDOFF)/$(1)/$(1).spef
	cp $(2)/views/$(1).lef $(foreach corner,slow typical fast,$(2)/views/$(1)_$(corner).lib) $(GRADE_HANDOFF)/$(1)/
	cp constraints/$(1)_1250.func.sdc constraints/$(1)_1250.shift.sdc constraints/cpb_common.sdc $(GRADE_HANDOFF)/$(1)/constraints/
	cp $(2)/sdc/$(1).*.*.sdc $(GRADE_HANDOFF)/$(1)/
endef

handoff-1250: grade-backend
	test -s $(GRADE_CHECK_DIR)/cross_ratio_skew.tsv || { echo "handoff-1250: no cross-ratio skew report; run make own-checks-1250 first"; exit 1; }
	grep -q '^handoff_sdc: PASS' $(GRADE_CHECK_DIR)/handoff_sdc.txt || { echo "handoff-1250: the written constraints have not passed check-handoff-sdc"; exit 1; }
	grep -qx '$(GRADE_TOP_DIR)/6_final.def' $(GRADE_CHECK_DIR)/top_layout.txt || { echo "handoff-1250: the own checks were not run on the grade's top"; exit 1; }
	rm -rf $(GRADE_HANDOFF)
	$(call grade_handoff_level,cpb_port,$(GRADE_PORT_DIR))
	$(call grade_handoff_level,cpb_top,$(GRADE_TOP_DIR))
	cp $(GRADE_CHECK_DIR)/cross_ratio_skew.tsv $(GRADE_CHECK_DIR)/cross_ratio_skew.txt $(GRADE_HANDOFF)/
	cd $(GRADE_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
include flow/grade_1250/handoff_sdc.mk
