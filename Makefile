PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
THREADS ?= 8
SIGNOFF_JOBS ?= 4
BUILD := build
SYNTH_DIR := $(BUILD)/synth
PORT_DIR := $(BUILD)/cpb_port

include tools/flow.mk
.DEFAULT_GOAL := all
include flow/sources.mk

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PORT_DESIGN ?= designs/cpb_port.json
TOP_DESIGN ?= designs/cpb_top.json
# CK_ROOT period in ps, for the timing views
CK_ROOT_PERIOD ?= 888.8
PORT_SDC_NAME ?= cpb_port
# names of the hardened modules, which the 32-flit derivative changes
PORT_MODULE ?= cpb_port
TOP_MODULE ?= cpb_top
export PORT_MODULE TOP_MODULE
PORT_OUTLINE ?= flow/cpb_port/outline.tcl
export PORT_OUTLINE

# Both levels of 1.1, and the grade with them, keep the signal pins of release 1.1's hand-off LEFs,
# so that the block takes that release's place in a chiplet floorplan. The files are generated from
# those LEFs by make release-pins and committed.
RELEASE_PORT_PINS := flow/cpb_port/release_pins.def
RELEASE_TOP_PINS := flow/cpb_top/release_pins.def
ifeq ($(PORT_MODULE),cpb_port)
PORT_PIN_MAP ?= $(RELEASE_PORT_PINS)
TOP_PIN_MAP ?= $(RELEASE_TOP_PINS)
endif
ifneq ($(PORT_PIN_MAP),)
$(PORT_DIR)/1_floorplan.odb: export PORT_PIN_MAP := $(PORT_PIN_MAP)
endif
TOP_SDC_NAME ?= cpb_top
PORT_RTL := $(call design_files,$(PORT_DESIGN))
TOP_RTL := $(call design_files,$(TOP_DESIGN))
MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
PORT_SDC := constraints/$(PORT_SDC_NAME).func.sdc constraints/$(PORT_SDC_NAME).shift.sdc constraints/cpb_common.sdc
TOP_SDC := constraints/$(TOP_SDC_NAME).func.sdc constraints/$(TOP_SDC_NAME).shift.sdc constraints/cpb_common.sdc

# A stamp holds the hashes of its inputs and is rewritten only when they change, so that a
# stage behind it runs again for a change of content and not for a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth place picture equivalence early validate clean
all: place picture $(SYNTH_DIR)/cpb_top/$(TOP_MODULE).v

# synthesis
$(SYNTH_DIR)/cpb_port/inputs.sha: $(PORT_RTL) $(PORT_SDC) $(PORT_DESIGN) tools/synth.tcl tools/flow.mk
	$(stamp)

$(SYNTH_DIR)/cpb_port/$(PORT_MODULE).v: $(SYNTH_DIR)/cpb_port/inputs.sha
	$(call synthesize,$(PORT_MODULE),$(@D),constraints/$(PORT_SDC_NAME).func.sdc,,,$(PORT_RTL))

$(SYNTH_DIR)/cpb_top/inputs.sha: $(TOP_RTL) $(TOP_SDC) $(TOP_DESIGN) tools/synth.tcl tools/flow.mk
	$(stamp)

$(SYNTH_DIR)/cpb_top/$(TOP_MODULE).v: $(SYNTH_DIR)/cpb_top/inputs.sha
	$(call synthesize,$(TOP_MODULE),$(@D),constraints/$(TOP_SDC_NAME).func.sdc,$(PORT_MODULE),$(MACRO_LIB),$(TOP_RTL))

synth: $(SYNTH_DIR)/cpb_port/$(PORT_MODULE).v $(SYNTH_DIR)/cpb_top/$(TOP_MODULE).v

# partition layout through placement
PORT_FLOW_SDC := constraints/$(PORT_SDC_NAME).flow.sdc constraints/$(PORT_SDC_NAME).func.sdc constraints/cpb_common.sdc

