# The B0 testbench: every run of design.json on the B0 copy of the sources,
# whose testbench patch selects revision B0
.PHONY: b0_bench
b0_bench: b0_sources
	@grep -q 'string  revision = "B0";' $(B0_SOURCES)/tb/tcs_tb.sv || \
		{ echo "the B0 copy of the testbench does not select revision B0"; exit 1; }
	tests/bench/run.sh $(B0_SOURCES)/design.json $(BUILD)/b0/bench

# The B0 testbench must fail on the A0 RTL, given the B0 revision number so
# that the ID check lets the runs go on: pairs split in pairs, config and ooo,
# and STATUS[1] reads zero after a spurious return in reset_sclk.
B0_BENCH_TEST := $(BUILD)/b0_bench_test
B0_BENCH_TEST_RUNS := +test=pairs +test=config +test=ooo +test=reset_sclk

.PHONY: b0_bench_test
b0_bench_test: b0_sources
	rm -rf $(B0_BENCH_TEST)
	mkdir -p $(B0_BENCH_TEST)
	cp -r rtl $(B0_BENCH_TEST)/
	sed -i "s/REVISION = 8'hA0;/REVISION = 8'hB0;/" $(B0_BENCH_TEST)/rtl/tcs_config.sv
	@grep -q "REVISION = 8'hB0;" $(B0_BENCH_TEST)/rtl/tcs_config.sv || \
		{ echo "the revision number was not changed in the A0 RTL copy"; exit 1; }
	sed -E 's#"$(B0_SOURCES)/rtl/#"$(B0_BENCH_TEST)/rtl/#' $(B0_SOURCES)/design.json > $(B0_BENCH_TEST)/design.json
	@grep -q '"$(B0_BENCH_TEST)/rtl/tcs.sv"' $(B0_BENCH_TEST)/design.json || \
		{ echo "design.json of the copy does not name the A0 RTL copy"; exit 1; }
	@tests/bench/run.sh $(B0_BENCH_TEST)/design.json $(B0_BENCH_TEST)/bench $(B0_BENCH_TEST_RUNS) \
		> $(B0_BENCH_TEST)/result.txt || true
	@cat $(B0_BENCH_TEST)/result.txt
	@passed=$$(grep -c ': BENCH PASS$$' $(B0_BENCH_TEST)/result.txt || true); \
	failed=$$(grep -c '^+test=[a-z_]*: BENCH FAIL' $(B0_BENCH_TEST)/result.txt || true); \
	if [ "$$passed" -ne 0 ] || [ "$$failed" -ne 4 ]; then \
		echo "the B0 testbench passed $$passed of the 4 runs on the A0 RTL"; exit 1; \
	fi; \
	echo "the B0 testbench fails all 4 runs on the A0 RTL, as it must"
