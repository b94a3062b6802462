# Bad input F10 of the shared descriptor-queue entry: write-back takes a
# completion from the queue and leaves its live bit set. The pairs run must
# fail on it from both start states, in its case completion_from_head. Every
# run is made from the all-zeros start and the pairs run again from all ones,
# and each failing run is printed with its first failure and the case that
# was running.
F10_TEST := $(BUILD)/f10_test
F10_ONES := +test=pairs +verilator+rand+reset+1

.PHONY: f10_test
f10_test:
	rm -rf $(F10_TEST)
	mkdir -p $(F10_TEST)
	cp -r rtl $(F10_TEST)/
	sed 's/^                     || (go && second_match\[i\])) begin$$/                     ) begin/' \
		rtl/tcs_writeback.sv > $(F10_TEST)/rtl/tcs_writeback.sv
	@if cmp -s rtl/tcs_writeback.sv $(F10_TEST)/rtl/tcs_writeback.sv; then \
		echo "the clear of a completion's live bit was not found in rtl/tcs_writeback.sv"; exit 1; \
	fi
	sed -E 's#"rtl/#"$(F10_TEST)/rtl/#' design.json > $(F10_TEST)/design.json
	@grep -q '"$(F10_TEST)/rtl/tcs_writeback.sv"' $(F10_TEST)/design.json || \
		{ echo "design.json of the copy does not name the RTL copy"; exit 1; }
	@tests/bench/run.sh $(F10_TEST)/design.json $(F10_TEST)/bench > $(F10_TEST)/result.txt 2>&1 || true
	@tests/bench/run.sh $(F10_TEST)/design.json $(F10_TEST)/bench_ones "$(F10_ONES)" >> $(F10_TEST)/result.txt 2>&1 || true
	@status=0; \
	for log in $(F10_TEST)/bench/*.log $(F10_TEST)/bench_ones/*.log; do \
		case $$log in */build.log) continue;; esac; \
		first=$$(grep -m 1 '^BENCH FAIL' $$log || true); \
		[ -n "$$first" ] || ! grep -q '^BENCH PASS' $$log || continue; \
		where=$$(awk '/^BENCH FAIL/ { print name; exit } /^case / { name = $$2 }' $$log); \
		echo "$$(basename $$(dirname $$log))/$$(basename $$log .log), $$(head -n 1 $$log): failed in case $${where:-none}: $${first:-no verdict}"; \
	done; \
	for log in $(F10_TEST)/bench/test-pairs.log $(F10_TEST)/bench_ones/test-pairs_.verilator.rand.reset.1.log; do \
		where=$$(awk '/^BENCH FAIL/ { print name; exit } /^case / { name = $$2 }' $$log 2>/dev/null); \
		if [ "$$where" != completion_from_head ]; then \
			echo "$$log: the pairs run did not fail in case completion_from_head on F10's copy"; status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then \
		echo "the pairs run fails on F10's copy in case completion_from_head from both start states, as it must"; \
	fi; \
	exit $$status
