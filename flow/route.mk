# Clock tree, routing and hand-off stages

# Results repeat exactly only at a fixed thread count, so these stages keep
# their own, whatever the placement stages use.
ROUTE_THREADS ?= 4

# Detailed routing starts only from a global route without overflow whose
# setup slack at SS is no worse than this, in ps.
ROUTE_SETUP_GATE ?= -30

PYTHON_EXE ?= python3

ROUTE_STAGES := $(FLOW)/4_1_cts.odb $(FLOW)/4_2_scan.odb $(FLOW)/4_cts.odb $(FLOW)/5_1_grt.odb $(FLOW)/5_2_route.odb \
	$(FLOW)/5_route.odb $(FLOW)/6_final.odb $(foreach stage,4 6,$(foreach corner,TT SS FF,\
	$(REPORTS)/$(stage)_clock_$(corner).figures))
$(ROUTE_STAGES): private THREADS := $(ROUTE_THREADS)

# one stage: $(call route_stage,NAME,SCRIPT) with IN the first prerequisite;
# its run time goes to the log folder's table, and a failed stage leaves no
# database behind
route_stage = IN=$< OUT=$@ /usr/bin/time -a -o $(LOGS)/times.txt -f "$(1) %e s %M kB" \
	$(call pnr_stage,$(2),$(LOGS)/$(1).log) > /dev/null \
	|| { tail -n 5 $(LOGS)/$(1).log; rm -f $@; exit 1; }

.PHONY: cts route final gds final_picture clock_report check_spares check_spares_test check_routed hold_cells hold_cells_test \
	b0a_reserve b0a_reserve_test
cts: $(FLOW)/4_cts.odb $(REPORTS)/4_clock_TT.figures $(REPORTS)/4_clock_SS.figures $(REPORTS)/4_clock_FF.figures
route: $(FLOW)/5_route.odb
final: $(FLOW)/6_final.odb clock_report check_spares check_routed hold_cells b0a_reserve
gds: $(FLOW)/6_final.gds
final_picture: $(FLOW)/6_final.png $(FLOW)/6_final_routed.png
clock_report: $(REPORTS)/6_clock_TT.figures $(REPORTS)/6_clock_SS.figures $(REPORTS)/6_clock_FF.figures
check_spares: $(REPORTS)/6_spares.figures
check_routed: $(REPORTS)/6_check.figures

# B0a's reserve
# A0 must keep this setup slack at SS on the paths that B0a rewires: into the
# pair check's two flags from the counters' next values, and from the flags
# into the check (Plan of tcs, section B0a).
B0A_RESERVE_PS := 100
b0a_reserve_check = awk -v least=$(B0A_RESERVE_PS) '$$1 == "setup_slack_b0a_paths_ss" { found = 1; value = $$2 } \
	END { if (!found || value !~ /^-?[0-9.]+$$/) { print "no figure setup_slack_b0a_paths_ss in $(1)"; exit 1 } \
	if (value + 0 < least) { print "B0a paths keep " value " ps at SS, under the reserve of " least " ps"; exit 1 } \
	print "B0a paths keep " value " ps at SS, reserve " least " ps" }' $(1)

b0a_reserve: $(FLOW)/6_final.odb
	@$(call b0a_reserve_check,$(FLOW)/6_final.figures)

# The check must fail on figures whose B0a paths keep 1 ps less than the
# reserve, and on figures without them.
b0a_reserve_test: $(FLOW)/6_final.odb
	@mkdir -p $(FLOW)/b0a_reserve_test
	grep -v '^setup_slack_b0a_paths_ss ' $(FLOW)/6_final.figures > $(FLOW)/b0a_reserve_test/missing.figures
	cp $(FLOW)/b0a_reserve_test/missing.figures $(FLOW)/b0a_reserve_test/short.figures
	echo "setup_slack_b0a_paths_ss $$(($(B0A_RESERVE_PS) - 1))" >> $(FLOW)/b0a_reserve_test/short.figures
	@for case in missing short; do \
		if $(call b0a_reserve_check,$(FLOW)/b0a_reserve_test/$$case.figures); then \
			echo "the reserve check passed the $$case figures"; exit 1; \
		fi; \
	done; echo "the reserve check fails on missing and short figures, as it must"

# Clock trees
$(FLOW)/4_1_cts.odb: $(FLOW)/3_place.odb $(call sums,$(LAYOUT_SETTINGS) flow/cts.tcl $(PLACE_SDC))
	$(call route_stage,4_1_cts,flow/cts.tcl)

