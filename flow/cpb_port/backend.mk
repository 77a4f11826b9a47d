# Included after the root Makefile, whose variables, stamp and tool functions it uses.

PORT_VIEWS := $(PORT_DIR)/views
PORT_SIGNOFF_SDC := constraints/$(PORT_SDC_NAME).func.sdc constraints/cpb_common.sdc

.PHONY: port-cts port-route port-eco port-final port-gds port-views port-sdc port-routed-picture port-backend

# clock tree and timing repair
$(PORT_DIR)/cts.sha: $(PORT_DIR)/3_place.odb $(PORT_FLOW_SDC) flow/cpb_port/cts.tcl $(FLOW_SETTINGS)
	$(stamp)

$(PORT_DIR)/4_cts.odb: $(PORT_DIR)/cts.sha
	$(call layout,flow/cpb_port/cts.tcl,$(PORT_DIR)/3_place.odb,constraints/$(PORT_SDC_NAME).flow.sdc,$(@D),$(@D)/4_cts.log)

port-cts: $(PORT_DIR)/4_cts.odb

# global route with repair on its wires, then detailed route
$(PORT_DIR)/grt.sha: $(PORT_DIR)/4_cts.odb $(PORT_FLOW_SDC) flow/cpb_port/route.tcl $(FLOW_SETTINGS)
	$(stamp)

$(PORT_DIR)/5_1_grt.odb: export ROUTE_STEP = global
$(PORT_DIR)/5_1_grt.odb: $(PORT_DIR)/grt.sha
	$(call layout,flow/cpb_port/route.tcl,$(PORT_DIR)/4_cts.odb,constraints/$(PORT_SDC_NAME).flow.sdc,$(@D),$(@D)/5_1_grt.log)

$(PORT_DIR)/route.sha: $(PORT_DIR)/5_1_grt.odb $(PORT_FLOW_SDC) flow/cpb_port/route.tcl
	$(stamp)

$(PORT_DIR)/5_2_route.odb: export ROUTE_STEP = detail
$(PORT_DIR)/5_2_route.odb: $(PORT_DIR)/route.sha
	$(call layout,flow/cpb_port/route.tcl,$(PORT_DIR)/5_1_grt.odb,constraints/$(PORT_SDC_NAME).flow.sdc,$(@D),$(@D)/5_2_route.log)

port-route: $(PORT_DIR)/5_2_route.odb

# repair of what extraction still finds on the routed database, in each sign-off mode in turn
$(PORT_DIR)/eco.sha: $(PORT_DIR)/5_2_route.odb $(PORT_FLOW_SDC) flow/cpb_port/eco.tcl $(FLOW_SETTINGS)
	$(stamp)

$(PORT_DIR)/5_3_eco.odb: export ECO_STAGE = 5_3_eco
$(PORT_DIR)/5_3_eco.odb: $(PORT_DIR)/eco.sha
	$(call layout,flow/cpb_port/eco.tcl,$(PORT_DIR)/5_2_route.odb,constraints/$(PORT_SDC_NAME).flow.sdc,$(@D),$(@D)/5_3_eco.log)

$(PORT_DIR)/eco_shift.sha: $(PORT_DIR)/5_3_eco.odb constraints/$(PORT_SDC_NAME).shift.sdc constraints/cpb_common.sdc flow/cpb_port/eco.tcl $(FLOW_SETTINGS)
	$(stamp)

$(PORT_DIR)/5_4_eco.odb: export ECO_STAGE = 5_4_eco
$(PORT_DIR)/5_4_eco.odb: $(PORT_DIR)/eco_shift.sha
	$(call layout,flow/cpb_port/eco.tcl,$(PORT_DIR)/5_3_eco.odb,constraints/$(PORT_SDC_NAME).shift.sdc,$(@D),$(@D)/5_4_eco.log)

port-eco: $(PORT_DIR)/5_4_eco.odb

# fill, final database, DEF, netlist and parasitics, and the extracted timing at both corners
$(PORT_DIR)/final.sha: $(PORT_DIR)/5_4_eco.odb $(PORT_SIGNOFF_SDC) flow/cpb_port/finish.tcl
	$(stamp)

$(PORT_DIR)/6_final.odb: $(PORT_DIR)/final.sha
	$(call layout,flow/cpb_port/finish.tcl,$(PORT_DIR)/5_4_eco.odb,constraints/$(PORT_SDC_NAME).func.sdc,$(@D),$(@D)/6_final.log)

