SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# A higher price on leakage moves cells from SLVT to LVT.
SYNTH_LEAK_PRICE ?= 0.04

# synthesis: $(call synthesize,TOP,OUT_DIR,SDC,BLACKBOXES,MACRO_LIBS,SOURCES)
define synthesize
	rm -rf $(2)/stages
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(5)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) "$(4)" $(6) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(2)/synth.log
endef

# One layout stage: $(call layout,SCRIPT,INPUT,SDC,RESULTS_DIR,LOG). A stage fails where a
# constraint names nothing or is dropped, which the timer only warns of.
UNMATCHED := STA-(0349|0351|0354|0361|0363|0366|0471|3294)
define layout
	mkdir -p $(4)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_INPUT=$(2) FLOW_SDC=$(3) RESULTS_DIR=$(4) FLOW_THREADS=$(THREADS) \
	  $(LAYOUT_TOOL) -exit $(1) > $(5) 2>&1 \
	  || { tail -20 $(5); exit 1; }
	! grep -E '$(UNMATCHED)' $(5)
endef

# Equivalence of a layout netlist with the RTL: $(call equivalence,TOP,DIR,NETLIST,STAGES,SOURCES).
# The RTL ties the scan outputs low, so both sides lose them and scan_en is held low. The reference
# has x where the RTL reads past the end of the egress FIFO, so an x of the RTL may match any value.
# The checker wants its inputs one folder below the folder that it runs in.
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(2)/in/reference.v $(5) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[[0-9]*:0\] scan_out;$$/d' -e 's/(scan_out\[[0-9]*\])/()/' $(3) > $(2)/in/netlist.v
	! grep -q scan_out $(2)/in/netlist.v
	cp -r $(4) $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['ck_root', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; } > $(2)/job.yaml
	cd $(2) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1 || { tail -20 equivalence.log; exit 1; }
	grep 'Verdict' $(2)/equivalence.log
endef

space := $(subst ,, )
comma := ,

# versions of the tools, for the record of a run
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(EQUIV_TOOL) --version
	@$(SIM_TOOL) --version

# four-state simulation: $(call simulate,TOP,SOURCES,SEED,PLUSARGS,LOG[,THREADS])
define simulate
	$(SIM_TOOL) sim --top $(1) --seed $(3) $(if $(6),--threads $(6) --build-threads $(6)) $(2) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# a macro definition for the simulator: $(call sim_define,NAME=VALUE)
sim_define = +define+$(1)

# a run that must end in a failure: $(call simulate_fails,TOP,SOURCES,SEED,PLUSARGS,LOG)
define simulate_fails
	! $(SIM_TOOL) sim --top $(1) --seed $(3) $(2) $(4) > $(5) 2>&1 || { tail -20 $(5); echo "$(5): the run passed"; exit 1; }
endef

# equivalence proofs of mutants of the patched top
include tools/mutant_proofs.mk
