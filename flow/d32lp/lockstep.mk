# The power-recovered RTL runs in lockstep with the derivative's. Both builds stand side by side in
# the pair of lp/lockstep/pair.sv, under the derivative's unchanged bench, and every output of the two
# is compared on each falling edge of ck_root and hclk.

D32LP_LOCKSTEP := $(BUILD)/d32lp/lockstep
LOCKSTEP_LP_RTL ?= $(BUILD)/d32lp/rtl
LOCKSTEP_JOBS ?= 4
LOCKSTEP_THREADS ?= 1
LOCKSTEP_DESIGN := designs/cpb_top_d32.json
LOCKSTEP_SIGNOFF := signoff/cpb_top_d32.toml
LOCKSTEP_SHARED := tb/cells/asap7_cells.sv rtl/fakeregfile_128x64.sv
LOCKSTEP_BROKEN := tests/cases/lockstep/wrong_enable.patch

# The derivative's die_errors run stops at an ack-to-credit latency over 11 cycles, which
# signoff/pending lists; its outputs are compared up to that stop.
LOCKSTEP_LISTED_MISS := : ack to credit took [0-9]+ CK_ROOT cycles \(ack sampled at edge [0-9]+\)$$

# Another copy of the power-recovered RTL, given as LOCKSTEP_LP_RTL, is taken as it stands.
LOCKSTEP_LP_SOURCES := $(if $(filter $(BUILD)/d32lp/rtl,$(LOCKSTEP_LP_RTL)),d32lp-sources)

lockstep_design = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(1)))' $(LOCKSTEP_DESIGN))

# renamed copies and the list of runs of one set: $(call lockstep_prepare,SET_DIR,LP_RTL)
define lockstep_prepare
	rm -rf $(1)/rtl $(1)/runs.txt $(1)/*.log $(1)/*.log.status $(1)/summary.txt
	mkdir -p $(1)
	python3 -B lp/lockstep/runs.py --design $(LOCKSTEP_DESIGN) --signoff $(LOCKSTEP_SIGNOFF) > $(1)/runs.txt
	python3 -B lp/lockstep/rename.py --out $(1)/rtl --shared $(LOCKSTEP_SHARED) \
	  --copy ref_ $(call lockstep_design,["files"]) --copy lp_ $(2)
endef

# Every run of a set, then its summary: $(call lockstep_runs,SET_DIR,JUDGE_OPTIONS). The summary is
# written even where make stopped a run. lockstep-force keeps a goal on the command line, so that the
# submake never falls back on the default goal.
define lockstep_runs
	status=0; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(LOCKSTEP_JOBS) lockstep-force \
	    $$(sed 's|^\([^ ]*\) .*|$(1)/\1.log|' $(1)/runs.txt) || status=1; \
	  python3 -B lp/lockstep/judge.py --set $(1) --summary $(1)/summary.txt --listed-miss '$(LOCKSTEP_LISTED_MISS)' $(2) || status=1; \
	  exit $$status
endef

.PHONY: d32lp-lockstep d32lp-lockstep-must-fail lockstep-force

d32lp-lockstep: d32-sources $(LOCKSTEP_LP_SOURCES)
	$(call lockstep_prepare,$(D32LP_LOCKSTEP),$(LOCKSTEP_LP_RTL))
	$(call lockstep_runs,$(D32LP_LOCKSTEP))

# The same runs on a copy with one clock enable broken must stop at a mismatch, and at nothing else.
d32lp-lockstep-must-fail: d32-sources $(LOCKSTEP_LP_SOURCES)
	rm -rf $(D32LP_LOCKSTEP)/must_fail
	mkdir -p $(D32LP_LOCKSTEP)/must_fail
	cp -r $(LOCKSTEP_LP_RTL) $(D32LP_LOCKSTEP)/must_fail/lp
	patch -p1 --no-backup-if-mismatch -d $(D32LP_LOCKSTEP)/must_fail/lp < $(LOCKSTEP_BROKEN)
	$(call lockstep_prepare,$(D32LP_LOCKSTEP)/must_fail,$(D32LP_LOCKSTEP)/must_fail/lp)
	$(call lockstep_runs,$(D32LP_LOCKSTEP)/must_fail,--must-fail)

lockstep-force:

# One run. The exit code is kept beside the log, so that the judge gives a failed run its line too.
$(D32LP_LOCKSTEP)/%.log: lockstep-force
	rm -f $@ $@.status
	test -n "$(lockstep_plusargs)" || { echo "lockstep: $(notdir $*) is not listed in $(@D)/runs.txt"; exit 1; }
	( $(call simulate,cpb_tb,$(shell cat $(@D)/rtl/sources.txt) lp/lockstep/pair.sv $(call lockstep_design,["bench"]["files"]),1,$(lockstep_plusargs),$@,$(LOCKSTEP_THREADS)) ); \
	  echo $$? > $@.status

lockstep_plusargs = $(shell sed -n 's/^$(notdir $*) //p' $(@D)/runs.txt)
