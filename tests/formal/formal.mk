# Mutant survivors against the RTL at the ports of their unit: each proof or
# counterexample must come out as tests/formal/mutants.py expects, and an
# undecided proof fails.
.PHONY: mutant_proofs
mutant_proofs:
	python3 tests/formal/mutants.py --out $(BUILD)/formal

# Edits that do change the unit's ports must each be refused, by a
# counterexample or an undecided proof.
.PHONY: mutant_proofs_test
mutant_proofs_test:
	python3 tests/formal/mutants.py --bad --out $(BUILD)/formal_test

# Survivors whose proofs have not been decided; fails until they are.
.PHONY: mutant_proofs_open
mutant_proofs_open:
	python3 tests/formal/mutants.py --open --out $(BUILD)/formal_open
