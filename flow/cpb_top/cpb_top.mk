# Included after the root Makefile, whose variables, stamp and tool functions it uses.

include tools/backend_top.mk

TOP_DIR := $(BUILD)/cpb_top
TOP_FLOW_SDC := constraints/$(TOP_SDC_NAME).flow.sdc constraints/$(TOP_SDC_NAME).func.sdc constraints/cpb_common.sdc
TOP_SIGNOFF_SDC := constraints/$(TOP_SDC_NAME).func.sdc constraints/cpb_common.sdc

# The partition's routed database, its GDS and the views written from it.
TOP_PORT_VIEWS ?= $(PORT_DIR)/views
TOP_PORT_LAYOUT ?= $(PORT_DIR)/6_final.odb
TOP_PORT_GDS ?= $(PORT_DIR)/6_final.gds
TOP_VIEW_FILES := $(addprefix $(TOP_PORT_VIEWS)/,cpb_port.lef cpb_port_slow.lib cpb_port_fast.lib)

$(TOP_DIR)/%: export FLOW_VIEWS = $(TOP_PORT_VIEWS)
$(TOP_DIR)/%: export PORT_CLOCKS = $(TOP_DIR)/port_clocks.tcl

.PHONY: top-floorplan top-place top-cts top-route top-eco top-final top-gds top-views top-picture \
  top-routed-picture top-sdc top-backend top-early

# floorplan, blocks, pins, power grid and scan flops
$(TOP_DIR)/floorplan.sha: $(SYNTH_DIR)/cpb_top/$(TOP_MODULE).v $(TOP_VIEW_FILES) \
    $(addprefix flow/cpb_top/,setup.tcl floorplan.tcl pins.tcl grid.tcl) flow/cpb_port/scan_swap.tcl tools/flow.mk $(TOP_PIN_MAP) $(if $(TOP_PIN_MAP),flow/pin_map.tcl)
	$(stamp)

ifneq ($(TOP_PIN_MAP),)
$(TOP_DIR)/1_floorplan.odb: export TOP_PIN_MAP := $(TOP_PIN_MAP)
endif
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/floorplan.sha
	$(call layout,flow/cpb_top/floorplan.tcl,$(SYNTH_DIR)/cpb_top/$(TOP_MODULE).v,constraints/$(TOP_SDC_NAME).flow.sdc,$(@D),$(@D)/1_floorplan.log)

top-floorplan: $(TOP_DIR)/1_floorplan.odb

# placement of the top's own cells
$(TOP_DIR)/place.sha: $(TOP_DIR)/1_floorplan.odb $(TOP_FLOW_SDC) $(addprefix flow/cpb_top/,setup.tcl place.tcl scan_stitch.tcl) $(FLOW_SETTINGS)
	$(stamp)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.sha
	$(call layout,flow/cpb_top/place.tcl,$(TOP_DIR)/1_floorplan.odb,constraints/$(TOP_SDC_NAME).flow.sdc,$(@D),$(@D)/3_place.log)

# timing of the placed top in each sign-off mode, and the floorplan's figures
$(TOP_DIR)/3_place.%.timing.txt: $(TOP_DIR)/3_place.odb constraints/$(TOP_SDC_NAME).%.sdc constraints/cpb_common.sdc \
    flow/cpb_top/setup.tcl flow/cpb_top/report.tcl
	$(call layout,flow/cpb_top/report.tcl,$(TOP_DIR)/3_place.odb,constraints/$(TOP_SDC_NAME).$*.sdc,$(@D),$(@D)/3_place.$*.log)

$(TOP_DIR)/3_place.summary.txt: $(TOP_DIR)/3_place.odb flow/cpb_top/setup.tcl flow/cpb_top/summary.tcl
	$(call layout,flow/cpb_top/summary.tcl,$(TOP_DIR)/3_place.odb,constraints/$(TOP_SDC_NAME).func.sdc,$(@D),$(@D)/3_place.summary.log)

top-place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.func.timing.txt $(TOP_DIR)/3_place.shift.timing.txt \
    $(TOP_DIR)/3_place.summary.txt

# mean clock arrivals of the partition's registers, which the top's clocks are balanced against
$(TOP_DIR)/port_clocks.sha: $(TOP_PORT_LAYOUT) constraints/$(PORT_SDC_NAME).func.sdc constraints/cpb_common.sdc \
    flow/cpb_top/port_clocks.tcl
	$(stamp)

$(TOP_DIR)/port_clocks.tcl: $(TOP_DIR)/port_clocks.sha
	$(call layout,flow/cpb_top/port_clocks.tcl,$(TOP_PORT_LAYOUT),constraints/$(PORT_SDC_NAME).func.sdc,$(@D),$(@D)/port_clocks.log)

# clock trunks and trees, and timing repair behind them
TOP_CLOCK_INPUTS := $(TOP_DIR)/port_clocks.tcl $(TOP_FLOW_SDC) $(addprefix flow/cpb_top/,setup.tcl clocks.tcl) \
  tools/backend_top.mk $(FLOW_SETTINGS)

