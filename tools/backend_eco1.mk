# Options of the layout tool for the top's change of release 1.1, which keeps the repair rules of
# the 1.0 top (tools/backend_top.mk).
$(BUILD)/cpb_top_eco1/%: export FLOW_HOLD_OPTIONS = $(TOP_HOLD_OPTIONS)

# Equivalence of the changed top's routed netlist with the patched RTL, the partition and the buffer
# macro compared at their pins as black boxes: $(call equivalence_top,DIR,NETLIST,STAGES,SOURCES). The
# RTL ties the scan outputs low, so both sides lose them, and scan_en and scan_mode are held low.
define equivalence_top
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top cpb_top $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox cpb_port --blackbox fakeregfile_128x64 \
	  --remove-port scan_out -o $(1)/in/reference.v $(4) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	perl -0777 -pe 's/,\s*scan_out\s*\);/);/; s/^\s*scan_out,\s*\n//m; s/^\s*output \[\d+:0\] scan_out;\s*\n//m; s/\(scan_out\[\d+\]\)/()/g' \
	  $(2) > $(1)/in/netlist.v
	! grep -q 'scan_out\[' $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'cpb_top'"; \
	  echo "verilog_design2_top: 'cpb_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['ck_root', 'hclk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; } > $(1)/job.yaml
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1 || { tail -20 equivalence.log; exit 1; }
	grep 'Verdict' $(1)/equivalence.log
endef
