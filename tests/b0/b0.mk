# The B0 testbench: every run of design.json on the B0 copy of the sources,
# whose testbench patch selects revision B0
.PHONY: b0_bench
b0_bench: b0_sources
	@grep -q 'string  revision = "B0";' $(B0_SOURCES)/tb/tcs_tb.sv || \
		{ echo "the B0 copy of the testbench does not select revision B0"; exit 1; }
	tests/bench/run.sh $(B0_SOURCES)/design.json $(BUILD)/b0/bench
