# B0 respin: metal-only changes on A0's routed database

B0_FLOW := $(BUILD)/b0/flow
B0_RTL := $(addprefix $(B0_SOURCES)/,$(SYNTH_RTL))
ECO_PROCS := flow/eco_procs.tcl flow/route_procs.tcl

B0_STAGES := $(B0_FLOW)/6_1_b0a.odb $(B0_FLOW)/6_2_b0b.odb $(B0_FLOW)/6_3_revision.odb $(B0_FLOW)/6_final.odb
$(B0_STAGES): private THREADS := $(ROUTE_THREADS)
$(B0_STAGES): private LOGS := $(B0_FLOW)/logs

.PHONY: b0 b0_gds
b0: $(B0_FLOW)/6_final.odb
b0_gds: $(B0_FLOW)/6_final.gds

# Changes
# Each change reads the database before it, takes spare gates and routes only
# the nets it touched. A0's synthesized netlist tells B0b and the revision
# which pins a tie cell drove before layout gave some of them copies.
$(B0_FLOW)/6_1_b0a.odb: $(FLOW)/6_final.odb $(call sums,$(LAYOUT_SETTINGS) flow/eco_b0a.tcl $(ECO_PROCS) $(PLACE_SDC))
	@mkdir -p $(B0_FLOW)/logs
	$(call route_stage,6_1_b0a,flow/eco_b0a.tcl)
	@grep -h "^spare_gates\|^nets_touched\|^other_nets_rerouted\|^setup_slack_issue_loop_ss\|_flags_" $(B0_FLOW)/6_1_b0a.figures

$(B0_FLOW)/6_2_b0b.odb: $(B0_FLOW)/6_1_b0a.odb $(FLOW)/1_synth.v $(call sums,$(LAYOUT_SETTINGS) flow/eco_b0b.tcl $(ECO_PROCS) $(PLACE_SDC))
	SYNTH_NETLIST=$(FLOW)/1_synth.v $(call route_stage,6_2_b0b,flow/eco_b0b.tcl)
	@grep -h "^spare_gates\|^nets_touched\|^other_nets_rerouted" $(B0_FLOW)/6_2_b0b.figures

$(B0_FLOW)/6_3_revision.odb: $(B0_FLOW)/6_2_b0b.odb $(FLOW)/1_synth.v $(call sums,$(LAYOUT_SETTINGS) flow/eco_revision.tcl $(ECO_PROCS) $(PLACE_SDC))
	SYNTH_NETLIST=$(FLOW)/1_synth.v $(call route_stage,6_3_revision,flow/eco_revision.tcl)
	@grep -h "^spare_gates\|^nets_touched\|^other_nets_rerouted" $(B0_FLOW)/6_3_revision.figures

# Final database, DEF, netlist, parasitics and GDS, by A0's own scripts
$(B0_FLOW)/6_final.odb: $(B0_FLOW)/6_3_revision.odb $(call sums,$(LAYOUT_SETTINGS) flow/finish.tcl flow/route_procs.tcl $(PLACE_SDC))
	$(call route_stage,6_finish,flow/finish.tcl)
	@cat $(B0_FLOW)/6_final.figures

$(B0_FLOW)/6_final.def $(B0_FLOW)/6_final.v $(B0_FLOW)/6_final.spef: $(B0_FLOW)/6_final.odb

