# Release 1.1: a functional change of the top, made on the routed top of release 1.0. The patches in
# eco/ are applied to a copy of rtl/ and tb/, so that rtl/ and the 1.0 databases stay as they were.

include tools/backend_eco1.mk

ECO1_DIR := $(BUILD)/eco1
ECO1_TOP_DIR := $(BUILD)/cpb_top_eco1
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
ECO1_RTL := $(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(TOP_RTL))

.PHONY: eco1-sources eco1-synth

# patched sources
$(ECO1_DIR)/sources.sha: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO1_PATCHES)
	$(stamp)

$(ECO1_DIR)/sources.done: $(ECO1_DIR)/sources.sha
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/copy
	mkdir -p $(ECO1_DIR)/copy
	cp -r rtl tb $(ECO1_DIR)/copy/
	cd $(ECO1_DIR)/copy && for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	mv $(ECO1_DIR)/copy/rtl $(ECO1_DIR)/copy/tb $(ECO1_DIR)/
	rmdir $(ECO1_DIR)/copy
	touch $@

eco1-sources: $(ECO1_DIR)/sources.done

# synthesis of the patched top, with the script and constraints of release 1.0
$(ECO1_DIR)/synth/inputs.sha: $(ECO1_DIR)/sources.done $(TOP_SDC) tools/synth.tcl tools/flow.mk
	@mkdir -p $(@D)
	@sha256sum $(ECO1_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DIR)/synth/cpb_top.v: $(ECO1_DIR)/synth/inputs.sha
	$(call synthesize,cpb_top,$(@D),constraints/cpb_top.func.sdc,cpb_port,$(MACRO_LIB),$(ECO1_RTL))

eco1-synth: $(ECO1_DIR)/synth/cpb_top.v

# The change as edits of the routed 1.0 top: the patched netlist's logic behind every register and
# output whose function the patch changes, with the logic that the 1.0 netlist holds already taken
# from the routed database.
ECO1_LEF := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(TOP_PORT_VIEWS)/cpb_port.lef
ECO1_LIBERTY := $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*))

$(ECO1_TOP_DIR)/eco1.edits.tsv: $(SYNTH_DIR)/cpb_top/cpb_top.v $(ECO1_DIR)/synth/cpb_top.v $(TOP_DIR)/6_final.v \
    flow/cpb_top_eco1/cones.py
	mkdir -p $(@D)
	python3 -B flow/cpb_top_eco1/cones.py --frozen-synth $(SYNTH_DIR)/cpb_top/cpb_top.v --patched-synth $(ECO1_DIR)/synth/cpb_top.v \
	  --routed $(TOP_DIR)/6_final.v --lef $(ECO1_LEF) --liberty $(ECO1_LIBERTY) \
	  --registers $(SYNTH_DIR)/cpb_top/registers.tsv $(ECO1_DIR)/synth/registers.tsv --prefix eco1_ \
	  --scan-after 'u_regs.phase_error_q[3]$$_SDFF_PP0_' --scan-flop SDFHx1_ASAP7_75t_R \
	  --edits $@.new --report $(@D)/eco1.cones.txt
	mv $@.new $@

$(ECO1_TOP_DIR)/%: export FLOW_VIEWS = $(TOP_PORT_VIEWS)
$(ECO1_TOP_DIR)/%: export PORT_CLOCKS = $(TOP_DIR)/port_clocks.tcl

# edits, placement of the new cells with every other cell held, and routing of the changed nets
$(ECO1_TOP_DIR)/edit.sha: $(TOP_DIR)/6_final.odb $(ECO1_TOP_DIR)/eco1.edits.tsv $(TOP_FLOW_SDC) flow/cpb_top/setup.tcl \
    flow/cpb_top_eco1/eco1.tcl flow/cpb_top_eco1/hold.tcl
	$(stamp)

$(ECO1_TOP_DIR)/5_5_eco1.odb: export ECO_EDITS = $(ECO1_TOP_DIR)/eco1.edits.tsv
$(ECO1_TOP_DIR)/5_5_eco1.odb: $(ECO1_TOP_DIR)/edit.sha
	$(call layout,flow/cpb_top_eco1/eco1.tcl,$(TOP_DIR)/6_final.odb,constraints/cpb_top.flow.sdc,$(@D),$(@D)/5_5_eco1.log)