$(PORT_DIR)/6_final.def $(PORT_DIR)/6_final.v $(PORT_DIR)/6_final.spef $(PORT_DIR)/6_final.timing.txt: $(PORT_DIR)/6_final.odb
	test -s $@

port-final: $(PORT_DIR)/6_final.def $(PORT_DIR)/6_final.v $(PORT_DIR)/6_final.spef

# GDS: the DEF streamed by KLayout with the cells' own layouts and the platform's layer map
PORT_LEF := $(shell echo $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) | tr ' ' ,)
PORT_CELL_GDS := $(shell echo $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) | tr ' ' ,)

# A cell that none of the GDS files holds is streamed empty without an error, so the stream is
# refused if any cell is empty.
define EMPTY_CELLS
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty:
    sys.exit(f"{sys.argv[1]}: {len(empty)} cells have no layout, first {empty[0]}")
endef
export EMPTY_CELLS

$(PORT_DIR)/6_final.gds: $(PORT_DIR)/6_final.def
	mkdir -p $(PORT_DIR)/stream
	sed -n '/<lefdef>/,/<\/lefdef>/s/.*<layer-map>layer_map(\(.*\))<\/layer-map>.*/\1/p' $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  | tr -d "'" | tr ';' '\n' > $(PORT_DIR)/stream/layers.map
	grep -q '^M5 : 50/0$$' $(PORT_DIR)/stream/layers.map
	strm2gds -id 0.00025 --no-timestamps --lefdef-no-implicit-lef --lefdef-macro-resolution-mode=2 \
	  --lefdef-lefs=$(PORT_LEF) --lefdef-lef-layouts=$(PORT_CELL_GDS) \
	  --layer-map-file=$(PORT_DIR)/stream/layers.map $< $(PORT_DIR)/stream/6_final.gds > $(PORT_DIR)/stream/stream.log 2>&1 \
	  || { tail -20 $(PORT_DIR)/stream/stream.log; exit 1; }
	python3 -c "$$EMPTY_CELLS" $(PORT_DIR)/stream/6_final.gds
	mv $(PORT_DIR)/stream/6_final.gds $@

port-gds: $(PORT_DIR)/6_final.gds

# abstract and one timing view a corner, each corner in a session of its own
$(PORT_VIEWS)/cpb_port_%.lib: export VIEW_CORNER = $*
$(PORT_VIEWS)/cpb_port_%.lib: export VIEW_PERIOD = $(CK_ROOT_PERIOD)
$(PORT_VIEWS)/cpb_port_%.lib: export FLOW_SPEF = $(PORT_DIR)/6_final.spef
$(PORT_VIEWS)/cpb_port_%.lib: $(PORT_DIR)/6_final.spef flow/cpb_port/views.tcl
	$(call layout,flow/cpb_port/views.tcl,$(PORT_DIR)/6_final.odb,,$(@D),$(@D)/cpb_port_$*.log)

$(PORT_VIEWS)/cpb_port.lef: $(PORT_VIEWS)/cpb_port_slow.lib
	test -s $@

port-views: $(addprefix $(PORT_VIEWS)/,cpb_port.lef cpb_port_slow.lib cpb_port_typical.lib cpb_port_fast.lib)

# constraints of each mode as the routed session holds them, port delays referred to register pins
$(PORT_DIR)/sdc/cpb_port.%.sdc: export SDC_NAME = cpb_port.$*.sdc
$(PORT_DIR)/sdc/cpb_port.%.sdc: export FLOW_SPEF = $(PORT_DIR)/6_final.spef
$(PORT_DIR)/sdc/cpb_port.%.sdc: $(PORT_DIR)/6_final.spef constraints/$(PORT_SDC_NAME).%.sdc constraints/cpb_common.sdc flow/cpb_port/sdc.tcl flow/write_sdc.tcl
	$(call layout,flow/cpb_port/sdc.tcl,$(PORT_DIR)/6_final.odb,constraints/$(PORT_SDC_NAME).$*.sdc,$(@D),$(@D)/cpb_port.$*.log)

port-sdc: $(PORT_DIR)/sdc/cpb_port.func.sdc $(PORT_DIR)/sdc/cpb_port.shift.sdc

# picture of the routed partition
$(PORT_DIR)/cpb_port_routed.png: $(PORT_DIR)/6_final.def flow/cpb_port/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE=$@ \
	  openroad -exit flow/cpb_port/picture.tcl > $(PORT_DIR)/picture_routed.log 2>&1
	test -s $@

port-routed-picture: $(PORT_DIR)/cpb_port_routed.png

port-backend: port-final port-gds port-views port-sdc port-routed-picture
