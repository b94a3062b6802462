# The last_word run at the smallest, planned and largest wavefront slot
# counts, in A0 and in B0. The slot count is fixed when the testbench is
# built, so each count and revision builds in its own folder.
LAST_WORD := $(BUILD)/last_word
LAST_WORD_SLOTS := 24 32 48

.PHONY: last_word
last_word: b0_sources
	@status=0; \
	for slots in $(LAST_WORD_SLOTS); do \
		for revision in a0 b0; do \
			design=design.json; \
			[ $$revision = a0 ] || design=$(B0_SOURCES)/design.json; \
			out=$(LAST_WORD)/$${revision}_$$slots; \
			echo "$$revision at $$slots slots"; \
			BENCH_PARAMETERS=WAVE_SLOTS=$$slots tests/bench/run.sh $$design $$out +test=last_word || status=1; \
			grep -h '^last word beat at' $$out/test-last_word.log || true; \
		done; \
	done; \
	exit $$status

# The same runs must fail on two bad copies of the intake: one whose ready
# leaves the last word beat of the clause in the last free slot waiting for a
# wake, as the intake did before it took that beat, and one whose ready lets a
# header in behind that beat.
LAST_WORD_TEST := $(BUILD)/last_word_test
LAST_WORD_BAD := ready_without_last_word header_in_full_slots

.PHONY: last_word_test
last_word_test: b0_sources
	rm -rf $(LAST_WORD_TEST)
	@status=0; \
	for bad in $(LAST_WORD_BAD); do \
		case $$bad in \
			ready_without_last_word) expect='the last word beat of a clause in the last free slot waited';; \
			*) expect='clause header taken with all';; \
		esac; \
		for revision in a0 b0; do \
			source=.; \
			[ $$revision = a0 ] || source=$(B0_SOURCES); \
			copy=$(LAST_WORD_TEST)/$$bad/$$revision; \
			mkdir -p $$copy; \
			cp -r $$source/rtl $$copy/; \
			if ! patch -d $$copy -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - \
					< tests/last_word/$$bad.patch > $$copy/patch.log \
					|| cmp -s $$source/rtl/tcs_intake.sv $$copy/rtl/tcs_intake.sv; then \
				cat $$copy/patch.log; echo "tests/last_word/$$bad.patch does not apply to the $$revision intake"; exit 1; \
			fi; \
			if [ $$revision = a0 ]; then \
				sed -E 's#"rtl/#"'$$copy'/rtl/#' design.json > $$copy/design.json; \
			else \
				sed -E 's#"$(B0_SOURCES)/rtl/#"'$$copy'/rtl/#' $(B0_SOURCES)/design.json > $$copy/design.json; \
			fi; \
			grep -q '"'$$copy'/rtl/tcs_intake.sv"' $$copy/design.json || \
				{ echo "design.json of the $$revision copy does not name the copied RTL"; exit 1; }; \
			for slots in $(LAST_WORD_SLOTS); do \
				out=$$copy/bench_$$slots; \
				if BENCH_PARAMETERS=WAVE_SLOTS=$$slots tests/bench/run.sh $$copy/design.json $$out +test=last_word \
						> $$copy/result_$$slots.txt 2>&1; then \
					echo "$$bad, $$revision at $$slots slots: the last_word run passed"; status=1; \
				elif ! grep -q "^BENCH FAIL.*$$expect" $$out/test-last_word.log; then \
					echo "$$bad, $$revision at $$slots slots: the last_word run failed, but not with: $$expect"; \
					cat $$copy/result_$$slots.txt; status=1; \
				else \
					echo "$$bad, $$revision at $$slots slots: $$(grep -m 1 '^BENCH FAIL' $$out/test-last_word.log)"; \
				fi; \
			done; \
		done; \
	done; \
	if [ $$status -eq 0 ]; then \
		echo "the last_word run fails on both bad intakes in A0 and B0 at $(LAST_WORD_SLOTS) slots, as it must"; \
	fi; \
	exit $$status