# repair by the margins of 1.0, each sign-off mode in turn, held to the change's cells and nets
$(ECO1_TOP_DIR)/5_6_eco.odb $(ECO1_TOP_DIR)/5_7_eco.odb: export ECO_NETS = $(ECO1_TOP_DIR)/eco1.nets.txt
$(ECO1_TOP_DIR)/5_6_eco.odb $(ECO1_TOP_DIR)/5_7_eco.odb: export ECO_FROZEN = $(ECO1_TOP_DIR)/eco1.frozen

$(ECO1_TOP_DIR)/repair.sha: $(ECO1_TOP_DIR)/5_5_eco1.odb $(TOP_SIGNOFF_SDC) $(addprefix flow/cpb_top/,setup.tcl clocks.tcl) \
    flow/cpb_top_eco1/repair.tcl flow/cpb_top_eco1/hold.tcl tools/backend_eco1.mk
	$(stamp)

$(ECO1_TOP_DIR)/5_6_eco.odb: export ECO_STAGE = 5_6_eco
$(ECO1_TOP_DIR)/5_6_eco.odb: $(ECO1_TOP_DIR)/repair.sha
	$(call layout,flow/cpb_top_eco1/repair.tcl,$(ECO1_TOP_DIR)/5_5_eco1.odb,constraints/cpb_top.func.sdc,$(@D),$(@D)/5_6_eco.log)

$(ECO1_TOP_DIR)/repair_shift.sha: $(ECO1_TOP_DIR)/5_6_eco.odb constraints/cpb_top.shift.sdc constraints/cpb_common.sdc \
    $(addprefix flow/cpb_top/,setup.tcl clocks.tcl) flow/cpb_top_eco1/repair.tcl flow/cpb_top_eco1/hold.tcl tools/backend_eco1.mk
	$(stamp)

$(ECO1_TOP_DIR)/5_7_eco.odb: export ECO_STAGE = 5_7_eco
$(ECO1_TOP_DIR)/5_7_eco.odb: $(ECO1_TOP_DIR)/repair_shift.sha
	$(call layout,flow/cpb_top_eco1/repair.tcl,$(ECO1_TOP_DIR)/5_6_eco.odb,constraints/cpb_top.shift.sdc,$(@D),$(@D)/5_7_eco.log)

# fill, final database and views, with the scripts of 1.0
$(ECO1_TOP_DIR)/final.sha: $(ECO1_TOP_DIR)/5_7_eco.odb $(TOP_DIR)/port_clocks.tcl $(TOP_SIGNOFF_SDC) \
    $(addprefix flow/cpb_top/,setup.tcl clocks.tcl finish.tcl)
	$(stamp)

$(ECO1_TOP_DIR)/6_final.odb: $(ECO1_TOP_DIR)/final.sha
	$(call layout,flow/cpb_top/finish.tcl,$(ECO1_TOP_DIR)/5_7_eco.odb,constraints/cpb_top.func.sdc,$(@D),$(@D)/6_final.log)

$(ECO1_TOP_DIR)/6_final.def $(ECO1_TOP_DIR)/6_final.v $(ECO1_TOP_DIR)/6_final.spef: $(ECO1_TOP_DIR)/6_final.odb
	test -s $@

$(ECO1_TOP_DIR)/6_final.gds: $(ECO1_TOP_DIR)/6_final.def $(TOP_PORT_GDS) $(TOP_PORT_VIEWS)/cpb_port.lef flow/cpb_top/gds.py
	python3 -B flow/cpb_top/gds.py --def $< --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEF) \
	  --layouts $(TOP_LAYOUTS) --empty fakeregfile_128x64 --top cpb_top --out $(@D)/6_final.new.gds > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	mv $(@D)/6_final.new.gds $@

ECO1_VIEWS := $(ECO1_TOP_DIR)/views

$(ECO1_VIEWS)/cpb_top_%.lib: export VIEW_CORNER = $*
$(ECO1_VIEWS)/cpb_top_%.lib: export VIEW_PERIOD = $(CK_ROOT_PERIOD)
$(ECO1_VIEWS)/cpb_top_%.lib: export FLOW_SPEF = $(ECO1_TOP_DIR)/6_final.spef
$(ECO1_VIEWS)/cpb_top_%.lib: $(ECO1_TOP_DIR)/6_final.spef $(TOP_PORT_VIEWS)/cpb_port_%.lib flow/cpb_top/views.tcl
	$(call layout,flow/cpb_top/views.tcl,$(ECO1_TOP_DIR)/6_final.odb,,$(@D),$(@D)/cpb_top_$*.log)

