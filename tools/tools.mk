# Tools of the flow, included by the top Makefile

SYNTH ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
SIMULATOR ?= poppy
EQCHECK ?= eqcheck
export OPENROAD_EXE

SYNTH_DIR := build/synth
EQCHECK_DIR := build/eqcheck

# RTL in reading order, from design.json once it exists
ifneq ($(wildcard design.json),)
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
SYNTH_RTL := rtl/imm_code_pkg.sv $(filter-out rtl/imm_code_pkg.sv,$(wildcard rtl/*.sv))
endif

# Synthesis
# A failed run leaves no netlist behind, so make never takes it for done.
.PHONY: synth
synth: $(SYNTH_DIR)/imm.v

$(SYNTH_DIR)/imm.v: tools/synth.tcl tools/cells_by_unit.py constraints/imm_func.sdc $(SYNTH_RTL)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	python3 tools/cells_by_unit.py $@ > $(SYNTH_DIR)/units.txt \
		|| { cat $(SYNTH_DIR)/units.txt; rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/units.txt

# Equivalence of the netlist with the RTL
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs in in/ below it.
.PHONY: equiv
equiv: $(EQCHECK_DIR)/passed

$(EQCHECK_DIR)/passed: $(SYNTH_DIR)/imm.v tools/eqcheck.yaml
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	cp $(SYNTH_DIR)/imm.v $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQCHECK_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed "s|@LIBS@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/libs.txt | paste -sd, -)|" \
		tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
		|| { tail -n 30 run.log; exit 1; }
	tail -n 3 $(EQCHECK_DIR)/run.log
	touch $@

# Four-state reset check
# The simulator starts every flop and SRAM word unknown, so a control output
# that is still unknown once the resets have acted shows a missing reset.
XCHECK_DIR := build/xcheck

.PHONY: xcheck
xcheck: $(XCHECK_DIR)/passed

$(XCHECK_DIR)/passed: $(SYNTH_RTL) $(wildcard rtl/models/*.sv) tests/xcheck/reset_x_tb.sv
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(SYNTH_RTL) rtl/models/*.sv tests/xcheck/reset_x_tb.sv > $(XCHECK_DIR)/files.f
	$(SIMULATOR) sim -f $(XCHECK_DIR)/files.f --top reset_x_tb > $(XCHECK_DIR)/sim.log 2>&1 \
		|| { tail -n 20 $(XCHECK_DIR)/sim.log; exit 1; }
	grep -q "XCHECK PASS" $(XCHECK_DIR)/sim.log || { tail -n 20 $(XCHECK_DIR)/sim.log; exit 1; }
	touch $@