$(PORT_DIR)/floorplan.sha: $(SYNTH_DIR)/cpb_port/$(PORT_MODULE).v $(PORT_FLOW_SDC) \
    $(addprefix flow/cpb_port/,setup.tcl floorplan.tcl pins.tcl grid.tcl scan_swap.tcl) $(PORT_OUTLINE) tools/flow.mk $(PORT_PIN_MAP) $(if $(PORT_PIN_MAP),flow/pin_map.tcl)
	$(stamp)

$(PORT_DIR)/1_floorplan.odb: $(PORT_DIR)/floorplan.sha
	$(call layout,flow/cpb_port/floorplan.tcl,$(SYNTH_DIR)/cpb_port/$(PORT_MODULE).v,constraints/$(PORT_SDC_NAME).flow.sdc,$(@D),$(@D)/1_floorplan.log)

$(PORT_DIR)/place.sha: $(PORT_DIR)/1_floorplan.odb $(PORT_FLOW_SDC) \
    $(addprefix flow/cpb_port/,setup.tcl place.tcl scan_stitch.tcl)
	$(stamp)

$(PORT_DIR)/3_place.odb: $(PORT_DIR)/place.sha
	$(call layout,flow/cpb_port/place.tcl,$(PORT_DIR)/1_floorplan.odb,constraints/$(PORT_SDC_NAME).flow.sdc,$(@D),$(@D)/3_place.log)

# timing of the placed partition in each sign-off mode
$(PORT_DIR)/3_place.%.timing.txt: $(PORT_DIR)/3_place.odb constraints/$(PORT_SDC_NAME).%.sdc constraints/cpb_common.sdc \
    flow/cpb_port/setup.tcl flow/cpb_port/report.tcl
	$(call layout,flow/cpb_port/report.tcl,$(PORT_DIR)/3_place.odb,constraints/$(PORT_SDC_NAME).$*.sdc,$(@D),$(@D)/3_place.$*.log)

place: $(PORT_DIR)/3_place.odb $(PORT_DIR)/3_place.func.timing.txt $(PORT_DIR)/3_place.shift.timing.txt

# layout picture
$(PORT_DIR)/cpb_port.png: $(PORT_DIR)/3_place.odb flow/cpb_port/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PORT_DIR)/3_place.def PICTURE=$@ \
	  openroad -exit flow/cpb_port/picture.tcl > $(PORT_DIR)/picture.log 2>&1

picture: $(PORT_DIR)/cpb_port.png

# the placed partition against its RTL
$(PORT_DIR)/equivalence/equivalence.log: $(PORT_DIR)/3_place.odb
	$(call equivalence,$(PORT_MODULE),$(PORT_DIR)/equivalence,$(PORT_DIR)/3_place.v,$(SYNTH_DIR)/cpb_port/stages,$(PORT_RTL))

equivalence: $(PORT_DIR)/equivalence/equivalence.log

# sign-off: configurations, and constraints before routing
validate: sources
	signoff validate signoff/cpb_port.toml
	signoff validate signoff/cpb_top.toml
	signoff run signoff/cpb_port.toml --only lock,design --out $(BUILD)/signoff/cpb_port.design
	signoff run signoff/cpb_top.toml --only lock,design --out $(BUILD)/signoff/cpb_top.design
	signoff validate signoff/cpb_port_1250.toml
	signoff validate signoff/cpb_top_1250.toml
	signoff run signoff/cpb_port_1250.toml --only lock,design --out $(BUILD)/signoff/cpb_port_1250.design
	signoff run signoff/cpb_top_1250.toml --only lock,design --out $(BUILD)/signoff/cpb_top_1250.design

early: $(PORT_DIR)/3_place.odb $(SYNTH_DIR)/cpb_top/cpb_top.v
	signoff run signoff/cpb_port.toml -j $(SIGNOFF_JOBS) --early $(PORT_DIR)/3_place.def --out $(BUILD)/signoff/cpb_port.early
	signoff run signoff/cpb_top.toml -j $(SIGNOFF_JOBS) --early $(SYNTH_DIR)/cpb_top/cpb_top.v --out $(BUILD)/signoff/cpb_top.early

