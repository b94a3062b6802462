# Mutant survivors against the RTL at the ports of their unit: each proof or
# counterexample must come out as tests/formal/mutants.py expects, and an
# undecided proof fails.
.PHONY: formal_mutants
formal_mutants:
	python3 tests/formal/mutants.py --out $(BUILD)/formal

# Edits that do change the unit's ports must each give a counterexample.
.PHONY: formal_mutants_test
formal_mutants_test:
	python3 tests/formal/mutants.py --bad --out $(BUILD)/formal_test