$(TOP_DIR)/cts.sha: $(TOP_DIR)/3_place.odb $(TOP_CLOCK_INPUTS) flow/cpb_top/cts.tcl
	$(stamp)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.sha
	$(call layout,flow/cpb_top/cts.tcl,$(TOP_DIR)/3_place.odb,constraints/$(TOP_SDC_NAME).flow.sdc,$(@D),$(@D)/4_cts.log)

top-cts: $(TOP_DIR)/4_cts.odb

# global route with repair on its wires, then detailed route
$(TOP_DIR)/grt.sha: $(TOP_DIR)/4_cts.odb $(TOP_CLOCK_INPUTS) flow/cpb_top/route.tcl
	$(stamp)

$(TOP_DIR)/5_1_grt.odb: export ROUTE_STEP = global
$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/grt.sha
	$(call layout,flow/cpb_top/route.tcl,$(TOP_DIR)/4_cts.odb,constraints/$(TOP_SDC_NAME).flow.sdc,$(@D),$(@D)/5_1_grt.log)

$(TOP_DIR)/route.sha: $(TOP_DIR)/5_1_grt.odb $(TOP_CLOCK_INPUTS) flow/cpb_top/route.tcl
	$(stamp)

$(TOP_DIR)/5_2_route.odb: export ROUTE_STEP = detail
$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/route.sha
	$(call layout,flow/cpb_top/route.tcl,$(TOP_DIR)/5_1_grt.odb,constraints/$(TOP_SDC_NAME).flow.sdc,$(@D),$(@D)/5_2_route.log)

top-route: $(TOP_DIR)/5_2_route.odb

# repair of what extraction still finds on the routed top, in each sign-off mode in turn
$(TOP_DIR)/eco.sha: $(TOP_DIR)/5_2_route.odb $(TOP_SIGNOFF_SDC) $(addprefix flow/cpb_top/,setup.tcl clocks.tcl eco.tcl) \
    tools/backend_top.mk $(FLOW_SETTINGS)
	$(stamp)

$(TOP_DIR)/5_3_eco.odb: export ECO_STAGE = 5_3_eco
$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/eco.sha
	$(call layout,flow/cpb_top/eco.tcl,$(TOP_DIR)/5_2_route.odb,constraints/$(TOP_SDC_NAME).func.sdc,$(@D),$(@D)/5_3_eco.log)

$(TOP_DIR)/eco_shift.sha: $(TOP_DIR)/5_3_eco.odb constraints/$(TOP_SDC_NAME).shift.sdc constraints/cpb_common.sdc \
    $(addprefix flow/cpb_top/,setup.tcl clocks.tcl eco.tcl) tools/backend_top.mk $(ECO_SHIFT_SDC) $(FLOW_SETTINGS)
	$(stamp)

$(TOP_DIR)/5_4_eco.odb: export ECO_STAGE = 5_4_eco
$(TOP_DIR)/5_4_eco.odb: $(TOP_DIR)/eco_shift.sha
	$(call layout,flow/cpb_top/eco.tcl,$(TOP_DIR)/5_3_eco.odb,constraints/$(TOP_SDC_NAME).shift.sdc,$(@D),$(@D)/5_4_eco.log)

top-eco: $(TOP_DIR)/5_4_eco.odb

# A second round of both modes, for a build whose shift-mode hold cells cost functional setup. The
# final stage reads the last round that the build asks for.
TOP_FINAL_INPUT ?= $(TOP_DIR)/5_4_eco.odb

$(TOP_DIR)/eco2.sha: $(TOP_DIR)/5_4_eco.odb $(TOP_SIGNOFF_SDC) $(addprefix flow/cpb_top/,setup.tcl clocks.tcl eco.tcl) \
    tools/backend_top.mk
	$(stamp)

$(TOP_DIR)/5_5_eco.odb: export ECO_STAGE = 5_5_eco
$(TOP_DIR)/5_5_eco.odb: $(TOP_DIR)/eco2.sha
	$(call layout,flow/cpb_top/eco.tcl,$(TOP_DIR)/5_4_eco.odb,constraints/$(TOP_SDC_NAME).func.sdc,$(@D),$(@D)/5_5_eco.log)

$(TOP_DIR)/eco2_shift.sha: $(TOP_DIR)/5_5_eco.odb constraints/$(TOP_SDC_NAME).shift.sdc constraints/cpb_common.sdc \
    $(addprefix flow/cpb_top/,setup.tcl clocks.tcl eco.tcl) tools/backend_top.mk
	$(stamp)

$(TOP_DIR)/5_6_eco.odb: export ECO_STAGE = 5_6_eco
$(TOP_DIR)/5_6_eco.odb: $(TOP_DIR)/eco2_shift.sha
	$(call layout,flow/cpb_top/eco.tcl,$(TOP_DIR)/5_5_eco.odb,constraints/$(TOP_SDC_NAME).shift.sdc,$(@D),$(@D)/5_6_eco.log)

