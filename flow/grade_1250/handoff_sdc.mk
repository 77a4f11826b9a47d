# The hand-off constraints of the grade and of the derivative are written one corner a session,
# each mode and corner to a file of its own, because a file written with both corners loaded moves
# port slack when it is read one corner at a time.
GRADE_SDC_CORNERS := slow typical fast
grade_sdc_files = $(foreach mode,func shift,$(foreach corner,$(GRADE_SDC_CORNERS),$(1)/sdc/$(2).$(mode).$(corner).sdc))

# $(eval $(call corner_sdc_rules,NAME,PORT_DIR,TOP_DIR,PORT_SDC_NAME,TOP_SDC_NAME)) gives the targets
# NAME-port-sdc-corners and NAME-top-sdc-corners. The routed layouts are built by the back-end
# targets, and only read here.
define corner_sdc_rules
$(1)_PORT_SDC_FILES := $$(call grade_sdc_files,$(2),cpb_port)
$(1)_TOP_SDC_FILES := $$(call grade_sdc_files,$(3),cpb_top)
$(1)_PORT_VIEW_LIBS := $$(foreach corner,$$(GRADE_SDC_CORNERS),$(2)/views/cpb_port_$$(corner).lib)

.PHONY: $(1)-port-sdc-corners $(1)-top-sdc-corners

$$($(1)_PORT_SDC_FILES) $$($(1)_TOP_SDC_FILES): export SDC_NAME = $$(notdir $$@)
$$($(1)_PORT_SDC_FILES) $$($(1)_TOP_SDC_FILES): export SDC_CORNER = $$(subst .,,$$(suffix $$*))
$$($(1)_PORT_SDC_FILES): export SDC_LEVEL = cpb_port
$$($(1)_PORT_SDC_FILES): export FLOW_SPEF = $(2)/6_final.spef
$$($(1)_TOP_SDC_FILES): export SDC_LEVEL = cpb_top
$$($(1)_TOP_SDC_FILES): export FLOW_SPEF = $(3)/6_final.spef
$$($(1)_TOP_SDC_FILES): export FLOW_VIEWS = $(2)/views

$$($(1)_PORT_SDC_FILES): $(2)/sdc/cpb_port.%.sdc: $(2)/6_final.spef \
    constraints/$(4).func.sdc constraints/$(4).shift.sdc constraints/cpb_common.sdc \
    flow/grade_1250/sdc.tcl flow/write_sdc.tcl
	$$(call layout,flow/grade_1250/sdc.tcl,$(2)/6_final.odb,constraints/$(4).$$(basename $$*).sdc,$$(@D),$$(@D)/cpb_port.$$*.log)

$$($(1)_TOP_SDC_FILES): $(3)/sdc/cpb_top.%.sdc: $(3)/6_final.spef $$($(1)_PORT_VIEW_LIBS) \
    constraints/$(5).func.sdc constraints/$(5).shift.sdc constraints/cpb_common.sdc \
    flow/grade_1250/sdc.tcl flow/write_sdc.tcl
	$$(call layout,flow/grade_1250/sdc.tcl,$(3)/6_final.odb,constraints/$(5).$$(basename $$*).sdc,$$(@D),$$(@D)/cpb_top.$$*.log)

$(1)-port-sdc-corners: $$($(1)_PORT_SDC_FILES)

$(1)-top-sdc-corners: $$($(1)_TOP_SDC_FILES)
endef

$(eval $(call corner_sdc_rules,grade,$(GRADE_PORT_DIR),$(GRADE_TOP_DIR),cpb_port_1250,cpb_top_1250))
GRADE_PORT_SDC_FILES := $(grade_PORT_SDC_FILES)
GRADE_TOP_SDC_FILES := $(grade_TOP_SDC_FILES)
GRADE_PORT_VIEW_LIBS := $(grade_PORT_VIEW_LIBS)
