# Tools of the flow, included by the top Makefile

SYNTH ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
SIMULATOR ?= poppy
EQCHECK ?= eqcheck
export OPENROAD_EXE

SYNTH_DIR := build/synth
EQCHECK_DIR := build/eqcheck
XCHECK_DIR := build/xcheck

# Revision imm_shrink_eco1: the same steps on the patched copy of the RTL,
# which the ECO rules make in build/eco1
ECO1_SYNTH_DIR := build/eco1/synth
ECO1_EQCHECK_DIR := build/eco1/eqcheck
ECO1_XCHECK_DIR := build/eco1/xcheck

# Revision imm_metal_eco1: the twice-patched copy in build/irq_set, whose
# synthesis is the metal change's reference
METAL_SYNTH_DIR := build/irq_set/synth
METAL_EQCHECK_DIR := build/irq_set/eqcheck
METAL_XCHECK_DIR := build/irq_set/xcheck

# Revision imm_metal_eco2: the copy in build/last_decision
METAL2_SYNTH_DIR := build/last_decision/synth
METAL2_EQCHECK_DIR := build/last_decision/eqcheck
METAL2_XCHECK_DIR := build/last_decision/xcheck

# RTL in reading order, from design.json once it exists
ifneq ($(wildcard design.json),)
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
SYNTH_RTL := rtl/imm_code_pkg.sv $(filter-out rtl/imm_code_pkg.sv,$(wildcard rtl/*.sv))
endif
ECO1_SYNTH_RTL := $(if $(wildcard design_eco1.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco1.json"))["files"]))'))
METAL_SYNTH_RTL := $(if $(wildcard design_metal_eco1.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design_metal_eco1.json"))["files"]))'))
METAL2_SYNTH_RTL := $(if $(wildcard design_metal_eco2.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design_metal_eco2.json"))["files"]))'))

# Each step's inputs by target; private keeps them off the prerequisites
$(SYNTH_DIR)/imm.v: private NETLIST_RTL = $(SYNTH_RTL)
$(SYNTH_DIR)/imm.v: $(SYNTH_RTL)
$(ECO1_SYNTH_DIR)/imm.v: private NETLIST_RTL = $(ECO1_SYNTH_RTL)
$(ECO1_SYNTH_DIR)/imm.v: $(ECO1_SYNTH_RTL)
$(METAL_SYNTH_DIR)/imm.v: private NETLIST_RTL = $(METAL_SYNTH_RTL)
$(METAL_SYNTH_DIR)/imm.v: $(METAL_SYNTH_RTL)
$(METAL2_SYNTH_DIR)/imm.v: private NETLIST_RTL = $(METAL2_SYNTH_RTL)
$(METAL2_SYNTH_DIR)/imm.v: $(METAL2_SYNTH_RTL)

$(EQCHECK_DIR)/passed: private NETLIST_DIR = $(SYNTH_DIR)
$(EQCHECK_DIR)/passed: $(SYNTH_DIR)/imm.v
$(ECO1_EQCHECK_DIR)/passed: private NETLIST_DIR = $(ECO1_SYNTH_DIR)
$(ECO1_EQCHECK_DIR)/passed: $(ECO1_SYNTH_DIR)/imm.v
$(METAL_EQCHECK_DIR)/passed: private NETLIST_DIR = $(METAL_SYNTH_DIR)
$(METAL_EQCHECK_DIR)/passed: $(METAL_SYNTH_DIR)/imm.v
$(METAL2_EQCHECK_DIR)/passed: private NETLIST_DIR = $(METAL2_SYNTH_DIR)
$(METAL2_EQCHECK_DIR)/passed: $(METAL2_SYNTH_DIR)/imm.v

$(XCHECK_DIR)/passed: private XCHECK_RTL = $(SYNTH_RTL)
$(XCHECK_DIR)/passed: private XCHECK_MODELS = rtl/models
$(XCHECK_DIR)/passed: $(SYNTH_RTL) $(wildcard rtl/models/*.sv)
$(ECO1_XCHECK_DIR)/passed: private XCHECK_RTL = $(ECO1_SYNTH_RTL)
$(ECO1_XCHECK_DIR)/passed: private XCHECK_MODELS = build/eco1/rtl/models
$(ECO1_XCHECK_DIR)/passed: $(ECO1_SYNTH_RTL)
$(METAL_XCHECK_DIR)/passed: private XCHECK_RTL = $(METAL_SYNTH_RTL)
$(METAL_XCHECK_DIR)/passed: private XCHECK_MODELS = build/irq_set/rtl/models
$(METAL_XCHECK_DIR)/passed: $(METAL_SYNTH_RTL)
$(METAL2_XCHECK_DIR)/passed: private XCHECK_RTL = $(METAL2_SYNTH_RTL)
$(METAL2_XCHECK_DIR)/passed: private XCHECK_MODELS = build/last_decision/rtl/models
$(METAL2_XCHECK_DIR)/passed: $(METAL2_SYNTH_RTL)

# Synthesis
# A failed run leaves no netlist behind, so make never takes it for done.
.PHONY: synth synth_eco1 synth_metal_eco1 synth_metal_eco2
synth: $(SYNTH_DIR)/imm.v
synth_eco1: $(ECO1_SYNTH_DIR)/imm.v
synth_metal_eco1: $(METAL_SYNTH_DIR)/imm.v
synth_metal_eco2: $(METAL2_SYNTH_DIR)/imm.v

$(SYNTH_DIR)/imm.v $(ECO1_SYNTH_DIR)/imm.v $(METAL_SYNTH_DIR)/imm.v $(METAL2_SYNTH_DIR)/imm.v: tools/synth.tcl tools/cells_by_unit.py constraints/imm_func.sdc
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(@D) $(NETLIST_RTL) > $(@D)/synth.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
	python3 tools/cells_by_unit.py $@ > $(@D)/units.txt \
		|| { cat $(@D)/units.txt; rm -f $@; exit 1; }
	cat $(@D)/units.txt

# Equivalence of the netlist with the RTL
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs in in/ below it.
.PHONY: equiv equiv_eco1 equiv_metal_eco1 equiv_metal_eco2
equiv: $(EQCHECK_DIR)/passed
equiv_eco1: $(ECO1_EQCHECK_DIR)/passed
equiv_metal_eco1: $(METAL_EQCHECK_DIR)/passed
equiv_metal_eco2: $(METAL2_EQCHECK_DIR)/passed

$(EQCHECK_DIR)/passed $(ECO1_EQCHECK_DIR)/passed $(METAL_EQCHECK_DIR)/passed $(METAL2_EQCHECK_DIR)/passed: tools/eqcheck.yaml
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(NETLIST_DIR)/imm.v $(NETLIST_DIR)/reference.v $(NETLIST_DIR)/reference.v.boxes $(@D)/in/
	cp -r $(NETLIST_DIR)/stages $(@D)/in/stages
	sed "s|@LIBS@|$$(sed "s/.*/'&'/" $(NETLIST_DIR)/libs.txt | paste -sd, -)|" \
		tools/eqcheck.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
		|| { tail -n 30 run.log; exit 1; }
	tail -n 3 $(@D)/run.log
	touch $@

# Four-state reset check
# The simulator starts every flop and SRAM word unknown, so a control output
# that is still unknown once the resets have acted shows a missing reset.
# Each RTL that a revision is built from has its own run: xcheck the
# released RTL (imm to imm_shrink), xcheck_eco1 imm_shrink_eco1's (also
# imm_1g1 and imm_spare), and one for each metal change.
.PHONY: xcheck xcheck_eco1 xcheck_metal_eco1 xcheck_metal_eco2 xcheck_all
xcheck: $(XCHECK_DIR)/passed
xcheck_eco1: $(ECO1_XCHECK_DIR)/passed
xcheck_metal_eco1: $(METAL_XCHECK_DIR)/passed
xcheck_metal_eco2: $(METAL2_XCHECK_DIR)/passed
xcheck_all: xcheck xcheck_eco1 xcheck_metal_eco1 xcheck_metal_eco2

$(XCHECK_DIR)/passed $(ECO1_XCHECK_DIR)/passed $(METAL_XCHECK_DIR)/passed $(METAL2_XCHECK_DIR)/passed: tests/xcheck/reset_x_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS)/*.sv tests/xcheck/reset_x_tb.sv > $(@D)/files.f
	$(SIMULATOR) sim -f $(@D)/files.f --top reset_x_tb > $(@D)/sim.log 2>&1 \
		|| { tail -n 20 $(@D)/sim.log; exit 1; }
	grep -q "XCHECK PASS" $(@D)/sim.log || { tail -n 20 $(@D)/sim.log; exit 1; }
	touch $@

# Builds that take Verilator's options, for the scan shift test on layout
# netlists and for the decoder unit test. The flow's own default, plain
# Verilator, holds where this file is not included.
SCAN_VERILATOR ?= $(SIMULATOR) verilate
UNIT_VERILATOR ?= $(SIMULATOR) verilate

.PHONY: decoder_unit
decoder_unit:
	$(PYTHON) tests/unit/run_decoder_unit.py --simulator "$(UNIT_VERILATOR)"

# Revision imm_metal_eco1: the metal change's logic mapped onto the spare
# groups' cell types alone
build/irq_set/patch/patch.v: eco/irq_set/patch.v build/irq_set/patch/spare_cells.lib
	$(SYNTH) --top irq_set_patch --lib build/irq_set/patch/spare_cells.lib -o $@ eco/irq_set/patch.v \
		> $(@D)/synth.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

# Revision imm_metal_eco2: the same, for its change
build/last_decision/patch/patch.v: eco/last_decision/patch.v build/irq_set/patch/spare_cells.lib
	mkdir -p $(@D)
	$(SYNTH) --top last_decision_patch --lib build/irq_set/patch/spare_cells.lib -o $@ eco/last_decision/patch.v \
		> $(@D)/synth.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

# Bench runs for make rules outside this folder: file list $(1), top $(2)
# and plusargs $(3)
simulator_build = $(SIMULATOR) elab -f $(1) --top $(2)
simulator_run = $(SIMULATOR) sim -f $(1) --top $(2) $(3)
