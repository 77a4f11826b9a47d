CHECK_TIMER ?= laypnr
CHECK_SIMULATOR ?= poppy

# Messages that make a timing session fail although it ran: a constraint or path group that names
# nothing or is dropped, and nets timed without parasitics. A merged session reads no parasitics at all.
CHECK_UNMATCHED := STA-(0349|0351|0354|0361|0363|0366|0471|3294|3440)
CHECK_BARE_NETS := STA-3366

# One timing session: $(call check_session,ENVIRONMENT,SCRIPT,LOG,MESSAGES).
define check_session
	mkdir -p $(dir $(3))
	$(1) $(CHECK_TIMER) -exit $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	! grep -E '$(4)' $(3)
endef

# One four-state simulation, from X: $(call check_simulation,TOP,ARGUMENTS,LOG). The exit code is kept
# in LOG.status for the script that judges the log, so that a failed run still gets its report.
define check_simulation
	mkdir -p $(dir $(3))
	$(CHECK_SIMULATOR) sim --top $(1) --seed 1 $(2) > $(3) 2>&1; echo $$? > $(3).status
endef

# The simulator reads a gate netlist with the kit's cell models, without their timing.
CHECK_NETLIST_OPTIONS := -nospecify
