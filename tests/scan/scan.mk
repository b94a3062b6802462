# Timed scan shift of the final netlists of A0 and B0 at SS and FF, with the
# delays of the routed design and the parasitics of the sign-off run. It reads
# sign-off's extraction, so the sign-off target runs it after the command.
# B0 keeps A0's chains, as the untimed run of B0 does.
SCAN_TIMED_CORNERS ?= SS FF
SCAN_TIMED_TEST := $(FLOW)/scan_timed_test

.PHONY: scan_timed scan_timed_a0 scan_timed_b0 scan_timed_test
scan_timed: scan_timed_a0 scan_timed_b0

scan_timed_a0:
	@for corner in $(SCAN_TIMED_CORNERS); do \
		tests/scan/run_timed.sh $(FLOW)/6_final.v $(SCAN_CHAINS) $(BUILD)/signoff/tcs/parasitics/$$corner.spef \
			$$corner $(FLOW)/scan_timed_$$corner || exit 1; \
	done

scan_timed_b0:
	@for corner in $(SCAN_TIMED_CORNERS); do \
		tests/scan/run_timed.sh $(B0_FLOW)/6_final.v $(SCAN_CHAINS) $(BUILD)/signoff/tcs_b0/parasitics/$$corner.spef \
			$$corner $(B0_FLOW)/scan_timed_$$corner || exit 1; \
	done

# The timed run must fail with one fault planted in a copy of A0's SDF at
# flop 100 of chain 5 or at its scan_out: a scan input wire past the period,
# setup and hold limits that the shift cannot meet, and a scan_out wire that
# settles after the output budget's valid point. Each runs on the SS delays,
# and the hold fault on the FF delays too. A setup or hold fault must fail at
# the flop that the bad SDF names.
scan_timed_test:
	@for run in SS:slow SS:setup SS:hold FF:hold SS:late; do \
		corner=$${run%%:*}; fault=$${run#*:}; \
		case $$corner in SS) values=MAXIMUM ;; FF) values=MINIMUM ;; esac; \
		work=$(SCAN_TIMED_TEST)/$${fault}_$$corner; rm -rf $$work; mkdir -p $$work; \
		$(PYTHON_EXE) tests/scan/bad_sdf.py $(FLOW)/scan_timed_$$corner/tcs.sdf $(SCAN_CHAINS) 5 100 $$fault $$work/bad.sdf \
			> $$work/fault.txt || exit 1; \
		cat $$work/fault.txt; \
		victim=$$(sed -n 's/^chain 5: [a-z]* fault at \(.*\), [0-9]* SDF entries changed$$/\1/p' $$work/fault.txt); \
		test -n "$$victim" || { echo "the bad SDF names no flop for the $$fault fault"; exit 1; }; \
		if tests/scan/run.sh $(FLOW)/scan_timed_$$corner/inputs/netlist.v $(SCAN_CHAINS) $$work $$work/bad.sdf \
			$(FLOW)/scan_timed_$$corner/arrivals.svh $$values > $$work/run.txt 2>&1; then \
			echo "the timed scan run passed the $$fault fault at $$corner"; exit 1; \
		fi; \
		case $$fault in \
			slow) grep -q '^SCAN FAIL chain 5 ' $$work/sim.log ;; \
			setup|hold) grep -q '^timing checks failed: [1-9]' $$work/sim.log && grep -qF "$$victim" $$work/sim.log ;; \
			late) grep -q '^SCAN FAIL chain 5 .* at the valid point' $$work/sim.log ;; \
		esac || { echo "the timed scan run failed on the $$fault fault at $$corner, but not where it was planted"; tail -n 5 $$work/run.txt; exit 1; }; \
		grep -m 1 '^SCAN FAIL' $$work/sim.log; grep '^timing checks failed' $$work/sim.log; \
		echo "the timed scan run fails on the $$fault fault at $$corner, as it must"; \
	done

# The bench must also fail when the bits it shifts never change, since then
# no flop takes a rise or a fall, both by the bits compared at scan_out and by
# the watch on every flop's output.
.PHONY: scan_toggle_test
scan_toggle_test:
	@mkdir -p $(FLOW)/scan_toggle_test
	sed 's/cycle < PAIRED_BITS ? cycle\[1\] : $$urandom_range(0, 1)/1'"'"'b0/' tests/scan/tcs_scan_tb.sv \
		> $(FLOW)/scan_toggle_test/tcs_scan_tb.sv
	@if cmp -s tests/scan/tcs_scan_tb.sv $(FLOW)/scan_toggle_test/tcs_scan_tb.sv; then \
		echo "the bit pattern was not found in tests/scan/tcs_scan_tb.sv"; exit 1; \
	fi
	@if SCAN_BENCH=$(FLOW)/scan_toggle_test/tcs_scan_tb.sv tests/scan/run.sh $(FLOW)/6_final.v $(SCAN_CHAINS) \
		$(FLOW)/scan_toggle_test > $(FLOW)/scan_toggle_test/run.txt 2>&1; then \
		echo "the scan simulation passed a shift of constant bits"; exit 1; \
	elif ! grep -q '^SCAN FAIL chain [0-9]*: 0 rises and 0 falls' $(FLOW)/scan_toggle_test/sim.log \
		|| ! grep -q '^SCAN FAIL [0-9]* of [0-9]* flops without both a rise and a fall' $(FLOW)/scan_toggle_test/sim.log; then \
		echo "the scan simulation failed on constant bits, but not for the missing rises and falls"; exit 1; \
	else \
		grep -m 1 '^SCAN FAIL chain' $(FLOW)/scan_toggle_test/sim.log; \
		grep '^SCAN FAIL [0-9]* of' $(FLOW)/scan_toggle_test/sim.log; \
		echo "the scan simulation fails on a shift of constant bits, as it must"; \
	fi
