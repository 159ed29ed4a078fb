# Property checks of the surviving mutants

.PHONY: mutant-proofs mutant-sources

# Check each survivor against its unit as designed, on every revision
# The 130 MHz grade has no patch of its own, so it relies on the third
# revision's checks only while its sources equal the third revision's. The
# standby revision relies on them for the units that its patch leaves as they
# are, and has its own check of the register crossings, whose unit it changes.
STANDBY_PROVED_UNITS := hdma_intake.sv hdma_accumulator.sv hdma_clock_gate.sv hdma_coder.sv hdma_stream_fifo.sv
mutant-proofs: eco-source eco2-source ordered-source standby-source mutant-sources
	@$(OWN_PYTHON) formal/mutants/same_sources.py $(ECO2_SOURCE)/rtl $(STANDBY_SOURCE)/rtl --files $(STANDBY_PROVED_UNITS)
	@$(OWN_PYTHON) formal/mutants/run_checks.py

# See the grade's sources equal the third revision's, then each bad case fail
SOURCES_CASES := $(sort $(wildcard tests/cases/sources_*.sed))
mutant-sources: eco2-source grade-source
	@$(OWN_PYTHON) formal/mutants/same_sources.py $(ECO2_SOURCE)/rtl $(GRADE_SOURCE)/rtl
	@[ -n "$(SOURCES_CASES)" ] || { echo "Sources cases: none found in tests/cases"; exit 1; }
	@missed=""; \
	for case in $(SOURCES_CASES); do \
	    name=$$(basename $$case .sed); \
	    file=$$(sed -n 's/^# file: //p' $$case); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    work=build/formal/sources/$$name; \
	    rm -rf $$work; mkdir -p $$work; cp $(GRADE_SOURCE)/rtl/* $$work/; \
	    sed -f $$case $(GRADE_SOURCE)/rtl/$$file > $$work/$$file; \
	    $(OWN_PYTHON) formal/mutants/same_sources.py $(ECO2_SOURCE)/rtl $$work > $$work.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && [ -n "$$expected" ] && grep -q "^FAIL sources: .*$$expected" $$work.log; then \
	        echo "Case $$case: $$(grep -m1 '^FAIL ' $$work.log)"; \
	    else \
	        echo "Case $$case: not caught (exit $$status, '$$expected' expected), see $$work.log"; \
	        missed="$$missed $$name"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then echo "Sources cases not caught:$$missed"; exit 1; fi; \
	echo "Sources cases: all $(words $(SOURCES_CASES)) fail as they should"
