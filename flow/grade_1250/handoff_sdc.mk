# The grade's hand-off constraints are written one corner a session, each mode and corner to a file
# of its own, because a file written with both corners loaded moves port slack when it is read one
# corner at a time.
GRADE_SDC_CORNERS := slow typical fast
grade_sdc_files = $(foreach mode,func shift,$(foreach corner,$(GRADE_SDC_CORNERS),$(1)/sdc/$(2).$(mode).$(corner).sdc))
GRADE_PORT_SDC_FILES := $(call grade_sdc_files,$(GRADE_PORT_DIR),cpb_port)
GRADE_TOP_SDC_FILES := $(call grade_sdc_files,$(GRADE_TOP_DIR),cpb_top)
GRADE_PORT_VIEW_LIBS := $(foreach corner,$(GRADE_SDC_CORNERS),$(GRADE_PORT_DIR)/views/cpb_port_$(corner).lib)

.PHONY: grade-port-sdc-corners grade-top-sdc-corners

$(GRADE_PORT_SDC_FILES) $(GRADE_TOP_SDC_FILES): export SDC_NAME = $(notdir $@)
$(GRADE_PORT_SDC_FILES) $(GRADE_TOP_SDC_FILES): export SDC_CORNER = $(subst .,,$(suffix $*))
$(GRADE_PORT_SDC_FILES): export SDC_LEVEL = cpb_port
$(GRADE_PORT_SDC_FILES): export FLOW_SPEF = $(GRADE_PORT_DIR)/6_final.spef
$(GRADE_TOP_SDC_FILES): export SDC_LEVEL = cpb_top
$(GRADE_TOP_SDC_FILES): export FLOW_SPEF = $(GRADE_TOP_DIR)/6_final.spef
$(GRADE_TOP_SDC_FILES): export FLOW_VIEWS = $(GRADE_PORT_DIR)/views

# The routed layouts are built by grade-port-backend and grade-top-backend, and only read here.
$(GRADE_PORT_SDC_FILES): $(GRADE_PORT_DIR)/sdc/cpb_port.%.sdc: $(GRADE_PORT_DIR)/6_final.spef \
    constraints/cpb_port_1250.func.sdc constraints/cpb_port_1250.shift.sdc constraints/cpb_common.sdc \
    flow/grade_1250/sdc.tcl flow/write_sdc.tcl
	$(call layout,flow/grade_1250/sdc.tcl,$(GRADE_PORT_DIR)/6_final.odb,constraints/cpb_port_1250.$(basename $*).sdc,$(@D),$(@D)/cpb_port.$*.log)

$(GRADE_TOP_SDC_FILES): $(GRADE_TOP_DIR)/sdc/cpb_top.%.sdc: $(GRADE_TOP_DIR)/6_final.spef $(GRADE_PORT_VIEW_LIBS) \
    constraints/cpb_top_1250.func.sdc constraints/cpb_top_1250.shift.sdc constraints/cpb_common.sdc \
    flow/grade_1250/sdc.tcl flow/write_sdc.tcl
	$(call layout,flow/grade_1250/sdc.tcl,$(GRADE_TOP_DIR)/6_final.odb,constraints/cpb_top_1250.$(basename $*).sdc,$(@D),$(@D)/cpb_top.$*.log)

grade-port-sdc-corners: $(GRADE_PORT_SDC_FILES)

grade-top-sdc-corners: $(GRADE_TOP_SDC_FILES)
