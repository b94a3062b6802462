# Hand-off views, one folder for each revision

# A0 comes from this flow and B0, the metal-only respin, from its own folder
# beside it. make views builds A0, and B0 too once its database is there.
B0_FLOW := $(BUILD)/b0/flow
VIEW_CORNERS := SS TT FF
VIEW_GRADES := 800 900

.PHONY: views views_a0 views_b0 view_set view_sdc_test

# B0 follows A0 rather than running beside it, because both sub-makes refresh
# the same content stamps, and under make -j they once raced on one.
views: views_a0
	$(if $(wildcard $(B0_FLOW)/6_final.odb),$(MAKE) views_b0)

views_a0: $(FLOW)/6_final.odb $(FLOW)/6_final.spef $(FLOW)/6_final.v $(FLOW)/6_final.gds $(SCAN_CHAINS)
	$(MAKE) view_set REVISION=a0 VIEW_SOURCE=$(FLOW)

views_b0:
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds; do \
		test -f $(B0_FLOW)/$$file || { echo "B0 has no $(B0_FLOW)/$$file, so its views cannot be built"; exit 1; }; \
	done
	$(MAKE) view_set REVISION=b0 VIEW_SOURCE=$(B0_FLOW)

# One revision: REVISION names it and VIEW_SOURCE is its flow folder. The
# views go to VIEW_DIR, and the logs and the SDC checks to VIEW_WORK.
REVISION ?= a0
VIEW_SOURCE ?= $(FLOW)
VIEW_DIR := $(BUILD)/views/$(REVISION)
VIEW_WORK := $(BUILD)/views_work/$(REVISION)

# Files name their speed grade and corner (tcs_900_SS.lib, tcs_func_900_SS.sdc).
# Scan shift runs both clocks at 100 MHz in either grade, so the constraints
# give the same shift SDC for both: it is written once for each corner, without
# a grade in its name, and checked against the flow's SDC at every grade.
VIEW_LIBS := $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),tcs_$(grade)_$(corner).lib))
VIEW_SDCS := $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),tcs_func_$(grade)_$(corner).sdc)) \
	$(foreach corner,$(VIEW_CORNERS),tcs_shift_$(corner).sdc)

# Mode, grade and corner of a file's stem (func_900_SS, shift_SS, 900_SS)
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))
view_grades = $(or $(filter $(VIEW_GRADES),$(subst _, ,$(1))),$(VIEW_GRADES))

# A metal-only respin keeps every flop and chain, so B0 takes A0's chain list
# unless its folder holds one of its own. A revision's folder may also hold
# spares.txt, the spare cells that its changes use and leave.
VIEW_CHAINS := $(firstword $(wildcard $(VIEW_SOURCE)/4_2_scan_chains.txt) $(SCAN_CHAINS))
VIEW_SPARES := $(wildcard $(VIEW_SOURCE)/spares.txt)

view_set: $(addprefix $(VIEW_DIR)/,tcs.gds tcs.lef tcs.v tcs.spef pin_order.csv scan_chains.txt \
	$(VIEW_LIBS) $(VIEW_SDCS) $(if $(VIEW_SPARES),spares.txt)) \
	$(patsubst %.sdc,$(VIEW_WORK)/%.checked,$(VIEW_SDCS))

$(VIEW_DIR)/tcs.lef: $(VIEW_SOURCE)/6_final.odb $(call sums,$(LAYOUT_SETTINGS) flow/abstract.tcl)
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	IN=$< OUT=$@ $(call pnr_stage,flow/abstract.tcl,$(VIEW_WORK)/abstract.log) > /dev/null \
		|| { tail -n 5 $(VIEW_WORK)/abstract.log; rm -f $@; exit 1; }

# Liberty of each grade at each corner, in a session of its own
$(VIEW_DIR)/tcs_%.lib: $(VIEW_SOURCE)/6_final.odb $(VIEW_SOURCE)/6_final.spef \
		$(call sums,$(LAYOUT_SETTINGS) flow/views.tcl $(PLACE_SDC))
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	IN=$< OUT=$@ CORNER=$(call view_corner,$*) TCS_GRADE=$(call view_grades,$*) SPEF=$(VIEW_SOURCE)/6_final.spef \
		$(call pnr_stage,flow/views.tcl,$(VIEW_WORK)/lib_$*.log) \
		> /dev/null || { tail -n 5 $(VIEW_WORK)/lib_$*.log; rm -f $@; exit 1; }

# SDC of each mode at each corner, with the port delays fixed to the reference
# register that the layout gives at that corner. A shift file is written at
# the first grade.
$(VIEW_DIR)/tcs_%.sdc: $(VIEW_SOURCE)/6_final.v $(VIEW_SOURCE)/6_final.spef \
		$(call sums,$(LAYOUT_SETTINGS) flow/view_sdc.tcl $(PLACE_SDC))
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	IN=$< OUT=$@ MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) \
		TCS_GRADE=$(firstword $(call view_grades,$*)) SPEF=$(VIEW_SOURCE)/6_final.spef \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 flow/view_sdc.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 \
		|| { tail -n 5 $(VIEW_WORK)/sdc_$*.log; rm -f $@; exit 1; }