# The chains again, in the order of the trees; the stage writes them beside its database.
$(FLOW)/4_2_scan.odb: $(FLOW)/4_1_cts.odb $(call sums,$(LAYOUT_SETTINGS) flow/scan_reorder.tcl flow/scan_procs.tcl)
	$(call route_stage,4_2_scan_reorder,flow/scan_reorder.tcl)

$(FLOW)/4_2_scan_chains.txt: $(FLOW)/4_2_scan.odb

$(FLOW)/4_cts.odb: $(FLOW)/4_2_scan.odb $(call sums,$(LAYOUT_SETTINGS) flow/cts_repair.tcl flow/route_procs.tcl $(PLACE_SDC))
	$(call route_stage,4_3_cts_repair,flow/cts_repair.tcl)
	@cat $(FLOW)/4_cts.figures

# skew, insertion and clock-pin slew at one corner; a miss fails the target
$(REPORTS)/4_clock_%.figures: $(FLOW)/4_cts.odb $(call sums,$(LAYOUT_SETTINGS) scripts/clock_report.tcl $(PLACE_SDC))
	@mkdir -p $(REPORTS)
	IN=$< OUT=$@ CORNER=$* $(call pnr_stage,scripts/clock_report.tcl,$(LOGS)/4_clock_$*.log) > /dev/null \
		|| { grep "^FAIL" $(LOGS)/4_clock_$*.log; rm -f $@; exit 1; }

# Routing
$(FLOW)/5_1_grt.odb: $(FLOW)/4_cts.odb $(call sums,$(LAYOUT_SETTINGS) flow/global_route.tcl flow/route_procs.tcl $(PLACE_SDC))
	$(call route_stage,5_1_global_route,flow/global_route.tcl)
	@cat $(FLOW)/5_1_grt.figures

$(FLOW)/5_2_route.odb: $(FLOW)/5_1_grt.odb $(call sums,$(LAYOUT_SETTINGS) flow/route.tcl flow/route_procs.tcl)
	@awk -v gate=$(ROUTE_SETUP_GATE) ' \
		$$1 == "overflow_gcells" && $$2 > 0 { print "global route overflows on " $$2 " gcells"; bad = 1 } \
		$$1 ~ /^setup_wns_.*_ss$$/ && $$2 != "none" && $$2 < gate { print $$1 " is " $$2 " ps, below " gate; bad = 1 } \
		END { exit bad }' $(FLOW)/5_1_grt.figures
	$(call route_stage,5_2_detailed_route,flow/route.tcl)

$(FLOW)/5_route.odb: $(FLOW)/5_2_route.odb $(call sums,$(LAYOUT_SETTINGS) flow/route_repair.tcl flow/route_procs.tcl $(PLACE_SDC))
	$(call route_stage,5_3_route_repair,flow/route_repair.tcl)

# Final database, DEF, netlist and parasitics
$(FLOW)/6_final.odb: $(FLOW)/5_route.odb $(call sums,$(LAYOUT_SETTINGS) flow/finish.tcl flow/route_procs.tcl $(PLACE_SDC))
	$(call route_stage,6_finish,flow/finish.tcl)
	@cat $(FLOW)/6_final.figures

