include tools/checks.mk

BUILD ?= build
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4

# constraints of the grade: constraints/LEVEL$(CHECK_SDC_SUFFIX).MODE.sdc, CK_ROOT period in ps
CHECK_SDC_SUFFIX ?=
CHECK_PERIOD ?= 888.8

# module names of both levels, and macro rows of each buffer, one a bank
CHECK_PORT_MODULE ?= cpb_port
CHECK_TOP_MODULE ?= cpb_top
CHECK_BANKS ?= 1

# the plan's clock budget: trunk, and the partition's tree for CK_ROOT and for CK_D2 and CK_D4, in ps
CHECK_TRUNK ?= 155
CHECK_PORT_INSERTION ?= 440 560

# sign-off's final netlists, extracted parasitics, reports and workload run of each level
CHECK_SIGNOFF ?= $(BUILD)/signoff
CHECK_PORT_RUN ?= cpb_port
CHECK_PORT_NETLIST ?= $(CHECK_SIGNOFF)/$(CHECK_PORT_RUN)/layout/final.v
CHECK_TOP_RUN ?= cpb_top
CHECK_TOP_NETLIST ?= $(CHECK_SIGNOFF)/$(CHECK_TOP_RUN)/layout/final.v
check_spef = $(CHECK_SIGNOFF)/$(if $(filter cpb_top,$(1)),$(CHECK_TOP_RUN),$(CHECK_PORT_RUN))/parasitics/$(if $(filter fast,$(2)),FF,SS).spef
CHECK_PORT_REPORT ?= $(CHECK_SIGNOFF)/$(CHECK_PORT_RUN)/report.json
CHECK_TOP_REPORT ?= $(CHECK_SIGNOFF)/$(CHECK_TOP_RUN)/report.json
CHECK_WORKLOAD_PATTERN = $(CHECK_SIGNOFF)/$(CHECK_TOP_RUN)/bench/run.*workload*.log
CHECK_WORKLOAD_LOG ?= $(or $(wildcard $(CHECK_WORKLOAD_PATTERN)),$(CHECK_WORKLOAD_PATTERN))

# final layouts, and the partition's views that the top is built with
CHECK_PORT_LAYOUT ?= $(BUILD)/cpb_port/6_final.def
CHECK_TOP_LAYOUT ?= $(BUILD)/cpb_top/6_final.def
CHECK_PORT_VIEWS ?= $(BUILD)/cpb_port/views
CHECK_PORT_VIEW_LEF = $(CHECK_PORT_VIEWS)/cpb_port.lef
check_view_lib = $(CHECK_PORT_VIEWS)/cpb_port_$(1).lib

CHECK_CELL_LEF = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CHECK_LEF = $(CHECK_CELL_LEF) $(CHECK_PORT_VIEW_LEF)
CHECK_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CHECK_TOP_DESIGN ?= designs/cpb_top.json
CHECK_TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_TOP_DESIGN))

# stop at the first input that is missing or empty: $(call check_inputs,CHECK,FILES)
define check_inputs
	@mkdir -p $(CHECK_DIR)
	@for file in $(2); do \
	  test -s $$file || { echo "$(1): FAIL, cannot run: $$file is missing; the check needs the final layout and sign-off's run of each level" \
	    | tee $(CHECK_DIR)/$(1).txt; exit 1; }; \
	done
endef

