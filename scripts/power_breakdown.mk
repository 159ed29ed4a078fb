# Power breakdown and standby power of a final layout

OWN_BUILD ?= build/own
DESIGN_JSON ?= design.json
DESIGN_STAGE ?= $(basename $(notdir $(DESIGN_DEF)))
OWN_WORK ?= $(OWN_BUILD)/$(DESIGN_STAGE)
OWN_PYTHON ?= python3
OPENROAD ?= openroad -exit -no_init -threads 4
OWN_FILTER ?= grep -v "^\[INFO ODB\|^\[WARNING ODB\|^\[INFO ORD-0030\|^OpenROAD \|^Features included\|^This program is licensed\|^Components of this program"
POWER_ACTIVITY ?= $(OWN_WORK)/power
POWER_RUN = DESIGN_DEF=$(DESIGN_DEF) OWN_WORK=$(OWN_WORK) OWN_ACTIVITY=$(POWER_ACTIVITY) OWN_THREADS=$(OWN_THREADS)
BREAKDOWN_CASES := $(sort $(wildcard tests/cases/breakdown_*.tcl))
STANDBY_POWER_CASES := $(sort $(wildcard tests/cases/standby_power_*.tcl))

.PHONY: power-activity power-breakdown power-breakdown-cases standby-power standby-power-cases

# Dump the workload's windows where none are newer than the netlist
# The netlist is tested in the shell, not named as a prerequisite, so that this never starts the flow.
power-activity:
	@if [ -f $(POWER_ACTIVITY)/windows.txt ] && [ -f $(POWER_ACTIVITY)/load.vcd ] && [ -f $(POWER_ACTIVITY)/idle.vcd ] \
	    && [ $(POWER_ACTIVITY)/windows.txt -nt $(DESIGN_NETLIST) ]; then \
	    echo "Activity: windows of $(DESIGN_NETLIST) taken from $(POWER_ACTIVITY)"; \
	else \
	    $(OWN_PYTHON) tools/netlist_sim.py activity --design $(DESIGN_JSON) --netlist $(DESIGN_NETLIST) --work $(POWER_ACTIVITY); \
	fi

# Break the standard-cell power of both windows down by clock-tree group
power-breakdown: power-activity
	@mkdir -p $(OWN_WORK)
	@$(POWER_RUN) $(OPENROAD) scripts/power_breakdown.tcl > $(OWN_WORK)/power_breakdown.log 2>&1; \
	    status=$$?; $(OWN_FILTER) $(OWN_WORK)/power_breakdown.log; exit $$status

# Hold idle and load power to the standby revision's targets
standby-power: power-activity
	@mkdir -p $(OWN_WORK)
	@$(POWER_RUN) $(OPENROAD) scripts/check_standby_power.tcl > $(OWN_WORK)/standby_power.log 2>&1; \
	    status=$$?; $(OWN_FILTER) $(OWN_WORK)/standby_power.log; exit $$status

# Run each case and match its log to every expect line
# A case fails the run unless it states another exit status.
define power_cases
	@[ -n "$(2)" ] || { echo "$(1) cases: none found in tests/cases"; exit 1; }
	@mkdir -p $(OWN_WORK)/cases
	@missed=""; \
	for case in $(2); do \
	    name=$$(basename $$case .tcl); \
	    log=$(OWN_WORK)/cases/$$name.log; \
	    expected_status=$$(sed -n 's/^# status: //p' $$case); \
	    OWN_CASE=$$case $(POWER_RUN) $(OPENROAD) $(3) > $$log 2>&1; \
	    status=$$?; \
	    caught=1; \
	    if [ -n "$$expected_status" ]; then [ $$status -eq $$expected_status ] || caught=0; else [ $$status -ne 0 ] || caught=0; fi; \
	    sed -n 's/^# expect: //p' $$case > $$log.expect; \
	    [ -s $$log.expect ] || caught=0; \
	    while IFS= read -r pattern; do \
	        grep -qE -- "$$pattern" $$log || caught=0; \
	    done < $$log.expect; \
	    if [ $$caught -eq 1 ]; then \
	        echo "Case $$case: exit $$status, $$(grep -m1 -E -- "$$(head -n 1 $$log.expect)" $$log)"; \
	    else \
	        echo "Case $$case: not as expected (exit $$status), see $$log"; \
	        missed="$$missed $$name"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then echo "$(1) cases not as expected:$$missed"; exit 1; fi; \
	echo "$(1) cases: all $(words $(2)) as expected"
endef

power-breakdown-cases: power-activity
	$(call power_cases,Breakdown,$(BREAKDOWN_CASES),scripts/power_breakdown.tcl)

standby-power-cases: power-activity
	$(call power_cases,Standby power,$(STANDBY_POWER_CASES),scripts/check_standby_power.tcl)