# Each SDC must stand alone and give, at every endpoint, the slack that the
# flow's own SDC gives at the same grade on the same netlist and parasitics.
# The arguments are mode, corner, grade, slack list, SDC and whether the SDC
# must stand alone.
sdc_slack_run = IN=$(VIEW_SOURCE)/6_final.v OUT=$(4) MODE=$(1) CORNER=$(2) TCS_GRADE=$(3) \
	SPEF=$(VIEW_SOURCE)/6_final.spef SDC=$(5) STANDALONE=$(6) \
	$(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/sdc_slack.tcl > $(4).log 2>&1
sdc_slack = $(call sdc_slack_run,$(1),$(2),$(3),$(4),$(5),$(6)) \
	|| { grep "^FAIL\|^Error" $(4).log || tail -n 5 $(4).log; exit 1; }

$(VIEW_WORK)/tcs_%.checked: private check_mode = $(call view_mode,$*)
$(VIEW_WORK)/tcs_%.checked: private check_corner = $(call view_corner,$*)
$(VIEW_WORK)/tcs_%.checked: $(VIEW_DIR)/tcs_%.sdc $(call sums,scripts/sdc_slack.tcl $(PLACE_SDC))
	@mkdir -p $(VIEW_WORK)
	@$(call sdc_slack,$(check_mode),$(check_corner),$(firstword $(call view_grades,$*)),$(VIEW_WORK)/view_$*.slack,$<,1)
	@for grade in $(call view_grades,$*); do \
		flow=$(VIEW_WORK)/flow_$(check_mode)_$${grade}_$(check_corner).slack; \
		$(call sdc_slack,$(check_mode),$(check_corner),$$grade,$$flow,$(PLACE_SDC),0); \
		if cmp -s $$flow $(VIEW_WORK)/view_$*.slack; then \
			echo "$(notdir $<): $$(wc -l < $$flow) endpoint slacks equal to the flow's SDC at grade $$grade"; \
		else \
			echo "$(notdir $<) gives other slack than the flow's SDC at grade $$grade:"; \
			diff $$flow $(VIEW_WORK)/view_$*.slack | head -n 6; exit 1; \
		fi; \
	done
	@touch $@

$(VIEW_DIR)/tcs.v: $(VIEW_SOURCE)/6_final.v
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/tcs.spef: $(VIEW_SOURCE)/6_final.spef
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/tcs.gds: $(VIEW_SOURCE)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/scan_chains.txt: $(VIEW_CHAINS)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/spares.txt: $(VIEW_SPARES)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# Both revisions have A0's pins, which the pin stage writes into the table.
$(VIEW_DIR)/pin_order.csv: doc/pin_order.csv
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# The check must fail on an SDC that sources a file, on one whose slack
# differs and on a file of the other grade: the tests give it the flow's own
# SDC, a copy of A0's 800 MHz func SDC at FF with the input delay of
# rf_rd_data[5] raised by 1 ps, and A0's 900 MHz func SDC at FF against the
# flow's SDC at 800 MHz.
SDC_TEST := $(BUILD)/views_work/sdc_test
SDC_TEST_FLOW := $(BUILD)/views_work/a0/flow_func_800_FF.slack
view_sdc_test: $(BUILD)/views_work/a0/tcs_func_800_FF.checked $(BUILD)/views_work/a0/tcs_func_900_FF.checked
	@mkdir -p $(SDC_TEST)
	@if $(call sdc_slack_run,func,FF,800,$(SDC_TEST)/sourcing.slack,$(PLACE_SDC),1); then \
		echo "the check passed the flow's SDC, which sources a file"; exit 1; \
	else \
		grep "^FAIL" $(SDC_TEST)/sourcing.slack.log; \
		echo "the check fails on an SDC that sources a file, as it must"; \
	fi
	awk '!done && /-max/ && /get_ports {rf_rd_data\[5\]}/ { sub(/^set_input_delay 450.0000 /, "set_input_delay 451.0000 "); done = 1 } \
		{ print }' $(BUILD)/views/a0/tcs_func_800_FF.sdc > $(SDC_TEST)/raised.sdc
	@if cmp -s $(BUILD)/views/a0/tcs_func_800_FF.sdc $(SDC_TEST)/raised.sdc; then \
		echo "the input delay of rf_rd_data[5] was not found"; exit 1; \
	fi
	@$(call sdc_slack,func,FF,800,$(SDC_TEST)/raised.slack,$(SDC_TEST)/raised.sdc,1)
	@if cmp -s $(SDC_TEST_FLOW) $(SDC_TEST)/raised.slack; then \
		echo "the check found no change of slack with one input delay raised"; exit 1; \
	else \
		diff $(SDC_TEST_FLOW) $(SDC_TEST)/raised.slack | head -n 4; \
		echo "the check fails on an SDC with one input delay raised, as it must"; \
	fi
	@$(call sdc_slack,func,FF,800,$(SDC_TEST)/other_grade.slack,$(BUILD)/views/a0/tcs_func_900_FF.sdc,1)
	@if cmp -s $(SDC_TEST_FLOW) $(SDC_TEST)/other_grade.slack; then \
		echo "the check passed the 900 MHz SDC against the flow's SDC at 800 MHz"; exit 1; \
	else \
		diff $(SDC_TEST_FLOW) $(SDC_TEST)/other_grade.slack | head -n 4; \
		echo "the check fails on the 900 MHz SDC against the flow's SDC at 800 MHz, as it must"; \
	fi