$(ECO1_VIEWS)/cpb_top.lef: $(ECO1_VIEWS)/cpb_top_slow.lib
	test -s $@

$(ECO1_TOP_DIR)/sdc/cpb_top.%.sdc: export SDC_NAME = cpb_top.$*.sdc
$(ECO1_TOP_DIR)/sdc/cpb_top.%.sdc: export FLOW_SPEF = $(ECO1_TOP_DIR)/6_final.spef
$(ECO1_TOP_DIR)/sdc/cpb_top.%.sdc: $(ECO1_TOP_DIR)/6_final.spef $(TOP_VIEW_FILES) constraints/cpb_top.%.sdc constraints/cpb_common.sdc \
    flow/cpb_top/setup.tcl flow/cpb_top/sdc.tcl flow/write_sdc.tcl
	$(call layout,flow/cpb_top/sdc.tcl,$(ECO1_TOP_DIR)/6_final.odb,constraints/cpb_top.$*.sdc,$(@D),$(@D)/cpb_top.$*.log)

# the change's cells in the west strip, beside u_port0 and the first macros, in microns
$(ECO1_TOP_DIR)/cpb_top_eco1.png: $(ECO1_TOP_DIR)/6_final.def flow/cpb_top_eco1/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_VIEWS=$(TOP_PORT_VIEWS) PICTURE_DEF=$< PICTURE_AREA="0 70 70 140" \
	  PICTURE=$@ openroad -exit flow/cpb_top_eco1/picture.tcl > $(@D)/picture.log 2>&1
	test -s $@

# the frozen check's list of what the change alters, which the committed copy must equal
$(ECO1_TOP_DIR)/except.toml: $(ECO1_TOP_DIR)/5_5_eco1.odb $(ECO1_TOP_DIR)/eco1.edits.tsv flow/cpb_top_eco1/except.py
	python3 -B flow/cpb_top_eco1/except.py --cones $(@D)/eco1.cones.txt --edits $(@D)/eco1.edits.tsv \
	  --removed $(@D)/eco1.removed.txt --out $@

.PHONY: eco1-edits eco1-layout eco1-backend
eco1-edits: $(ECO1_TOP_DIR)/eco1.edits.tsv
eco1-layout: $(ECO1_TOP_DIR)/6_final.def $(ECO1_TOP_DIR)/6_final.v $(ECO1_TOP_DIR)/6_final.spef
eco1-backend: eco1-layout $(ECO1_TOP_DIR)/except.toml $(ECO1_TOP_DIR)/6_final.gds $(addprefix $(ECO1_VIEWS)/,cpb_top.lef cpb_top_slow.lib cpb_top_typical.lib \
  cpb_top_fast.lib) $(ECO1_TOP_DIR)/sdc/cpb_top.func.sdc $(ECO1_TOP_DIR)/sdc/cpb_top.shift.sdc $(ECO1_TOP_DIR)/cpb_top_eco1.png \
  $(ECO1_TOP_DIR)/cpb_top_routed.png

$(ECO1_TOP_DIR)/cpb_top_routed.png: $(ECO1_TOP_DIR)/6_final.def flow/cpb_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_VIEWS=$(TOP_PORT_VIEWS) PICTURE_DEF=$< \
	  PICTURE=$@ openroad -exit flow/cpb_top/picture.tcl > $(@D)/picture_routed.log 2>&1
	test -s $@

# the changed top's routed netlist against the patched RTL
$(ECO1_TOP_DIR)/equivalence/equivalence.log: $(ECO1_TOP_DIR)/6_final.v $(ECO1_DIR)/synth/cpb_top.v
	$(call equivalence_top,$(ECO1_TOP_DIR)/equivalence,$(ECO1_TOP_DIR)/6_final.v,$(ECO1_DIR)/synth/stages,$(ECO1_RTL) $(ECO1_DIR)/rtl/fakeregfile_128x64.sv)

.PHONY: eco1-equivalence
eco1-equivalence: $(ECO1_TOP_DIR)/equivalence/equivalence.log