# fill, final database, DEF, netlist and parasitics, and the extracted timing and clocks
$(TOP_DIR)/final.sha: $(TOP_FINAL_INPUT) $(TOP_DIR)/port_clocks.tcl $(TOP_SIGNOFF_SDC) \
    $(addprefix flow/cpb_top/,setup.tcl clocks.tcl finish.tcl)
	$(stamp)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/final.sha
	$(call layout,flow/cpb_top/finish.tcl,$(TOP_FINAL_INPUT),constraints/$(TOP_SDC_NAME).func.sdc,$(@D),$(@D)/6_final.log)

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb
	test -s $@

top-final: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef

# GDS: the DEF with the cells' layouts and the partition's GDS. The buffer macro has no layout in
# the platform, so its cell stays empty, and sign-off takes it as a black box.
TOP_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_PORT_VIEWS)/cpb_port.lef
TOP_LAYOUTS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PORT_GDS)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_PORT_GDS) $(TOP_PORT_VIEWS)/cpb_port.lef flow/cpb_top/gds.py
	python3 -B flow/cpb_top/gds.py --def $< --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEF) \
	  --layouts $(TOP_LAYOUTS) --empty fakeregfile_128x64 --top $(TOP_MODULE) --out $(TOP_DIR)/6_final.new.gds > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	mv $(TOP_DIR)/6_final.new.gds $@

top-gds: $(TOP_DIR)/6_final.gds

# abstract and one timing view a corner, each corner in a session of its own
TOP_VIEWS := $(TOP_DIR)/views

$(TOP_VIEWS)/cpb_top_%.lib: export VIEW_CORNER = $*
$(TOP_VIEWS)/cpb_top_%.lib: export VIEW_PERIOD = $(CK_ROOT_PERIOD)
$(TOP_VIEWS)/cpb_top_%.lib: export FLOW_SPEF = $(TOP_DIR)/6_final.spef
$(TOP_VIEWS)/cpb_top_%.lib: $(TOP_DIR)/6_final.spef $(TOP_PORT_VIEWS)/cpb_port_%.lib flow/cpb_top/views.tcl
	$(call layout,flow/cpb_top/views.tcl,$(TOP_DIR)/6_final.odb,,$(@D),$(@D)/cpb_top_$*.log)

$(TOP_VIEWS)/cpb_top.lef: $(TOP_VIEWS)/cpb_top_slow.lib
	test -s $@

top-views: $(addprefix $(TOP_VIEWS)/,cpb_top.lef cpb_top_slow.lib cpb_top_typical.lib cpb_top_fast.lib)

# constraints of each mode as the routed session holds them, port delays referred to register pins
$(TOP_DIR)/sdc/cpb_top.%.sdc: export SDC_NAME = cpb_top.$*.sdc
$(TOP_DIR)/sdc/cpb_top.%.sdc: export FLOW_SPEF = $(TOP_DIR)/6_final.spef
$(TOP_DIR)/sdc/cpb_top.%.sdc: $(TOP_DIR)/6_final.spef $(TOP_VIEW_FILES) constraints/$(TOP_SDC_NAME).%.sdc constraints/cpb_common.sdc \
    flow/cpb_top/setup.tcl flow/cpb_top/sdc.tcl flow/write_sdc.tcl
	$(call layout,flow/cpb_top/sdc.tcl,$(TOP_DIR)/6_final.odb,constraints/$(TOP_SDC_NAME).$*.sdc,$(@D),$(@D)/cpb_top.$*.log)

top-sdc: $(TOP_DIR)/sdc/cpb_top.func.sdc $(TOP_DIR)/sdc/cpb_top.shift.sdc

# layout pictures
$(TOP_DIR)/cpb_top.png: $(TOP_DIR)/3_place.odb flow/cpb_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_VIEWS=$(TOP_PORT_VIEWS) PICTURE_DEF=$(TOP_DIR)/3_place.def \
	  PICTURE=$@ openroad -exit flow/cpb_top/picture.tcl > $(TOP_DIR)/picture.log 2>&1

$(TOP_DIR)/cpb_top_routed.png: $(TOP_DIR)/6_final.def flow/cpb_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_VIEWS=$(TOP_PORT_VIEWS) PICTURE_DEF=$< \
	  PICTURE=$@ openroad -exit flow/cpb_top/picture.tcl > $(TOP_DIR)/picture_routed.log 2>&1
	test -s $@

top-picture: $(TOP_DIR)/cpb_top.png
top-routed-picture: $(TOP_DIR)/cpb_top_routed.png

top-backend: top-final top-gds top-views top-sdc top-routed-picture

# sign-off's constraint and tap checks on the placed top
top-early: $(TOP_DIR)/3_place.odb
	signoff run signoff/cpb_top.toml --early $(TOP_DIR)/3_place.def