clean:
	rm -rf $(SYNTH_DIR) $(PORT_DIR)

# partition back end, top level layout and the project's own checks
include flow/cpb_port/backend.mk
include flow/cpb_top/cpb_top.mk
include flow/grade_1250/grade.mk
include flow/d32/d32.mk
include flow/d32lp/d32lp.mk
include flow/release_pins.mk
include flow/cases.mk
include scripts/checks.mk

# protocol models, outside CI
.PHONY: model test ci
model:
	$(MAKE) -C model/murphi

# Continuous integration runs in seven lanes side by side, each with its own output folders: the
# benches, coverage and mutants of the 1.1 top with its partition's bench, the grade's benches, and
# those of the 32-flit derivative's top and of the power-recovered derivative's top with its
# side-by-side run against the derivative's RTL; and the flows through placement with their
# equivalence proofs, early sign-off and floorplan rules, one lane for 1.1 and the grade and one for
# each derivative, which then runs the bench and mutants of that derivative's partition. The patched
# sources are made first, because every lane reads them.
CI_SIGNOFF_JOBS ?= 3
CI_LANES := ci-bench-11 ci-bench-1250 ci-bench-d32 ci-bench-d32lp ci-flow-11 ci-flow-d32 ci-flow-d32lp
.PHONY: $(CI_LANES) ci-sources

test: ci-sources
	$(MAKE) --no-print-directory -k -j 5 --output-sync=target $(CI_LANES) SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)

ci-sources:
	python3 -m pytest -q tests/test_cpb_ref.py
	$(MAKE) --no-print-directory -j1 sources d32-sources d32lp-sources

ci-bench-11:
	signoff run signoff/cpb_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpb_top.bench
	signoff run signoff/cpb_port.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpb_port.bench

ci-bench-1250:
	$(MAKE) --no-print-directory -j1 check-cases check-cases-must-fail
	signoff run signoff/cpb_port_1250.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpb_port_1250.bench
	signoff run signoff/cpb_top_1250.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpb_top_1250.bench

ci-bench-d32:
	signoff run signoff/cpb_top_d32.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpb_top_d32.bench

ci-bench-d32lp:
	signoff run signoff/cpb_top_d32lp.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpb_top_d32lp.bench
	$(MAKE) --no-print-directory -j1 d32lp-lockstep d32lp-lockstep-must-fail LOCKSTEP_JOBS=$(SIGNOFF_JOBS)

ci-flow-11:
	$(MAKE) --no-print-directory -j1 place equivalence early
	$(MAKE) --no-print-directory -j1 check-floorplan-port CHECK_PORT_LAYOUT=$(PORT_DIR)/3_place.def
	$(MAKE) --no-print-directory -j1 check-fourstate
	$(MAKE) --no-print-directory -j1 grade-early grade-equivalence
	$(MAKE) --no-print-directory -j1 check-floorplan-port CHECK_PORT_LAYOUT=$(GRADE_PORT_DIR)/3_place.def CHECK_DIR=$(BUILD)/checks_1250

ci-flow-d32:
	$(MAKE) --no-print-directory -j1 d32-early d32-equivalence
	$(MAKE) --no-print-directory -j1 check-floorplan-port CHECK_PORT_LAYOUT=$(D32_PORT_DIR)/3_place.def CHECK_DIR=$(BUILD)/checks_d32 CHECK_PORT_MODULE=cpb_port_d32
	signoff run signoff/cpb_port_d32.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpb_port_d32.bench

# The power-recovered partition's hold repair adds the scan hops' delay cells after placement, 5.9%
# of its cell area against 3.7% in the derivative, so its placed layout may lie 5 points under 58%
# (53.4% placed and 57.7% routed in run port-d32lp-7).
ci-flow-d32lp:
	$(MAKE) --no-print-directory -j1 d32lp-early d32lp-equivalence
	$(MAKE) --no-print-directory -j1 check-floorplan-port CHECK_PORT_LAYOUT=$(D32LP_PORT_DIR)/3_place.def CHECK_DIR=$(BUILD)/checks_d32lp \
	  CHECK_PORT_MODULE=cpb_port_d32lp CHECK_PLACED_LOW=53
	signoff run signoff/cpb_port_d32lp.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cpb_port_d32lp.bench

