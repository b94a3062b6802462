# Tool commands for each step of the flow; the Makefile uses only these names.

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# run one layout stage: $(call pnr_stage,SCRIPT,LOG) with IN and OUT in the environment
pnr_stage = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Rules below must not take the default goal from the Makefile that includes this file.
tools_default_goal := $(.DEFAULT_GOAL)

export FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ SIMPLE AO OA INVBUF,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIBS := $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_256x34 fakeram_256x128,\
	$(ASAP7_LIB_DIR)/$(macro).lib)

# synthesis
SYNTH_THREADS ?= 4
SYNTH_SDC := constraints/tcs.sdc
SYNTH_RTL = $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS = tools/synth.tcl $(SYNTH_SDC) $(SYNTH_RTL)

# synthesis of other sources into another folder, as for a respin: $(call synth_job,FOLDER,FILES)
synth_job = mkdir -p $(1)/logs; \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(SYNTH_SDC) $(2) \
		> $(1)/logs/1_synth.log 2>&1 || { tail -n 30 $(1)/logs/1_synth.log; exit 1; }

$(FLOW)/1_synth.v: $(addprefix $(BUILD)/stamp/,$(addsuffix .sum,$(SYNTH_INPUTS)))
	@mkdir -p $(FLOW)/logs
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(FLOW) $(SYNTH_SDC) $(SYNTH_RTL) \
		> $(FLOW)/logs/1_synth.log 2>&1 || { tail -n 30 $(FLOW)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-04[0-4]\|ERROR" $(FLOW)/logs/1_synth.log || true
	@cat $(FLOW)/reports/synth_vt.txt
	cp $(SYNTH_SDC) $(FLOW)/1_synth.sdc

$(FLOW)/1_synth.sdc: $(FLOW)/1_synth.v

# equivalence of a netlist with the RTL: $(call equiv_job,NAME,NETLIST)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level below. scan_out is taken off both sides, since the RTL ties it low.
# EQUIV_RENAMES (NET=REGISTER ...) gives the flop on each D net its register's name from synthesis in the
# checker's copy, for registers that a metal change builds from spare flops.
EQUIV_THREADS ?= 4
comma := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(patsubst %,'%',$(SS_CELL_LIBS) $(SRAM_LIBS)))
equiv_job = set -e; \
	work=$$(realpath -m $(FLOW))/equiv_$(1); \
	rm -rf $$work; mkdir -p $$work/in; \
	$(SYNTH_TOOL) ref --top tcs $(addprefix --lib ,$(SS_CELL_LIBS) $(SRAM_LIBS)) --remove-port scan_out \
		--findings $$work/in/ref.findings -o $$work/in/ref.v $(SYNTH_RTL) > $$work/ref.log 2>&1 \
		|| { tail -n 20 $$work/ref.log; exit 1; }; \
	python3 tools/drop_ports.py $(2) $$work/in/tcs.v tcs scan_out; \
	$(if $(EQUIV_RENAMES),python3 tools/rename_register.py $$work/in/tcs.v $(FLOW)/1_synth.v $(EQUIV_RENAMES);) \
	cp -r $(FLOW)/1_synth_stages $$work/in/stages; \
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" \
		-e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv.yaml > $$work/job.yaml; \
	cd $$work && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep "Verdict" $$work/run.log || tail -n 20 $$work/run.log; \
	exit $${status:-0}

EQUIV_INPUTS = tools/equiv.yaml tools/drop_ports.py $(SYNTH_RTL)

$(FLOW)/equiv_synth.pass: $(FLOW)/1_synth.v $(addprefix $(BUILD)/stamp/,$(addsuffix .sum,$(EQUIV_INPUTS)))
	@$(call equiv_job,synth,$(FLOW)/1_synth.v)
	touch $@

PLACED_NETLIST ?= $(FLOW)/3_place.v
$(FLOW)/equiv_placed.pass: $(PLACED_NETLIST) $(FLOW)/1_synth.v $(addprefix $(BUILD)/stamp/,$(addsuffix .sum,$(EQUIV_INPUTS)))
	@$(call equiv_job,placed,$(PLACED_NETLIST))
	touch $@

.PHONY: synth equiv_synth equiv_placed
synth: $(FLOW)/1_synth.v
equiv_synth: $(FLOW)/equiv_synth.pass
equiv_placed: $(FLOW)/equiv_placed.pass

.DEFAULT_GOAL := $(tools_default_goal)
