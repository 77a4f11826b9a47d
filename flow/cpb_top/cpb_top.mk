# Included after the root Makefile, whose variables, stamp and tool functions it uses.

TOP_DIR := $(BUILD)/cpb_top
TOP_VIEWS := $(TOP_DIR)/views
TOP_FLOW_SDC := constraints/cpb_top.flow.sdc constraints/cpb_top.func.sdc constraints/cpb_common.sdc

.PHONY: top-views top-floorplan top-place top-picture top-early

# partition abstract and timing views from its placed database, one corner a session, slow first
$(TOP_VIEWS)/cpb_port_%.lib: export VIEW_CORNER = $*
$(TOP_VIEWS)/cpb_port_%.lib: $(PORT_DIR)/3_place.odb flow/cpb_top/views.tcl flow/cpb_top/views.sdc
	$(call layout,flow/cpb_top/views.tcl,$(PORT_DIR)/3_place.odb,flow/cpb_top/views.sdc,$(@D),$(@D)/cpb_port_$*.log)

$(TOP_VIEWS)/cpb_port.lef: $(TOP_VIEWS)/cpb_port_slow.lib
	test -s $@

$(TOP_VIEWS)/cpb_port_typical.lib $(TOP_VIEWS)/cpb_port_fast.lib: | $(TOP_VIEWS)/cpb_port_slow.lib

top-views: $(addprefix $(TOP_VIEWS)/,cpb_port.lef cpb_port_slow.lib cpb_port_typical.lib cpb_port_fast.lib)

# floorplan, blocks, pins, power grid and scan flops
$(TOP_DIR)/floorplan.sha: $(SYNTH_DIR)/cpb_top/cpb_top.v $(TOP_VIEWS)/cpb_port.lef $(TOP_VIEWS)/cpb_port_slow.lib \
    $(addprefix flow/cpb_top/,setup.tcl floorplan.tcl pins.tcl grid.tcl) flow/cpb_port/scan_swap.tcl tools/flow.mk
	$(stamp)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/floorplan.sha
	$(call layout,flow/cpb_top/floorplan.tcl,$(SYNTH_DIR)/cpb_top/cpb_top.v,constraints/cpb_top.flow.sdc,$(@D),$(@D)/1_floorplan.log)

top-floorplan: $(TOP_DIR)/1_floorplan.odb

# placement of the top's own cells
$(TOP_DIR)/place.sha: $(TOP_DIR)/1_floorplan.odb $(TOP_FLOW_SDC) $(addprefix flow/cpb_top/,setup.tcl place.tcl scan_stitch.tcl)
	$(stamp)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.sha
	$(call layout,flow/cpb_top/place.tcl,$(TOP_DIR)/1_floorplan.odb,constraints/cpb_top.flow.sdc,$(@D),$(@D)/3_place.log)

# timing of the placed top in each sign-off mode, and the floorplan's figures
$(TOP_DIR)/3_place.%.timing.txt: $(TOP_DIR)/3_place.odb constraints/cpb_top.%.sdc constraints/cpb_common.sdc \
    flow/cpb_top/setup.tcl flow/cpb_top/report.tcl
	$(call layout,flow/cpb_top/report.tcl,$(TOP_DIR)/3_place.odb,constraints/cpb_top.$*.sdc,$(@D),$(@D)/3_place.$*.log)

$(TOP_DIR)/3_place.summary.txt: $(TOP_DIR)/3_place.odb flow/cpb_top/setup.tcl flow/cpb_top/summary.tcl
	$(call layout,flow/cpb_top/summary.tcl,$(TOP_DIR)/3_place.odb,constraints/cpb_top.func.sdc,$(@D),$(@D)/3_place.summary.log)

top-place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.func.timing.txt $(TOP_DIR)/3_place.shift.timing.txt \
    $(TOP_DIR)/3_place.summary.txt

# layout picture
$(TOP_DIR)/cpb_top.png: $(TOP_DIR)/3_place.odb flow/cpb_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_VIEWS=$(TOP_VIEWS) PICTURE_DEF=$(TOP_DIR)/3_place.def \
	  PICTURE=$@ openroad -exit flow/cpb_top/picture.tcl > $(TOP_DIR)/picture.log 2>&1

top-picture: $(TOP_DIR)/cpb_top.png

# sign-off's constraint and tap checks on the placed top
top-early: $(TOP_DIR)/3_place.odb
	signoff run signoff/cpb_top.toml --early $(TOP_DIR)/3_place.def