$(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef: $(FLOW)/6_final.odb

$(REPORTS)/6_clock_%.figures: $(FLOW)/6_final.odb $(call sums,$(LAYOUT_SETTINGS) scripts/clock_report.tcl $(PLACE_SDC))
	@mkdir -p $(REPORTS)
	IN=$< OUT=$@ CORNER=$* SPEF=$(FLOW)/6_final.spef $(call pnr_stage,scripts/clock_report.tcl,$(LOGS)/6_clock_$*.log) > /dev/null \
		|| { grep "^FAIL" $(LOGS)/6_clock_$*.log; rm -f $@; exit 1; }

# Hold cells of the routed design by the endpoint class that they serve, at FF
hold_cells: $(REPORTS)/6_hold_cells_FF.figures
$(REPORTS)/6_hold_cells_%.figures: $(FLOW)/6_final.odb $(call sums,$(LAYOUT_SETTINGS) scripts/hold_cells.tcl $(PLACE_SDC))
	@mkdir -p $(REPORTS)
	IN=$< OUT=$@ CORNER=$* SPEF=$(FLOW)/6_final.spef \
		$(call pnr_stage,scripts/hold_cells.tcl,$(LOGS)/6_hold_cells_$*.log) > /dev/null \
		|| { grep "^FAIL\|ERROR" $(LOGS)/6_hold_cells_$*.log; rm -f $@; exit 1; }
	@sed -n '/^Hold cells at/,/^mean arrival of the fclk/p' $(LOGS)/6_hold_cells_$*.log

# The breakdown must fail where it cannot place a cell: the test leaves the
# output of one hold cell open in a copy of the final database.
hold_cells_test: $(FLOW)/6_final.odb
	@mkdir -p $(FLOW)/hold_test
	IN=$< OUT=$(FLOW)/hold_test/unhooked.odb \
		$(call pnr_stage,tests/hold_cells/unhook.tcl,$(FLOW)/hold_test/unhook.log) > /dev/null
	@if IN=$(FLOW)/hold_test/unhooked.odb OUT=$(FLOW)/hold_test/6_hold_cells_FF.figures CORNER=FF \
		SPEF=$(FLOW)/6_final.spef $(call pnr_stage,scripts/hold_cells.tcl,$(FLOW)/hold_test/hold_cells.log) \
		> /dev/null; then \
		echo "the breakdown passed a hold cell with its output open"; exit 1; \
	else \
		grep "^FAIL" $(FLOW)/hold_test/hold_cells.log; \
		echo "the breakdown fails on a hold cell with its output open, as it must"; \
	fi
	@if IN=$< OUT=$(FLOW)/hold_test/limit.figures CORNER=FF HOLD_CELL_LIMIT=100 \
		SPEF=$(FLOW)/6_final.spef $(call pnr_stage,scripts/hold_cells.tcl,$(FLOW)/hold_test/limit.log) \
		> /dev/null; then \
		echo "the breakdown passed a design over a budget of 100 hold cells"; exit 1; \
	else \
		grep "^FAIL.*budget" $(FLOW)/hold_test/limit.log; \
		echo "the breakdown fails over its hold-cell budget, as it must"; \
	fi

# The placed-design check again on the routed design: outline, SLVT share,
# keep-outs, pins, chains and spare share
$(REPORTS)/6_check.figures: $(FLOW)/6_final.def $(call sums,$(LAYOUT_SETTINGS) scripts/check_placed.py)
	@mkdir -p $(REPORTS)
	IN=$< OUT=$@ STAGE=routed $(OPENROAD) -python -no_init -no_splash -exit scripts/check_placed.py \
		> $(LOGS)/6_check.log 2>&1 || { grep -v "^\[\|^read\|^swig" $(LOGS)/6_check.log; rm -f $@; exit 1; }
	@grep -v "^\[\|^read\|^swig" $(LOGS)/6_check.log

# The check must fail on a die off its ratio and on cells turned SLVT: the
# test widens the die of one copy of the DEF by 0.864 um (16 sites, a ratio
# of 1.2452), and renames every RVT cell to its SLVT twin in another.
.PHONY: check_routed_test
check_routed_test: $(FLOW)/6_final.def
	@mkdir -p $(FLOW)/check_test
	awk '$$1 == "DIEAREA" { $$7 = $$7 + 864 } { print }' $< > $(FLOW)/check_test/wide.def
	@grep -q "^DIEAREA ( 0 0 ) ( 224640 " $(FLOW)/check_test/wide.def || { echo "the die of wide.def was not widened"; exit 1; }
	sed -E 's/ ([A-Za-z0-9]+)_ASAP7_75t_R / \1_ASAP7_75t_SL /' $< > $(FLOW)/check_test/slvt.def
	@for case in wide:aspect_ratio slvt:slvt_share_pct; do \
		name=$${case%%:*}; figure=$${case#*:}; \
		IN=$(FLOW)/check_test/$$name.def OUT=$(FLOW)/check_test/$$name.figures STAGE=routed \
			$(OPENROAD) -python -no_init -no_splash -exit scripts/check_placed.py > $(FLOW)/check_test/$$name.log 2>&1; \
		grep "^$$figure " $(FLOW)/check_test/$$name.log; \
		if grep -q "^$$figure .*FAIL" $(FLOW)/check_test/$$name.log; then \
			echo "the check fails on $$name.def, as it must"; \
		else \
			echo "the check did not find the fault in $$name.def"; exit 1; \
		fi; \
	done

# The clock report must fail on a design without clock trees: the test runs
# it on the placed database.
.PHONY: clock_report_test
clock_report_test: $(FLOW)/3_place.odb
	@mkdir -p $(FLOW)/clock_test
	@if IN=$< OUT=$(FLOW)/clock_test/3_clock_TT.figures CORNER=TT \
		$(call pnr_stage,scripts/clock_report.tcl,$(FLOW)/clock_test/3_clock_TT.log) > /dev/null; then \
		echo "the clock report passed a design without clock trees"; exit 1; \
	else \
		grep "^FAIL" $(FLOW)/clock_test/3_clock_TT.log; \
		echo "the clock report fails without clock trees, as it must"; \
	fi

# Spare cells on the routed design
$(REPORTS)/6_spares.figures: $(FLOW)/6_final.def $(call sums,$(LAYOUT_SETTINGS) scripts/check_spares.py)
	@mkdir -p $(REPORTS)
	IN=$< OUT=$@ $(OPENROAD) -python -no_init -no_splash -exit scripts/check_spares.py \
		> $(LOGS)/6_spares.log 2>&1 || { grep -v "^\[\|^read\|^swig" $(LOGS)/6_spares.log; rm -f $@; exit 1; }
	@grep -v "^\[\|^read\|^swig" $(LOGS)/6_spares.log

# The spare check must fail where one kind is missing from a region, and
# where too few spares are left. The tests rename, in copies of the DEF, the
# NAND2 spares of the first 50 clusters, and every spare of the clusters from
# 50 on, so that they count as no spares at all.
check_spares_test: $(FLOW)/6_final.def
	@mkdir -p $(FLOW)/spares_test
	sed -E 's/spare_c0([0-4][0-9])_nand2_/moved_c0\1_nand2_/g' $< > $(FLOW)/spares_test/thinned.def
	@IN=$(FLOW)/spares_test/thinned.def OUT=$(FLOW)/spares_test/thinned.figures \
		$(OPENROAD) -python -no_init -no_splash -exit scripts/check_spares.py > $(FLOW)/spares_test/thinned.log 2>&1; \
	grep "^spare_nand2" $(FLOW)/spares_test/thinned.log; \
	if grep -q "^spare_nand2_reach_um .*FAIL" $(FLOW)/spares_test/thinned.log; then \
		echo "the spare check fails on the thinned DEF, as it must"; \
	else \
		echo "the spare check did not find the gap in the thinned DEF"; exit 1; \
	fi
	sed -E 's/spare_c(0[5-9][0-9]|1[0-9][0-9])_/moved_c\1_/g' $< > $(FLOW)/spares_test/few.def
	@IN=$(FLOW)/spares_test/few.def OUT=$(FLOW)/spares_test/few.figures \
		$(OPENROAD) -python -no_init -no_splash -exit scripts/check_spares.py > $(FLOW)/spares_test/few.log 2>&1; \
	grep "^spare_share_pct" $(FLOW)/spares_test/few.log; \
	if grep -q "^spare_share_pct .*FAIL" $(FLOW)/spares_test/few.log; then \
		echo "the spare check fails with the clusters from 50 on renamed, as it must"; \
	else \
		echo "the spare check did not find the low share"; exit 1; \
	fi

# Equivalence of the final netlist with the RTL
.PHONY: equiv_final
equiv_final: $(FLOW)/equiv_final.pass
$(FLOW)/equiv_final.pass: $(FLOW)/6_final.v $(FLOW)/1_synth.v $(addprefix $(BUILD)/stamp/,$(addsuffix .sum,$(EQUIV_INPUTS)))
	@$(call equiv_job,final,$(FLOW)/6_final.v)
	touch $@

# GDS, streamed by KLayout
$(FLOW)/6_final.gds: $(FLOW)/6_final.def $(call sums,flow/gds.py)
	IN=$< OUT=$@ /usr/bin/time -a -o $(LOGS)/times.txt -f "6_gds %e s %M kB" \
		$(PYTHON_EXE) flow/gds.py > $(LOGS)/6_gds.log 2>&1 || { tail -n 5 $(LOGS)/6_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(LOGS)/6_gds.log

# Scan shift simulation through every chain, of the placed and the final
# netlist. The test bypasses one flop of chain 5 in a copy of the final
# netlist, and the simulation must fail on it.
.PHONY: scan_placed scan_final scan_test
STITCH_CHAINS := $(FLOW)/3_4_stitch_chains.txt
SCAN_CHAINS := $(FLOW)/4_2_scan_chains.txt

scan_placed: $(FLOW)/3_place.v
	tests/scan/run.sh $< $(STITCH_CHAINS) $(FLOW)/scan_placed

scan_final: $(FLOW)/6_final.v
	tests/scan/run.sh $< $(SCAN_CHAINS) $(FLOW)/scan_final

scan_test: $(FLOW)/6_final.v
	@mkdir -p $(FLOW)/scan_test
	$(PYTHON_EXE) tests/scan/break_chain.py $< $(SCAN_CHAINS) 5 100 $(FLOW)/scan_test/broken.v
	@if tests/scan/run.sh $(FLOW)/scan_test/broken.v $(SCAN_CHAINS) $(FLOW)/scan_test; then \
		echo "the scan simulation passed a chain with a flop bypassed"; exit 1; \
	else \
		echo "the scan simulation fails on the broken chain, as it must"; \
	fi

# Power and IR drop in scan shift, on the grid and SRAM figures of the
# release run, with the testbench's shift test as the workload, for A0 and for
# B0 on its own layout and sources. The test must pass on the final netlist
# from zeros and from ones, and fail on a copy whose scan_en is tied low, as
# it would be if the power run held it at 0.
.PHONY: shift_power shift_power_b0 shift_bench shift_test
shift_power: $(FLOW)/1_synth.v $(FLOW)/6_final.def $(FLOW)/6_final.gds
	signoff run signoff/tcs_shift.toml --only power,ir -j $(THREADS) --out $(BUILD)/so_shift_power

shift_power_b0: $(BUILD)/b0/sources.done $(BUILD)/b0/flow/1_synth.v $(BUILD)/b0/flow/6_final.def $(BUILD)/b0/flow/6_final.gds
	signoff run signoff/tcs_b0_shift.toml --only power,ir -j $(THREADS) --out $(BUILD)/so_shift_power_b0

shift_bench: $(FLOW)/6_final.v
	tests/shift/run.sh $< $(SCAN_CHAINS) $(FLOW)/shift_bench 0 1

shift_test: $(FLOW)/6_final.v
	@mkdir -p $(FLOW)/shift_test
	sed "s/\.A(scan_en)/.A(1'b0)/" $< > $(FLOW)/shift_test/held.v
	@if cmp -s $< $(FLOW)/shift_test/held.v; then \
		echo "no cell reads scan_en at the port in $<"; exit 1; \
	fi
	@if tests/shift/run.sh $(FLOW)/shift_test/held.v $(SCAN_CHAINS) $(FLOW)/shift_test 2; then \
		echo "the shift test passed a netlist with scan_en tied low"; exit 1; \
	elif ! grep -q 'BENCH FAIL .*scan_out follows scan_in at no delay' $(FLOW)/shift_test/shift_start2.log; then \
		echo "the shift test failed with scan_en tied low, but not on a chain"; exit 1; \
	else \
		echo "the shift test fails with scan_en tied low, as it must"; \
	fi

# Two pictures of the final layout: the floorplan (cells, SRAMs and pins) and
# the routed wires.
$(FLOW)/6_final.png: $(FLOW)/6_final.def $(call sums,flow/picture_floorplan.py)
	IN=$< OUT=$@ $(PYTHON_EXE) flow/picture_floorplan.py > $(LOGS)/6_picture.log 2>&1 \
		|| { tail -n 5 $(LOGS)/6_picture.log; rm -f $@; exit 1; }
	@tail -n 1 $(LOGS)/6_picture.log

$(FLOW)/6_final_routed.png: $(FLOW)/6_final.def $(call sums,$(LAYOUT_SETTINGS) flow/picture_final.tcl)
	IN=$< OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/picture_final.tcl \
		> $(LOGS)/6_picture_routed.log 2>&1 || { tail -n 20 $(LOGS)/6_picture_routed.log; exit 1; }

# Worst paths into and out of the SRAMs at SS and FF on the final database
.PHONY: sram_paths
sram_paths: $(FLOW)/6_final.odb
	@for corner in SS FF; do \
		IN=$< OUT=/dev/null CORNER=$$corner DB=$< SPEFF=$(FLOW)/6_final.spef \
			$(call pnr_stage,scripts/sram_paths.tcl,$(LOGS)/6_sram_paths_$$corner.log) | grep '^sram path' || exit 1; \
	done
