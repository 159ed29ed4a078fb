# Lockstep test of the standby revision against the third revision

LOCKSTEP_BUILD ?= build/standby/lockstep
LOCKSTEP_JOBS ?= 4
LOCKSTEP_CPUS ?=
LOCKSTEP_CASES ?= $(sort $(wildcard tests/cases/lockstep_*.sed))
LOCKSTEP_SCRIPT := standby/lockstep/lockstep.py
LOCKSTEP_EXCLUSIONS := standby/lockstep/excluded_registers.txt

# Generate the wrapper of both revisions in $(1), with more options in $(2)
LOCKSTEP_GENERATE = python3 $(LOCKSTEP_SCRIPT) generate --third $(ECO2_SOURCE) --standby $(STANDBY_SOURCE) \
    --exclusions $(LOCKSTEP_EXCLUSIONS) --work $(1) $(2)

# Run every test of the bench on the wrapper in $(1), side by side
LOCKSTEP_RUN = python3 $(LOCKSTEP_SCRIPT) run --work $(1) --jobs $(LOCKSTEP_JOBS) $(if $(LOCKSTEP_CPUS),--cpus $(LOCKSTEP_CPUS)) \
    --simulate "$(call SIMULATE,$(1)/files.f,hdma_tb,1,)" $(2)

.PHONY: standby-lockstep standby-lockstep-cases

# Compare every register and SRAM pin of both revisions in every cycle of the bench's tests
standby-lockstep: standby-source
	@$(call LOCKSTEP_GENERATE,$(LOCKSTEP_BUILD)/revisions)
	@$(call LOCKSTEP_RUN,$(LOCKSTEP_BUILD)/revisions)

# Spoil the standby copy with each case and expect the compare to catch it
standby-lockstep-cases: standby-source
	@test -n "$(LOCKSTEP_CASES)" || { echo "standby-lockstep-cases: no lockstep case in tests/cases"; exit 1; }
	@status=0; \
	for case in $(LOCKSTEP_CASES); do \
	    work=$(LOCKSTEP_BUILD)/$$(basename $$case .sed); \
	    echo "== lockstep case $$case"; \
	    $(call LOCKSTEP_GENERATE,$$work,--case $$case) || { status=1; continue; }; \
	    $(call LOCKSTEP_RUN,$$work,--expect-mismatch) || status=1; \
	done; \
	exit $$status
