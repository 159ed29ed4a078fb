# Property checks of the surviving mutants

.PHONY: mutant-proofs

# Check each survivor against its unit as designed, on every revision
mutant-proofs: eco-source eco2-source
	@$(OWN_PYTHON) formal/mutants/run_checks.py
