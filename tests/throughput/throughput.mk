# The sustained plain run must read above 16 cycles per fetch on a copy of the
# RTL whose gather SRAMs lose one cycle in 500.
THROUGHPUT_TEST := $(BUILD)/throughput_test

.PHONY: throughput_test
throughput_test:
	rm -rf $(THROUGHPUT_TEST)
	mkdir -p $(THROUGHPUT_TEST)
	cp -r rtl $(THROUGHPUT_TEST)/
	patch -d $(THROUGHPUT_TEST) -p1 --batch --no-backup-if-mismatch < tests/throughput/waste_cycle.patch
	@if ! grep -q waste_due_q $(THROUGHPUT_TEST)/rtl/tcs_gather.sv; then \
		echo "the lost gather cycle was not patched into the RTL copy"; exit 1; \
	fi
	sed -E 's#"rtl/#"$(THROUGHPUT_TEST)/rtl/#' design.json > $(THROUGHPUT_TEST)/design.json
	@grep -q '"$(THROUGHPUT_TEST)/rtl/tcs_gather.sv"' $(THROUGHPUT_TEST)/design.json || \
		{ echo "design.json of the copy does not name the copied RTL"; exit 1; }
	@tests/bench/run.sh $(THROUGHPUT_TEST)/design.json $(THROUGHPUT_TEST)/bench +test=workload \
		| tee $(THROUGHPUT_TEST)/result.txt
	@awk '$$1 == "FIGURE" && $$2 == "fetch_cycles" { seen = 1; if ($$3 > 16) over = 1 } \
		END { \
			if (!seen) { print "the sustained run printed no fetch_cycles figure"; exit 1 } \
			if (!over) { print "the sustained run reads 16 cycles or less with a gather cycle lost in 500"; exit 1 } \
			print "the sustained run reads over 16 cycles with a gather cycle lost in 500, as it must" \
		}' $(THROUGHPUT_TEST)/result.txt
