# Proofs that standby enable terms are implied by the others

TERM_PROOF_BUILD ?= build/standby/term_proofs
TERM_PROOFS ?= reset_term compressor_read_term read_pending_term
TERM_PROOF_TIMEOUT ?= 1800
TERM_PROOF_CASES ?= $(sort $(wildcard tests/cases/term_proof_*.sed))
TERM_PROOF_FILES := $(wildcard standby/formal/*.sv standby/formal/*.v standby/formal/*.sby)

# Copy the proof files and the standby RTL into $(1)
# A sed case in $(2) spoils the copy of the RTL file that its '# file:' line names.
define TERM_PROOF_SETUP
rm -rf $(1); mkdir -p $(1)/rtl; \
cp $(TERM_PROOF_FILES) $(1)/; \
cp $(STANDBY_SOURCE)/rtl/*.sv $(1)/rtl/; \
if [ -n "$(2)" ]; then \
    file=$$(sed -n 's/^# file: //p' $(2)); \
    test -f $(STANDBY_SOURCE)/rtl/$$file || { echo "$(2): no RTL file '$$file'"; exit 1; }; \
    sed -f $(2) $(STANDBY_SOURCE)/rtl/$$file > $(1)/rtl/$$file; \
    ! cmp -s $(STANDBY_SOURCE)/rtl/$$file $(1)/rtl/$$file || { echo "$(2) changes nothing in $$file"; exit 1; }; \
fi
endef

# Run proof $(2) in $(1) and set verdict to PASS, FAIL or UNDECIDED
# Only a run that ends with sby's own PASS counts as proved.
define TERM_PROOF_RUN
start=$$(date +%s); \
( cd $(1) && timeout $(TERM_PROOF_TIMEOUT) sby -f $(2).sby ) > $(1)/$(2).log 2>&1; \
status=$$?; \
took=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $(1)/$(2).log; then verdict=PASS; \
elif [ $$status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" $(1)/$(2).log; then verdict=FAIL; \
else verdict=UNDECIDED; fi
endef

.PHONY: standby-term-proofs standby-term-proof-cases

# Prove each implied term on the smallest unit that holds it
standby-term-proofs: standby-source
	@failed=""; \
	for proof in $(TERM_PROOFS); do \
	    work=$(TERM_PROOF_BUILD)/$$proof; \
	    echo "Term proof $$proof: running"; \
	    $(call TERM_PROOF_SETUP,$$work,); \
	    $(call TERM_PROOF_RUN,$$work,$$proof); \
	    echo "Term proof $$proof: $$verdict in $$took s (exit $$status)"; \
	    [ $$verdict = PASS ] || { grep -m3 "failed assertion\|ERROR\|Timing out\|timeout" $$work/$$proof.log | sed 's/^/    /'; \
	        echo "    see $$work/$$proof.log"; failed="$$failed $$proof"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "Term proofs not proved:$$failed"; exit 1; fi; \
	echo "Term proofs: all $(words $(TERM_PROOFS)) proved"

# Spoil a copy of the RTL with each case and expect its proof to find a counterexample
# A case names its file ('# file:'), its proof ('# proof:') and the assertion that must fail ('# expect:').
standby-term-proof-cases: standby-source
	@test -n "$(TERM_PROOF_CASES)" || { echo "standby-term-proof-cases: no term_proof case in tests/cases"; exit 1; }
	@missed=""; \
	for case in $(TERM_PROOF_CASES); do \
	    name=$$(basename $$case .sed); \
	    proof=$$(sed -n 's/^# proof: //p' $$case); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    work=$(TERM_PROOF_BUILD)/cases/$$name; \
	    echo "Case $$case: $$proof"; \
	    $(call TERM_PROOF_SETUP,$$work,$$case) || { missed="$$missed $$name"; continue; }; \
	    $(call TERM_PROOF_RUN,$$work,$$proof); \
	    if [ $$verdict = FAIL ] && [ -n "$$expected" ] && grep -q "failed assertion .*$$expected" $$work/$$proof.log; then \
	        echo "Case $$case: counterexample in $$took s, $$(grep -m1 -o 'failed assertion [^ ]*' $$work/$$proof.log)"; \
	    else \
	        echo "Case $$case: not caught ($$verdict, '$$expected' expected), see $$work/$$proof.log"; \
	        missed="$$missed $$name"; \
	    fi; \
	done; \
	if [ -n "$$missed" ]; then echo "Term proof cases not caught:$$missed"; exit 1; fi; \
	echo "Term proof cases: all $(words $(TERM_PROOF_CASES)) caught"
