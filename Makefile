# perovskite-tcs: block tcs

BUILD   ?= build
THREADS ?= 8
FLOW    := $(BUILD)/flow

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: all FORCE
all: place

# Content stamps: a stage is redone when the content of an input changes,
# not its date, since the checkout is laid anew while build/ is kept.
STAMPS := $(BUILD)/stamp
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
sums = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))

# Layout stages
# Each stage reads the database before it (IN) and saves its own (OUT), with
# a DEF beside it; flow/settings.tcl holds what all of them share.
LOGS := $(FLOW)/logs
LAYOUT_SETTINGS := flow/settings.tcl

.PHONY: floorplan pins tapcell pdn place
floorplan: $(FLOW)/2_1_floorplan.odb
pins: $(FLOW)/2_2_pins.odb
tapcell: $(FLOW)/2_3_tapcell.odb
pdn: $(FLOW)/2_4_pdn.odb

$(FLOW)/2_1_floorplan.odb: $(FLOW)/1_synth.v $(call sums,$(LAYOUT_SETTINGS) flow/floorplan.tcl)
	@mkdir -p $(LOGS)
	IN=$< OUT=$@ $(call pnr_stage,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

# The pin stage also rewrites the pin order table, which is committed.
$(FLOW)/2_2_pins.odb: $(FLOW)/2_1_floorplan.odb $(call sums,$(LAYOUT_SETTINGS) flow/pins.tcl)
	IN=$< OUT=$@ PIN_TABLE=doc/pin_order.csv $(call pnr_stage,flow/pins.tcl,$(LOGS)/2_2_pins.log)

$(FLOW)/2_3_tapcell.odb: $(FLOW)/2_2_pins.odb $(call sums,$(LAYOUT_SETTINGS) flow/tapcell.tcl)
	IN=$< OUT=$@ $(call pnr_stage,flow/tapcell.tcl,$(LOGS)/2_3_tapcell.log)

$(FLOW)/2_4_pdn.odb: $(FLOW)/2_3_tapcell.odb $(call sums,$(LAYOUT_SETTINGS) flow/pdn.tcl)
	IN=$< OUT=$@ $(call pnr_stage,flow/pdn.tcl,$(LOGS)/2_4_pdn.log)

# Placement
# flow/place.mk adds its own stages, from scan swap to placed timing, to place.
place: $(FLOW)/2_4_pdn.odb
include flow/place.mk
include flow/route.mk
include tests/throughput/throughput.mk
include tests/formal/formal.mk
include eco/eco.mk
include tests/b0/b0.mk
include tests/bench/f10.mk
include tests/last_word/last_word.mk
include flow/views.mk
include flow/eco.mk
include tests/scan/scan.mk

# Speed grades
# The design description of the 900 MHz grade is design.json with sclk at that
# grade's period, taken from the constraints' speed-grade table; B0's comes
# from the design description of its sources alike.
$(BUILD)/design_900.json: design.json $(call sums,constraints/tcs.sdc scripts/grade_design.py)
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py $< 900 $@

$(BUILD)/b0/src/design_900.json: $(BUILD)/b0/sources.done $(call sums,constraints/tcs.sdc scripts/grade_design.py)
	python3 scripts/grade_design.py $(BUILD)/b0/src/design.json 900 $@

.PHONY: grades
grades: $(BUILD)/design_900.json $(BUILD)/b0/src/design_900.json

# Protocol models, outside CI
.PHONY: model
model:
	@if [ -f model/murphi/Makefile ]; then \
		$(MAKE) -C model/murphi; \
	else \
		echo "model/murphi/Makefile is missing, so no protocol model was checked" >&2; \
		exit 1; \
	fi

# Sign-off
# Both revisions to GDS, A0 by the flow and B0 by its metal-only stages on
# A0's routed database, with the hand-off views, the project's own checks and
# their tests on bad inputs, then the command on each revision at each speed
# grade, and, for power and IR drop alone, on each revision in scan shift.
# The two grades of a revision run side by side, since each run spends half
# its time in one single-threaded constraint audit. Four side by side ran out
# of memory: each run holds up to 9 GB of its own. Each run goes ahead even
# when one before it fails, so that one pass shows them all. The timed scan
# shift reads the parasitics that the command extracts, so it runs last.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 7
SIGNOFF_REVISIONS := tcs tcs_b0

.PHONY: signoff
signoff: place check_placed final gds equiv_final views_a0 scan_final shift_bench \
		b0 b0_gds equiv_b0 xor_b0 scan_b0 spares_b0 m1_b0 views_b0 grades
	$(MAKE) scan_test scan_toggle_test shift_test check_routed_test check_spares_test clock_report_test \
		xcheck_test xcheck_idle_test xcheck_queue_test xcheck_ring_test xcheck_waiting_test \
		xcheck_ring_reach xcheck_ring_reach_test f10_test throughput_test b0_bench_test \
		hold_cells_test view_sdc_test xor_test m1_b0_test b0a_reserve_test b0_bench \
		last_word last_word_test
	tests/xcheck/run.sh
	status=0; \
	for revision in $(SIGNOFF_REVISIONS); do \
		runs=""; \
		for config in $$revision $${revision}_900; do \
			signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$$config.log 2>&1 & \
			runs="$$runs $$!"; \
		done; \
		for run in $$runs; do wait $$run || status=1; done; \
		for config in $$revision $${revision}_900; do grep -v '^  *note:' $(BUILD)/signoff_$$config.log; done; \
	done; \
	$(MAKE) shift_power || status=1; \
	$(MAKE) shift_power_b0 || status=1; \
	$(MAKE) scan_timed scan_timed_test || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(FLOW) $(STAMPS)

# SRAM enable activity in the workload run, with the clock-pin power that
# gating each macro saves
.PHONY: sram_activity
sram_activity:
	tests/power/run.sh $(BUILD)/activity

# Landing checks, as CI runs them
.PHONY: ci
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/ci.sh

# The four-state check must fail on RTL that leaves the wake valid register
# without its reset value.
.PHONY: xcheck_test
xcheck_test:
	@mkdir -p $(BUILD)/xcheck_test/rtl
	sed '/^      wake_valid_q <= 1.b0;$$/d' rtl/tcs_slots.sv > $(BUILD)/xcheck_test/rtl/tcs_slots.sv
	@if cmp -s rtl/tcs_slots.sv $(BUILD)/xcheck_test/rtl/tcs_slots.sv; then \
		echo "the wake valid reset was not found in rtl/tcs_slots.sv"; exit 1; \
	fi
	@if tests/xcheck/run.sh $(BUILD)/xcheck_test/rtl; then \
		echo "the four-state check passed RTL without the wake valid reset"; exit 1; \
	else \
		echo "the four-state check fails without the wake valid reset, as it must"; \
	fi

# The four-state check must also fail on RTL whose fetch-word capture reads
# the bank that was not read in that cycle: the macro of that bank saw no
# clock edge, and the bench makes its read data unknown as an ungated macro's
# model did.
.PHONY: xcheck_idle_test
xcheck_idle_test:
	@mkdir -p $(BUILD)/xcheck_test/rtl
	sed 's/^  assign captured_word = capture_bank_q ? fetch_data\[1\] : fetch_data\[0\];$$/  assign captured_word = capture_bank_q ? fetch_data[0] : fetch_data[1];/' \
		rtl/tcs_slots.sv > $(BUILD)/xcheck_test/rtl/tcs_slots.sv
	@if cmp -s rtl/tcs_slots.sv $(BUILD)/xcheck_test/rtl/tcs_slots.sv; then \
		echo "the fetch-word capture was not found in rtl/tcs_slots.sv"; exit 1; \
	fi
	@if tests/xcheck/run.sh $(BUILD)/xcheck_test/rtl; then \
		echo "the four-state check passed RTL that reads the idle fetch bank"; exit 1; \
	elif ! grep -q '^XCHECK FAIL at sclk cycle' $(BUILD)/xcheck_test/sim.log; then \
		echo "the four-state check failed on RTL that reads the idle fetch bank, but saw no unknown control output"; exit 1; \
	else \
		echo "the four-state check fails on RTL that reads the idle fetch bank, as it must"; \
	fi

# The same check on the other groups' bad inputs, each reached by the long lap
# of the four-state bench. Write-back takes the descriptor from its macro while
# the queued copy is what it must use, so the macro was not read in that cycle.
.PHONY: xcheck_queue_test
xcheck_queue_test:
	@mkdir -p $(BUILD)/xcheck_queue_test/rtl
	sed 's/^  assign desc = read_queued_q ? read_desc_q : desc_read_data;$$/  assign desc = desc_read_data;/' \
		rtl/tcs_writeback.sv > $(BUILD)/xcheck_queue_test/rtl/tcs_writeback.sv
	@if cmp -s rtl/tcs_writeback.sv $(BUILD)/xcheck_queue_test/rtl/tcs_writeback.sv; then \
		echo "the descriptor select was not found in rtl/tcs_writeback.sv"; exit 1; \
	fi
	@if tests/xcheck/run.sh $(BUILD)/xcheck_queue_test/rtl; then \
		echo "the four-state check passed RTL that takes a queued descriptor from the macro"; exit 1; \
	elif ! grep -q '^XCHECK FAIL at sclk cycle' $(BUILD)/xcheck_queue_test/sim.log; then \
		echo "the four-state check failed on RTL that takes a queued descriptor from the macro, but saw no unknown output"; exit 1; \
	else \
		echo "the four-state check fails on RTL that takes a queued descriptor from the macro, as it must"; \
	fi

# A ring row buffer loads the ring's read data in a cycle without a ring read.
.PHONY: xcheck_ring_test
xcheck_ring_test:
	@mkdir -p $(BUILD)/xcheck_ring_test/rtl
	sed "s/^        if (read_valid_q && read_stream_q == 1'(st) && read_buffer_q == 1'(b)) begin$$/        if (read_stream_q == 1'(st) \&\& read_buffer_q == 1'(b)) begin/" \
		rtl/tcs_return.sv > $(BUILD)/xcheck_ring_test/rtl/tcs_return.sv
	@if cmp -s rtl/tcs_return.sv $(BUILD)/xcheck_ring_test/rtl/tcs_return.sv; then \
		echo "the row buffer load was not found in rtl/tcs_return.sv"; exit 1; \
	fi
	@if tests/xcheck/run.sh $(BUILD)/xcheck_ring_test/rtl; then \
		echo "the four-state check passed RTL that loads a ring row without a read"; exit 1; \
	elif ! grep -q '^XCHECK FAIL at sclk cycle' $(BUILD)/xcheck_ring_test/sim.log; then \
		echo "the four-state check failed on RTL that loads a ring row without a read, but saw no unknown output"; exit 1; \
	else \
		echo "the four-state check fails on RTL that loads a ring row without a read, as it must"; \
	fi

# A ring lookup takes the ring's read data without a read in flight. This test
# fails: the bench passes this RTL, because no lookup ever falls through to the
# ring's read data without a read, as the bench's ring lookup count and
# xcheck_ring_reach show (Plan of tcs, section SRAM clocks). It is not in the
# sign-off list.
.PHONY: xcheck_ring_lookup_test
xcheck_ring_lookup_test:
	@mkdir -p $(BUILD)/xcheck_ring_lookup_test/rtl
	sed "s/^      end else if (read_valid_q && read_stream_q == 1'(st) && read_row_q == row) begin$$/      end else if (read_stream_q == 1'(st) \&\& read_row_q == row) begin/" \
		rtl/tcs_return.sv > $(BUILD)/xcheck_ring_lookup_test/rtl/tcs_return.sv
	@if cmp -s rtl/tcs_return.sv $(BUILD)/xcheck_ring_lookup_test/rtl/tcs_return.sv; then \
		echo "the ring lookup was not found in rtl/tcs_return.sv"; exit 1; \
	fi
	@if tests/xcheck/run.sh $(BUILD)/xcheck_ring_lookup_test/rtl; then \
		echo "the four-state check passed RTL whose ring lookup takes read data without a read"; exit 1; \
	elif ! grep -q '^XCHECK FAIL at sclk cycle' $(BUILD)/xcheck_ring_lookup_test/sim.log; then \
		echo "the four-state check failed on RTL whose ring lookup takes read data without a read, but saw no unknown output"; exit 1; \
	else \
		echo "the four-state check fails on RTL whose ring lookup takes read data without a read, as it must"; \
	fi

# The return unit alone under random traffic, a million cycles with the ring
# port swept from idle to full: no ring lookup may need the ring's read data
# without a read, and no output of the unit may be unknown.
.PHONY: xcheck_ring_reach
xcheck_ring_reach:
	tests/xcheck/ring_reach.sh

# The same run must fail on RTL whose ring row buffer loads read data without
# a read.
.PHONY: xcheck_ring_reach_test
xcheck_ring_reach_test:
	@mkdir -p $(BUILD)/xcheck_ring_reach_test/rtl
	sed "s/^        if (read_valid_q && read_stream_q == 1'(st) && read_buffer_q == 1'(b)) begin$$/        if (read_stream_q == 1'(st) \&\& read_buffer_q == 1'(b)) begin/" \
		rtl/tcs_return.sv > $(BUILD)/xcheck_ring_reach_test/rtl/tcs_return.sv
	@if cmp -s rtl/tcs_return.sv $(BUILD)/xcheck_ring_reach_test/rtl/tcs_return.sv; then \
		echo "the row buffer load was not found in rtl/tcs_return.sv"; exit 1; \
	fi
	@if tests/xcheck/ring_reach.sh $(BUILD)/xcheck_ring_reach_test/rtl; then \
		echo "the ring reach check passed RTL that loads a ring row without a read"; exit 1; \
	elif ! grep -q '^RING FAIL at cycle' $(BUILD)/xcheck_ring_reach_test/sim.log; then \
		echo "the ring reach check failed on RTL that loads a ring row without a read, but saw no unknown output"; exit 1; \
	else \
		echo "the ring reach check fails on RTL that loads a ring row without a read, as it must"; \
	fi

# The write buffer's head loads return data while a beat waits behind it, and
# the return macros were not read in that cycle.
.PHONY: xcheck_waiting_test
xcheck_waiting_test:
	@mkdir -p $(BUILD)/xcheck_waiting_test/rtl
	sed 's/^      head_data_q <= behind_valid_q ? behind_data_q : placed\[128 \* t +: 128\];$$/      head_data_q <= placed[128 * t +: 128];/' \
		rtl/tcs_writeback.sv > $(BUILD)/xcheck_waiting_test/rtl/tcs_writeback.sv
	@if cmp -s rtl/tcs_writeback.sv $(BUILD)/xcheck_waiting_test/rtl/tcs_writeback.sv; then \
		echo "the head data load was not found in rtl/tcs_writeback.sv"; exit 1; \
	fi
	@if tests/xcheck/run.sh $(BUILD)/xcheck_waiting_test/rtl; then \
		echo "the four-state check passed RTL whose head takes return data over the waiting beat"; exit 1; \
	elif ! grep -q '^XCHECK FAIL at sclk cycle' $(BUILD)/xcheck_waiting_test/sim.log; then \
		echo "the four-state check failed on RTL whose head takes return data over the waiting beat, but saw no unknown output"; exit 1; \
	else \
		echo "the four-state check fails on RTL whose head takes return data over the waiting beat, as it must"; \
	fi
