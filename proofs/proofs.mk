# Formal proofs of the mutants that the benches leave alive
.PHONY: proofs
proofs:
	proofs/run.sh
