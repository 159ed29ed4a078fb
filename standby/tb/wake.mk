# Standby wake and reset tests

ifndef SIMULATE
include tools/tools.mk
endif

ECO2_SOURCE ?= build/eco2/src
STANDBY_SOURCE ?= build/standby/src
WAKE_BUILD ?= build/standby/wake
WAKE_SEED ?= 1
WAKE_PLUSARGS ?=
WAKE_LOCKSTEP ?= auto
WAKE_TESTS ?= event0 event1 event2 event3 event_pipeline frame_sync credit_count credit_error mode_write \
    status_read counter_read reset_core reset_apb reset_both overrun
WAKE_CASES ?= $(sort $(wildcard tests/cases/wake_*.sed))
WAKE_TOP := hdma_standby_tb

# Set WAKE_NO_GATE=1 to run on sources without the standby gate, with the gate checks skipped
WAKE_NO_GATE ?=
WAKE_GATE_OPTIONS = $(if $(WAKE_NO_GATE),--no-gate)
WAKE_GATE_PLUSARGS = $(if $(WAKE_NO_GATE),+no_gate=1)

# Write the file list of $(1), with more options in $(2)
WAKE_FILES = python3 standby/tb/wake_files.py --source $(STANDBY_SOURCE) --third $(ECO2_SOURCE) \
    --lockstep $(WAKE_LOCKSTEP) --work $(1) $(WAKE_GATE_OPTIONS) $(2)

# Run each test in $(2) on the file list in $(1) and give one verdict
# A run passes only with exit 0 and the bench's own pass line.
define WAKE_RUN
passed=0; failed=0; skipped=0; failing=""; \
for test in $(2); do \
    log=$(1)/$$test.log; \
    start=$$(date +%s%N); \
    $(call SIMULATE,$(1)/files.f,$(WAKE_TOP),$(WAKE_SEED),+test=$$test $(WAKE_GATE_PLUSARGS) $(WAKE_PLUSARGS)) > $$log 2>&1; \
    status=$$?; \
    took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
    verdict=$$(grep -m1 -E "^WAKE TEST $$test: (PASS|FAIL)" $$log | sed "s/^WAKE TEST $$test: //"); \
    case "$$status:$$verdict" in \
        "0:PASS, gate checks skipped"*) echo "  $$test: $$verdict in $$took ms"; skipped=$$((skipped + 1));; \
        "0:PASS") echo "  $$test: PASS in $$took ms$$(sed -n 's/^LOCKSTEP mismatches /, lockstep mismatches /p' $$log)"; passed=$$((passed + 1));; \
        *) echo "  $$test: $${verdict:-no verdict line}, exit $$status, in $$took ms, see $$log"; \
            grep -m3 "WAKE FAIL\|ERROR\|error" $$log | sed 's/^/    /'; \
            failed=$$((failed + 1)); failing="$$failing $$test";; \
    esac; \
done; \
if [ $$skipped -gt 0 ]; then echo "Wake tests: $$passed passed, $$failed failed, $$skipped skipped (gate checks skipped)$${failing:+, failing:$$failing}"; \
else echo "Wake tests: $$passed passed, $$failed failed$${failing:+ (failing:$$failing)}"; fi
endef

.PHONY: standby-wake-tests standby-wake-cases

# Every wake and reset test on the standby revision, or on the lockstep wrapper where it exists
standby-wake-tests:
	@test -f $(STANDBY_SOURCE)/design.json || { echo "standby-wake-tests: no $(STANDBY_SOURCE)/design.json, run make standby-source"; exit 1; }
	@rm -rf $(WAKE_BUILD)/tests
	@$(call WAKE_FILES,$(WAKE_BUILD)/tests)
	@echo "Wake tests on $(STANDBY_SOURCE), seed $(WAKE_SEED)"
	@$(call WAKE_RUN,$(WAKE_BUILD)/tests,$(WAKE_TESTS)); test $$failed -eq 0

# Spoil a copy of the standby RTL with each case and see the tests it names fail
# A case names its file ('# file:'), the tests that must fail ('# fail:') and
# a message that one of them must give ('# expect:').
standby-wake-cases:
	@test -n "$(WAKE_CASES)" || { echo "standby-wake-cases: no wake case in tests/cases"; exit 1; }
	@missed=""; \
	for case in $(WAKE_CASES); do \
	    name=$$(basename $$case .sed); \
	    work=$(WAKE_BUILD)/cases/$$name; \
	    tests=$$(sed -n 's/^# fail: //p' $$case); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    rm -rf $$work; mkdir -p $$work; \
	    echo "Case $$case: $$tests"; \
	    $(call WAKE_FILES,$$work,--case $$case) > $$work/files.log 2>&1 || { cat $$work/files.log; missed="$$missed $$name"; continue; }; \
	    output=$$( $(call WAKE_RUN,$$work,$$tests) ); \
	    echo "$$output"; \
	    if echo "$$output" | grep -q "^Wake tests: 0 passed" && grep -qF "$$expected" $$work/*.log; then \
	        echo "Case $$case: caught, '$$expected' reported"; \
	    else \
	        echo "Case $$case: not caught"; missed="$$missed $$name"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then echo "Wake cases not caught:$$missed"; exit 1; fi; \
	echo "Wake cases: all $(words $(WAKE_CASES)) caught"
