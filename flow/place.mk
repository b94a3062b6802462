# Placement stages

REPORTS := $(FLOW)/reports
PLACE_SDC := constraints/tcs.sdc

# OpenROAD proper draws the pictures and runs the placed-design check, from
# the DEF, since it cannot read the router's database.
OPENROAD ?= openroad

.PHONY: check_placed place_pictures place_checks
place: $(REPORTS)/3_place.figures place_pictures
check_placed: $(REPORTS)/3_check.figures
place_pictures: $(FLOW)/3_place.png

$(FLOW)/3_1_scan.odb: $(FLOW)/2_4_pdn.odb $(call sums,$(LAYOUT_SETTINGS) flow/scan_swap.tcl)
	IN=$< OUT=$@ $(call pnr_stage,flow/scan_swap.tcl,$(LOGS)/3_1_scan.log)

$(FLOW)/3_2_place_gp.odb: $(FLOW)/3_1_scan.odb $(call sums,$(LAYOUT_SETTINGS) flow/global_place.tcl $(PLACE_SDC))
	IN=$< OUT=$@ SDC=$(PLACE_SDC) $(call pnr_stage,flow/global_place.tcl,$(LOGS)/3_2_place_gp.log)

$(FLOW)/3_3_spares.odb: $(FLOW)/3_2_place_gp.odb $(call sums,$(LAYOUT_SETTINGS) flow/spares.tcl)
	IN=$< OUT=$@ $(call pnr_stage,flow/spares.tcl,$(LOGS)/3_3_spares.log)

# The stitch also writes the chains in order, beside its database.
$(FLOW)/3_4_stitch.odb: $(FLOW)/3_3_spares.odb $(call sums,$(LAYOUT_SETTINGS) flow/scan_stitch.tcl flow/scan_procs.tcl)
	IN=$< OUT=$@ $(call pnr_stage,flow/scan_stitch.tcl,$(LOGS)/3_4_stitch.log)

# The placed database comes with its DEF and its netlist for the equivalence check.
$(FLOW)/3_place.odb: $(FLOW)/3_4_stitch.odb $(call sums,$(LAYOUT_SETTINGS) flow/place_repair.tcl $(PLACE_SDC))
	IN=$< OUT=$@ SDC=$(PLACE_SDC) $(call pnr_stage,flow/place_repair.tcl,$(LOGS)/3_5_place.log)

$(FLOW)/3_place.def $(FLOW)/3_place.v: $(FLOW)/3_place.odb

# Checks that stop the flow: constraints in every mode (unconstrained
# endpoints and the like; every stage that reads the SDC also stops on a
# warning from it), and macros and supplies of the placed design.
CONSTRAINT_CHECKS := $(foreach mode,flow func shift,$(REPORTS)/3_constraints_$(mode).txt)
PLACE_CHECKS := $(CONSTRAINT_CHECKS) $(REPORTS)/3_layout.txt
place_checks: $(PLACE_CHECKS)

$(CONSTRAINT_CHECKS): $(REPORTS)/3_constraints_%.txt: $(FLOW)/3_place.odb $(call sums,$(LAYOUT_SETTINGS) flow/check_constraints.tcl $(PLACE_SDC))
	@mkdir -p $(REPORTS)
	IN=$< OUT=$@ SDC=$(PLACE_SDC) MODE=$* $(call pnr_stage,flow/check_constraints.tcl,$(LOGS)/3_constraints_$*.log) > /dev/null \
		|| { grep -h "ERROR\|^Warning" $(LOGS)/3_constraints_$*.log; exit 1; }

$(REPORTS)/3_layout.txt: $(FLOW)/3_place.odb $(call sums,$(LAYOUT_SETTINGS) flow/check_layout.tcl)
	@mkdir -p $(REPORTS)
	IN=$< OUT=$@ $(call pnr_stage,flow/check_layout.tcl,$(LOGS)/3_layout.log) > /dev/null \
		|| { grep -h "^fault\|ERROR" $(LOGS)/3_layout.log; exit 1; }

$(REPORTS)/3_place.figures: $(FLOW)/3_place.odb $(PLACE_CHECKS) $(call sums,$(LAYOUT_SETTINGS) flow/report_placed.tcl $(PLACE_SDC))
	@mkdir -p $(REPORTS)
	IN=$< OUT=$@ SDC=$(PLACE_SDC) $(call pnr_stage,flow/report_placed.tcl,$(LOGS)/3_6_report.log) > /dev/null
	@cat $@

$(REPORTS)/3_check.figures: $(FLOW)/3_place.def $(call sums,$(LAYOUT_SETTINGS) scripts/check_placed.py)
	@mkdir -p $(REPORTS)
	IN=$< OUT=$@ $(OPENROAD) -python -no_init -no_splash -exit scripts/check_placed.py \
		> $(LOGS)/3_check.log 2>&1 || { grep -v "^\[\|^read\|^swig" $(LOGS)/3_check.log; rm -f $@; exit 1; }
	@grep -v "^\[\|^read\|^swig" $(LOGS)/3_check.log

$(FLOW)/3_place.png: $(FLOW)/3_place.def $(call sums,$(LAYOUT_SETTINGS) flow/picture.tcl)
	IN=$< OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl \
		> $(LOGS)/3_picture.log 2>&1 || { tail -n 20 $(LOGS)/3_picture.log; exit 1; }
