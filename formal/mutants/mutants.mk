# Property checks of the surviving mutants

.PHONY: mutant-proofs

# Check each survivor against its unit as designed, on both revisions
mutant-proofs: eco-source
	@$(OWN_PYTHON) formal/mutants/run_checks.py