ci: test

# whole sign-off from a clean checkout: both levels of 1.1, of the 1,250 MHz grade, of the 32-flit
# derivative and of the power-recovered derivative to GDS with the proofs of their placed partitions,
# the command on each of the eight configurations, the own checks on every layout, the hand-off
# views of each, and their pins against those of the releases
.PHONY: signoff handoff own-checks-11
signoff:
	$(MAKE) port-backend
	$(MAKE) top-backend
	$(MAKE) grade-backend
	$(MAKE) d32-backend
	$(MAKE) d32lp-backend
	status=0; \
	  $(MAKE) equivalence || status=1; \
	  $(MAKE) grade-equivalence || status=1; \
	  $(MAKE) d32-equivalence || status=1; \
	  $(MAKE) d32lp-equivalence || status=1; \
	  $(MAKE) d32lp-lockstep || status=1; \
	  signoff run signoff/cpb_port.toml -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/cpb_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/cpb_port_1250.toml -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/cpb_top_1250.toml -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/cpb_port_d32.toml -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/cpb_top_d32.toml -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/cpb_port_d32lp.toml -j $(SIGNOFF_JOBS) || status=1; \
	  signoff run signoff/cpb_top_d32lp.toml -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) own-checks-11 || status=1; \
	  $(MAKE) handoff || status=1; \
	  $(MAKE) own-checks-1250 || status=1; \
	  $(MAKE) handoff-1250 || status=1; \
	  $(MAKE) own-checks-d32 || status=1; \
	  $(MAKE) handoff-d32 || status=1; \
	  $(MAKE) own-checks-d32lp || status=1; \
	  $(MAKE) handoff-d32lp || status=1; \
	  $(MAKE) check-d32lp-pins || status=1; \
	  $(MAKE) check-release-pins || status=1; \
	  $(MAKE) check-cases check-cases-must-fail || status=1; \
	  exit $$status

own-checks-11:
	rm -f $(CHECK_DIR)/top_layout.txt
	$(MAKE) own-checks; status=$$?; echo $(TOP_DIR)/6_final.def > $(CHECK_DIR)/top_layout.txt; exit $$status

# Release 1.1: GDS, LEF, Liberty of each corner, netlist, parasitics and constraints of both levels
# (the source files and those written from the routed session), with the cross-ratio skew report
# that the own checks write on the 1.1 layout
HANDOFF := $(BUILD)/handoff
define handoff_level
	mkdir -p $(HANDOFF)/$(1)/constraints
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(2)/views/$(1).lef $(foreach corner,slow typical fast,$(2)/views/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/cpb_common.sdc $(HANDOFF)/$(1)/constraints/
	cp $(2)/sdc/$(1).func.sdc $(2)/sdc/$(1).shift.sdc $(HANDOFF)/$(1)/
endef

handoff: port-backend top-backend
	test -s $(CHECK_DIR)/cross_ratio_skew.tsv || { echo "handoff: no cross-ratio skew report; run make own-checks-11 first"; exit 1; }
	grep -q '^handoff_sdc: PASS' $(CHECK_DIR)/handoff_sdc.txt || { echo "handoff: the written constraints have not passed check-handoff-sdc"; exit 1; }
	grep -qx '$(TOP_DIR)/6_final.def' $(CHECK_DIR)/top_layout.txt || { echo "handoff: the own checks were not run on the 1.1 top"; exit 1; }
	rm -rf $(HANDOFF)
	$(call handoff_level,cpb_port,$(PORT_DIR))
	$(call handoff_level,cpb_top,$(TOP_DIR))
	cp $(CHECK_DIR)/cross_ratio_skew.tsv $(CHECK_DIR)/cross_ratio_skew.txt $(HANDOFF)/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
