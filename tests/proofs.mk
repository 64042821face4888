# MUTANT PROOFS
# Survivors of the mutant check that reach no port are proved equal to the RTL
# as written, changes that do reach one must be found, and the long counters'
# properties are checked from any start state (tests/proofs/prove_mutant.py).
.PHONY: proofs

proofs:
	$(PYTHON) tests/proofs/prove_mutant.py