$(B0_FLOW)/6_final.gds: $(B0_FLOW)/6_final.def $(call sums,flow/gds.py)
	IN=$< OUT=$@ /usr/bin/time -a -o $(B0_FLOW)/logs/times.txt -f "6_gds %e s %M kB" \
		$(PYTHON_EXE) flow/gds.py > $(B0_FLOW)/logs/6_gds.log 2>&1 || { tail -n 5 $(B0_FLOW)/logs/6_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(B0_FLOW)/logs/6_gds.log

# Synthesis of the patched RTL
# B0's layout is not built from it. It is the synthesized netlist that
# sign-off compares B0's final netlist with, and its stages guide the
# equivalence check.
.PHONY: b0_synth
b0_synth: $(B0_FLOW)/1_synth.v
$(B0_FLOW)/1_synth.v: $(BUILD)/b0/sources.done $(call sums,tools/synth.tcl $(SYNTH_SDC))
	$(call synth_job,$(B0_FLOW),$(B0_RTL))
	@cat $(B0_FLOW)/reports/synth_vt.txt

# Equivalence of B0's final netlist with the patched RTL
# The two flag registers of B0a and the flag register of B0b are spare flops,
# which the check pairs with the registers of the patched RTL by the names
# that synthesis gave those registers.
.PHONY: equiv_b0
equiv_b0: $(B0_FLOW)/equiv_final.pass
$(B0_FLOW)/equiv_final.pass: private FLOW := $(B0_FLOW)
$(B0_FLOW)/equiv_final.pass: private SYNTH_RTL := $(B0_RTL)
$(B0_FLOW)/equiv_final.pass: private EQUIV_RENAMES := u_issue.credit_two_next=u_issue.credit_two_q \
	u_issue.tag_two_next=u_issue.tag_two_q u_config.spurious_next=u_config.spurious_q
$(B0_FLOW)/equiv_final.pass: $(B0_FLOW)/6_final.v $(B0_FLOW)/1_synth.v \
	$(call sums,tools/equiv.yaml tools/drop_ports.py tools/rename_register.py)
	@$(call equiv_job,final,$(B0_FLOW)/6_final.v)
	touch $@

# Scan shift simulation through every chain of B0's final netlist. The
# changes keep every chain as A0 stitched it.
.PHONY: scan_b0
scan_b0: $(B0_FLOW)/6_final.v
	tests/scan/run.sh $< $(SCAN_CHAINS) $(B0_FLOW)/scan_final

# XOR of B0's GDS against A0's on every layer through M1. The test must see
# it fail on copies of B0's GDS with one cell moved by a site, with one M1
# rail moved, and without the LVT layer.
.PHONY: xor_b0 xor_test
xor_b0: $(B0_FLOW)/xor.txt
$(B0_FLOW)/xor.txt: $(FLOW)/6_final.gds $(B0_FLOW)/6_final.gds $(call sums,scripts/xor_gds.py)
	$(PYTHON_EXE) scripts/xor_gds.py $(FLOW)/6_final.gds $(B0_FLOW)/6_final.gds $@.new > $(B0_FLOW)/logs/xor.log 2>&1 \
		|| { grep "FAIL" $(B0_FLOW)/logs/xor.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@tail -n 1 $@

xor_test: $(FLOW)/6_final.gds $(B0_FLOW)/6_final.gds
	@mkdir -p $(B0_FLOW)/xor_test
	@for fault in moved m1 no_layer; do \
		$(PYTHON_EXE) tests/xor/bad_gds.py $(B0_FLOW)/6_final.gds $(B0_FLOW)/xor_test/$$fault.gds $$fault || exit 1; \
		if $(PYTHON_EXE) scripts/xor_gds.py $(FLOW)/6_final.gds $(B0_FLOW)/xor_test/$$fault.gds \
			$(B0_FLOW)/xor_test/$$fault.txt > $(B0_FLOW)/xor_test/$$fault.log 2>&1; then \
			echo "the XOR passed the copy with the fault $$fault"; exit 1; \
		fi; \
		grep -m 3 "^FAIL" $(B0_FLOW)/xor_test/$$fault.log; \
		echo "the XOR fails on the fault $$fault, as it must"; \
	done

# Spare cells that each change took, and those left with their reach. The
# summary is committed in runs/.
.PHONY: spares_b0
spares_b0: $(B0_FLOW)/spares.txt
$(B0_FLOW)/spares.txt: $(FLOW)/6_final.def $(B0_FLOW)/6_final.odb $(call sums,scripts/spare_list.py)
	COMMIT=$$(git rev-parse --short HEAD) $(PYTHON_EXE) scripts/spare_list.py $(FLOW)/6_final.def b0a=$(B0_FLOW)/6_1_b0a.def \
		b0b=$(B0_FLOW)/6_2_b0b.def revision=$(B0_FLOW)/6_3_revision.def $@ runs/b0_spares.txt

# B0's shapes on M1, V1 vias included, against A0's, each sorted by the pin
# that it lands on
.PHONY: m1_b0
m1_b0: $(B0_FLOW)/m1_changes.txt
$(B0_FLOW)/m1_changes.txt: $(FLOW)/6_final.def $(B0_FLOW)/6_final.def $(call sums,scripts/m1_changes.py)
	$(PYTHON_EXE) scripts/m1_changes.py $(FLOW)/6_final.def $(B0_FLOW)/6_final.def \
		$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --report $@

# The sort must fail where it cannot read B0's DEF: the test cuts a copy
# short in the middle of its nets.
.PHONY: m1_b0_test
m1_b0_test: $(FLOW)/6_final.def $(B0_FLOW)/6_final.def
	@mkdir -p $(B0_FLOW)/m1_test
	head -c $$(( $$(stat -c %s $(B0_FLOW)/6_final.def) * 9 / 10 )) $(B0_FLOW)/6_final.def > $(B0_FLOW)/m1_test/cut.def
	@if $(PYTHON_EXE) scripts/m1_changes.py $(FLOW)/6_final.def $(B0_FLOW)/m1_test/cut.def \
		$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--report $(B0_FLOW)/m1_test/report.txt > $(B0_FLOW)/m1_test/log.txt 2>&1; then \
		echo "the M1 sort passed a DEF cut short"; exit 1; \
	else \
		tail -n 1 $(B0_FLOW)/m1_test/log.txt; \
		echo "the M1 sort fails on a DEF cut short, as it must"; \
	fi