# environment of a timing session, $(call check_env,LEVEL,MODE,CORNER,OUTPUT)
check_modules = CHECK_PORT_MODULE=$(CHECK_PORT_MODULE) CHECK_TOP_MODULE=$(CHECK_TOP_MODULE) CHECK_BANKS=$(CHECK_BANKS)
check_env = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_THREADS=$(CHECK_THREADS) CHECK_SDC_SUFFIX=$(CHECK_SDC_SUFFIX) $(check_modules) CHECK_LEVEL=$(1) CHECK_MODE=$(2) \
  CHECK_CORNER=$(3) CHECK_OUTPUT=$(4) PORT_NETLIST=$(CHECK_PORT_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  PORT_SPEF=$(call check_spef,cpb_port,$(3)) TOP_SPEF=$(call check_spef,cpb_top,$(3)) \
  PORT_VIEW_LEF=$(CHECK_PORT_VIEW_LEF) PORT_VIEW_LIB=$(call check_view_lib,$(3))

CHECK_TARGETS := check-flat-timing check-clock-tree check-cross-ratio-skew check-hold-buffers check-vt-mix \
  check-floorplan check-ir-total check-bench-figures check-fourstate check-scan-shift check-clock-slew check-handoff-sdc

.PHONY: own-checks $(CHECK_TARGETS) check-floorplan-port check-floorplan-top check-scan-shift-port check-scan-shift-top check-force

# every check, each run even where another fails
own-checks:
	rm -f $(CHECK_DIR)/*.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(CHECK_TARGETS); status=$$?; \
	  for check in $(subst -,_,$(CHECK_TARGETS:check-%=%)); do \
	    tail -q -n 1 $(CHECK_DIR)/$$check*.txt 2>/dev/null | grep . || echo "$$check: FAIL, no report"; \
	  done; exit $$status

check-force:

# flat timing of both levels, each mode at the slow and the fast corner, a session each
CHECK_FLAT_RUNS := func.slow func.fast shift.slow shift.fast

$(CHECK_DIR)/flat_timing/%.tsv: check-force
	$(call check_inputs,flat_timing,$(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST) $(call check_spef,cpb_port,$(subst .,,$(suffix $*))) \
	  $(call check_spef,cpb_top,$(subst .,,$(suffix $*))))
	rm -f $@
	$(call check_session,$(call check_env,flat,$(basename $*),$(subst .,,$(suffix $*)),$@),scripts/flat_timing.tcl,$(@:.tsv=.log),$(CHECK_UNMATCHED)|$(CHECK_BARE_NETS))

check-flat-timing: $(foreach run,$(CHECK_FLAT_RUNS),$(CHECK_DIR)/flat_timing/$(run).tsv)
	python3 -B scripts/flat_timing.py --period $(CHECK_PERIOD) --report $(CHECK_DIR)/flat_timing.txt \
	  $(foreach run,$(CHECK_FLAT_RUNS),$(basename $(run)):$(subst .,,$(suffix $(run))):$(CHECK_DIR)/flat_timing/$(run).tsv)

# clock arrivals of the partition alone, the top with the partition's views, and both levels flat
$(CHECK_DIR)/clock_tree/%.tsv: check-force
	$(call check_inputs,clock_tree,$(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_PORT_VIEW_LEF) $(call check_view_lib,$(subst .,,$(suffix $*))) \
	  $(call check_spef,cpb_port,$(subst .,,$(suffix $*))) $(call check_spef,cpb_top,$(subst .,,$(suffix $*))))
	rm -f $@
	$(call check_session,$(call check_env,$(basename $*),func,$(subst .,,$(suffix $*)),$@),scripts/clock_arrivals.tcl,$(@:.tsv=.log),$(CHECK_UNMATCHED)|$(CHECK_BARE_NETS))

check-clock-tree: $(addprefix $(CHECK_DIR)/clock_tree/,cpb_port.slow.tsv cpb_top.slow.tsv flat.slow.tsv)
	python3 -B scripts/clock_tree.py --port $(word 1,$^) --top $(word 2,$^) --flat $(word 3,$^) --report $(CHECK_DIR)/clock_tree.txt \
	  --trunk $(CHECK_TRUNK) --port-insertion $(CHECK_PORT_INSERTION) --banks $(CHECK_BANKS)

# cross-ratio pairs from the merged netlists, skews from the flat arrivals at both corners
$(CHECK_DIR)/cross_ratio/pairs.tsv: check-force
	$(call check_inputs,cross_ratio_skew,$(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST))
	rm -f $@
	$(call check_session,$(call check_env,merged,func,slow,$@),scripts/cross_ratio_pairs.tcl,$(@:.tsv=.log),$(CHECK_UNMATCHED))

check-cross-ratio-skew: $(CHECK_DIR)/cross_ratio/pairs.tsv $(CHECK_DIR)/clock_tree/flat.slow.tsv $(CHECK_DIR)/clock_tree/flat.fast.tsv
	python3 -B scripts/cross_ratio_skew.py --pairs $(word 1,$^) --arrivals slow:$(word 2,$^) fast:$(word 3,$^) \
	  --handoff $(CHECK_DIR)/cross_ratio_skew.tsv --report $(CHECK_DIR)/cross_ratio_skew.txt --banks $(CHECK_BANKS)

# cell counts of the final layouts
check-hold-buffers:
	python3 -B scripts/hold_buffers.py --lef $(CHECK_LEF) --report $(CHECK_DIR)/hold_buffers.txt \
	  cpb_port:$(CHECK_PORT_LAYOUT) cpb_top:$(CHECK_TOP_LAYOUT)

check-vt-mix:
	python3 -B scripts/vt_mix.py --lef $(CHECK_LEF) --copies cpb_port:$(CHECK_PORT_MODULE) --report $(CHECK_DIR)/vt_mix.txt \
	  cpb_port:$(CHECK_PORT_LAYOUT) cpb_top:$(CHECK_TOP_LAYOUT)

# floorplan and scan targets, which CI checks on the placed partition given as CHECK_PORT_LAYOUT
check-floorplan-port:
	python3 -B scripts/floorplan.py --level cpb_port --def $(CHECK_PORT_LAYOUT) --lef $(CHECK_CELL_LEF) --flow flow/cpb_port \
	  --port-module $(CHECK_PORT_MODULE) $(if $(CHECK_PLACED_LOW),--placed-low $(CHECK_PLACED_LOW)) --report $(CHECK_DIR)/floorplan_port.txt

check-floorplan-top:
	python3 -B scripts/floorplan.py --level cpb_top --def $(CHECK_TOP_LAYOUT) --lef $(CHECK_LEF) --flow flow/cpb_top \
	  --port-module $(CHECK_PORT_MODULE) --banks $(CHECK_BANKS) --report $(CHECK_DIR)/floorplan_top.txt

check-floorplan: check-floorplan-port check-floorplan-top

# sign-off's figures
check-ir-total:
	python3 -B scripts/ir_total.py --report $(CHECK_DIR)/ir_total.txt cpb_port:$(CHECK_PORT_REPORT) cpb_top:$(CHECK_TOP_REPORT)

check-bench-figures:
	python3 -B scripts/bench_figures.py --report $(CHECK_DIR)/bench_figures.txt --log $(CHECK_WORKLOAD_LOG)

# Four-state run of the RTL from X through both resets. The bench is copied with the top module's
# name in its one instance, and the copy must hold exactly that instance.
check-fourstate:
	mkdir -p $(CHECK_DIR)/fourstate
	@for file in $(CHECK_TOP_RTL); do \
	  test -s $$file || { echo "fourstate: FAIL, cannot run: $$file is missing; the check needs the RTL of $(CHECK_TOP_DESIGN)" \
	    | tee $(CHECK_DIR)/fourstate.txt; exit 1; }; \
	done
	sed -E 's/^(\s*)cpb_top( +dut \()/\1$(CHECK_TOP_MODULE)\2/' tests/fourstate/cpb_fourstate_tb.sv > $(CHECK_DIR)/fourstate/cpb_fourstate_tb.sv
	test "$$(grep -cE '^\s*$(CHECK_TOP_MODULE) +dut \(' $(CHECK_DIR)/fourstate/cpb_fourstate_tb.sv)" = 1 || \
	  { echo "fourstate: FAIL, cannot run: the bench instantiates no $(CHECK_TOP_MODULE)" | tee $(CHECK_DIR)/fourstate.txt; exit 1; }
	$(call check_simulation,cpb_fourstate_tb,$(CHECK_MODELS) rtl/fakeregfile_128x64.sv $(CHECK_TOP_RTL) \
	  $(CHECK_DIR)/fourstate/cpb_fourstate_tb.sv,$(CHECK_DIR)/fourstate/sim.log)
	python3 -B scripts/fourstate.py --log $(CHECK_DIR)/fourstate/sim.log --status $(CHECK_DIR)/fourstate/sim.log.status \
	  --report $(CHECK_DIR)/fourstate.txt

# scan shift through every chain of the partition alone, then of the die with its four partitions
check-scan-shift-port:
	$(call check_inputs,scan_shift,$(CHECK_PORT_NETLIST))
	python3 -B scripts/scan_bench.py --top $(CHECK_PORT_MODULE) --netlist $(CHECK_PORT_NETLIST) --models $(CHECK_MODELS) --chains 8 \
	  --out $(CHECK_DIR)/scan_port
	$(call check_simulation,scan_tb,$(CHECK_NETLIST_OPTIONS) -f $(CHECK_DIR)/scan_port/files.f,$(CHECK_DIR)/scan_port/sim.log)
	python3 -B scripts/scan_shift.py --level cpb_port --chains 8 --log $(CHECK_DIR)/scan_port/sim.log \
	  --status $(CHECK_DIR)/scan_port/sim.log.status --report $(CHECK_DIR)/scan_shift_port.txt

check-scan-shift-top:
	$(call check_inputs,scan_shift,$(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST))
	python3 -B scripts/scan_bench.py --top $(CHECK_TOP_MODULE) --netlist $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) --models $(CHECK_MODELS) \
	  --extra rtl/fakeregfile_128x64.sv --chains 36 --out $(CHECK_DIR)/scan_top
	$(call check_simulation,scan_tb,$(CHECK_NETLIST_OPTIONS) -f $(CHECK_DIR)/scan_top/files.f,$(CHECK_DIR)/scan_top/sim.log)
	python3 -B scripts/scan_shift.py --level cpb_top --chains 36 --log $(CHECK_DIR)/scan_top/sim.log \
	  --status $(CHECK_DIR)/scan_top/sim.log.status --report $(CHECK_DIR)/scan_shift_top.txt

check-scan-shift: check-scan-shift-port check-scan-shift-top

check-clock-slew:
	python3 -B scripts/clock_slew.py --report $(CHECK_DIR)/clock_slew.txt constraints/*.sdc

# The constraints written from each level's routed session, as handed off, are read in a fresh
# timing session that never defines the source constraints' procedure, and timed beside the source
# constraints on the same netlist and parasitics, with the corners that the writing session loaded.
CHECK_PORT_DIR ?= $(BUILD)/cpb_port
CHECK_TOP_DIR ?= $(BUILD)/cpb_top
# The grade hands off one written file a mode and corner (LEVEL.MODE.CORNER.sdc), and each is read
# in a session of that corner alone, as an integrator reads it.
CHECK_SDC_CORNERS ?= $(if $(CHECK_SDC_SUFFIX),slow typical fast)
CHECK_SDC_RUNS := $(foreach level,cpb_port cpb_top,$(foreach mode,func shift,$(or $(addprefix $(level).$(mode).,$(CHECK_SDC_CORNERS)),$(level).$(mode))))
sdc_part = $(word $(1),$(subst ., ,$(2)))
sdc_dir = $(if $(filter cpb_port,$(1)),$(CHECK_PORT_DIR),$(CHECK_TOP_DIR))
sdc_source = constraints/$(call sdc_part,1,$(1))$(CHECK_SDC_SUFFIX).$(call sdc_part,2,$(1)).sdc
sdc_file = $(if $(filter written,$(2)),$(call sdc_dir,$(call sdc_part,1,$(1)))/sdc/$(1).sdc,$(call sdc_source,$(1)))
sdc_corners = $(or $(call sdc_part,3,$(1)),slow fast)
sdc_module = $(if $(filter cpb_port,$(call sdc_part,1,$(1))),$(CHECK_PORT_MODULE),$(CHECK_TOP_MODULE))

$(CHECK_DIR)/handoff_sdc/%/source.tsv $(CHECK_DIR)/handoff_sdc/%/written.tsv: check-force
	$(call check_inputs,handoff_sdc,$(call sdc_file,$*,written) $(call sdc_dir,$(call sdc_part,1,$*))/6_final.v \
	  $(call sdc_dir,$(call sdc_part,1,$*))/6_final.spef $(foreach corner,$(call sdc_corners,$*),$(call check_view_lib,$(corner))))
	mkdir -p $(@D)
	rm -f $(@D)/source.tsv $(@D)/written.tsv
	for form in source written; do \
	  { PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEVEL=$(call sdc_part,1,$*) CHECK_MODULE=$(call sdc_module,$*) CHECK_CORNERS="$(call sdc_corners,$*)" CHECK_FORM=$$form \
	    CHECK_NETLIST=$(call sdc_dir,$(call sdc_part,1,$*))/6_final.v CHECK_SPEF=$(call sdc_dir,$(call sdc_part,1,$*))/6_final.spef \
	    PORT_VIEW_LIB=$(call check_view_lib,%s) CHECK_SDC=$$(if [ $$form = written ]; then echo $(call sdc_file,$*,written); else echo $(call sdc_file,$*,source); fi) \
	    CHECK_OUTPUT=$(@D)/$$form.tsv $(CHECK_TIMER) -exit scripts/handoff_sdc.tcl > $(@D)/$$form.log 2>&1 & } ; \
	done; wait

check-handoff-sdc:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 \
	  $(foreach run,$(CHECK_SDC_RUNS),$(CHECK_DIR)/handoff_sdc/$(run)/written.tsv)
	python3 -B scripts/handoff_sdc.py --report $(CHECK_DIR)/handoff_sdc.txt \
	  $(foreach run,$(CHECK_SDC_RUNS),$(subst .,:,$(run)):$(CHECK_DIR)/handoff_sdc/$(run))

# Reports for the run records, outside own-checks. The variables below point them at another layout.
REPORT_DIR ?= $(BUILD)/reports
REPORT_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
REPORT_TOP_SPEF_SLOW ?= $(call check_spef,cpb_top,slow)
REPORT_TOP_SPEF_FAST ?= $(call check_spef,cpb_top,fast)
REPORT_TOP_LAYOUT ?= $(CHECK_TOP_LAYOUT)
REPORT_LEF ?= $(CHECK_LEF)
report_spef = $(if $(filter fast,$(1)),$(REPORT_TOP_SPEF_FAST),$(REPORT_TOP_SPEF_SLOW))

.PHONY: report-interface-paths report-interface-paths-flat report-wire-detours

# stop at the first input that is missing or empty: $(call report_inputs,REPORT,FILES)
define report_inputs
	@for file in $(2); do \
	  test -s $$file || { echo "$(1): cannot run, $$file is missing or empty"; exit 1; }; \
	done
endef

# worst functional path of each interface group of the top alone, setup at the slow corner and hold at the fast
$(REPORT_DIR)/interface_paths/%.tsv: check-force
	$(call report_inputs,interface_paths,$(REPORT_TOP_NETLIST) $(call report_spef,$*) $(CHECK_PORT_VIEW_LEF) $(call check_view_lib,$*))
	rm -f $@
	$(call check_session,PLATFORM_DIR=$(PLATFORM_DIR) CHECK_THREADS=$(CHECK_THREADS) CHECK_SDC_SUFFIX=$(CHECK_SDC_SUFFIX) $(check_modules) CHECK_LEVEL=cpb_top CHECK_MODE=func \
	  CHECK_CORNER=$* CHECK_OUTPUT=$@ TOP_NETLIST=$(REPORT_TOP_NETLIST) TOP_SPEF=$(call report_spef,$*) \
	  PORT_VIEW_LEF=$(CHECK_PORT_VIEW_LEF) PORT_VIEW_LIB=$(call check_view_lib,$*),scripts/interface_paths.tcl,$(@:.tsv=.log),$(CHECK_UNMATCHED)|$(CHECK_BARE_NETS))

report-interface-paths: $(REPORT_DIR)/interface_paths/slow.tsv $(REPORT_DIR)/interface_paths/fast.tsv
	python3 -B scripts/interface_paths.py --setup $(word 1,$^) --hold $(word 2,$^) --report $(REPORT_DIR)/interface_paths.txt

# The same groups, those with a die port, with both levels flat as check-flat-timing links them, so
# that each port budget counts from the register that the die's flat arrivals choose. Setup at the
# slow corner and hold at the fast, in each mode.
REPORT_FLAT_RUNS := func.slow func.fast shift.slow shift.fast
report_flat_corner = $(subst .,,$(suffix $(1)))

$(REPORT_DIR)/interface_paths_flat/%.tsv: check-force
	$(call report_inputs,interface_paths_flat,$(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST) \
	  $(call check_spef,cpb_port,$(call report_flat_corner,$*)) $(call check_spef,cpb_top,$(call report_flat_corner,$*)))
	rm -f $@ $(REPORT_DIR)/interface_paths_flat.txt
	$(call check_session,$(call check_env,flat,$(basename $*),$(call report_flat_corner,$*),$@),scripts/interface_paths.tcl,$(@:.tsv=.log),$(CHECK_UNMATCHED)|$(CHECK_BARE_NETS))

report-interface-paths-flat: $(foreach run,$(REPORT_FLAT_RUNS),$(REPORT_DIR)/interface_paths_flat/$(run).tsv)
	rm -f $(REPORT_DIR)/interface_paths_flat.txt
	for mode in func shift; do \
	  python3 -B scripts/interface_paths.py --setup $(REPORT_DIR)/interface_paths_flat/$$mode.slow.tsv \
	    --hold $(REPORT_DIR)/interface_paths_flat/$$mode.fast.tsv --report $(REPORT_DIR)/interface_paths_flat/$$mode.txt || exit 1; \
	done
	cat $(REPORT_DIR)/interface_paths_flat/func.txt $(REPORT_DIR)/interface_paths_flat/shift.txt > $(REPORT_DIR)/interface_paths_flat.txt

# routed length of the configuration, pass-through and status wires against their pin distance
report-wire-detours:
	python3 -B scripts/wire_detours.py --def $(REPORT_TOP_LAYOUT) --lef $(REPORT_LEF) --report $(REPORT_DIR)/wire_detours.txt \
	  --nets $(REPORT_DIR)/wire_detours.tsv
