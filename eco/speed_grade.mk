# Revision imm_1g1: the 1.1 GHz grade, a timing ECO on the routed
# imm_shrink_eco1
#
# The functional constraints take the grade's period from
# IMM_CORE_PERIOD_PS; every step of this revision sets it, and no other
# revision's does. The shift constraints do not change.
GRADE_VARIANT   := 1g1
GRADE_PERIOD_PS := 909
GRADE_RESULTS    = $(FLOW_WORK)/results/asap7/imm/$(GRADE_VARIANT)
GRADE_REPORTS    = $(FLOW_WORK)/reports/asap7/imm/$(GRADE_VARIANT)
GRADE_FUNC_SDC   = $(FLOW_ROOT)/constraints/imm_func.sdc
GRADE_SHIFT_SDC  = $(FLOW_ROOT)/constraints/imm_shift.sdc

# Hand-off views and checks of the revision run at its period too.
ifeq ($(FLOW_VARIANT),$(GRADE_VARIANT))
export IMM_CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
endif

# Settings by step
# setup: a launch flop of a failing path keeps a stronger drive only if it
# gains GRADE_FLOP_GAIN_PS; the repairs aim GRADE_SETUP_MARGIN ps past zero
# on the flow's extraction, which read 7 ps under the sign-off's in the
# interrupt ECO (run 014), first with sizing and pin swaps alone, then with
# Vt swaps, then with buffering and gate cloning, each on what still fails.
# The hold steps take the flow's HOLD_SLACK_MARGIN and SLEW_MARGIN.
GRADE_FLOP_GAIN_PS    = 1
GRADE_SETUP_MARGIN    = 8
GRADE_SIZE_SEQUENCE   = size,swap
GRADE_BUFFER_SEQUENCE = size,swap,buffer,clone
GRADE_VT_SEQUENCE     = size,swap,vt_swap
GRADE_BUFFER_TNS      = 0
GRADE_MAX_PASSES      = 10

GRADE_MAKE = env IMM_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(GRADE_VARIANT) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO1_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  GRADE_FUNC_SDC=$(GRADE_FUNC_SDC) \
  GRADE_SHIFT_SDC=$(GRADE_SHIFT_SDC)

GRADE_STEP_SETTINGS = GRADE_START=9_0_start GRADE_FLOP_GAIN_PS=$(GRADE_FLOP_GAIN_PS) \
  GRADE_SETUP_MARGIN=$(GRADE_SETUP_MARGIN) GRADE_SIZE_SEQUENCE=$(GRADE_SIZE_SEQUENCE) \
  GRADE_BUFFER_SEQUENCE=$(GRADE_BUFFER_SEQUENCE) GRADE_BUFFER_TNS=$(GRADE_BUFFER_TNS) GRADE_VT_SEQUENCE=$(GRADE_VT_SEQUENCE) \
  GRADE_MAX_PASSES=$(GRADE_MAX_PASSES)

# The settings are kept in a file that changes only with them, so that a
# new setting redoes the steps that read it.
GRADE_SETTINGS := $(FLOW_ROOT)/build/grade_settings.txt
$(shell mkdir -p $(dir $(GRADE_SETTINGS)) && { echo '$(GRADE_PERIOD_PS) $(GRADE_STEP_SETTINGS)' | cmp -s - $(GRADE_SETTINGS) \
  || echo '$(GRADE_PERIOD_PS) $(GRADE_STEP_SETTINGS)' > $(GRADE_SETTINGS); })

.PHONY: 1g1 1g1_gds 1g1_start_timing

1g1: $(GRADE_RESULTS)/6_final.def $(GRADE_REPORTS)/final.png

1g1_gds: $(GRADE_RESULTS)/6_final.gds

# Start: imm_shrink_eco1's final database
$(GRADE_RESULTS)/9_0_start.odb: $(ECO1_RESULTS)/6_final.def
	mkdir -p $(GRADE_RESULTS) $(GRADE_REPORTS)
	cp $(ECO1_RESULTS)/6_final.odb $@

# First timing at the grade's period, on the flow's extraction; with
# GRADE_SPEF set (the sign-off command's parasitics) on that instead
GRADE_SPEF ?=
1g1_start_timing: $(GRADE_REPORTS)/9_0_endpoints.txt

$(GRADE_REPORTS)/9_0_endpoints.txt: $(GRADE_RESULTS)/9_0_start.odb $(ECO_DIR)/grade_report.tcl $(ECO_DIR)/grade_common.tcl \
  $(GRADE_FUNC_SDC)
	$(GRADE_MAKE) run RUN_SCRIPT=$(ECO_DIR)/grade_report.tcl GRADE_STAGE=9_0_start GRADE_REPORT=$@ \
	  GRADE_SPEF=$(GRADE_SPEF) RUN_LOG_NAME_STEM=9_0_timing

GRADE_REPAIR_INPUTS = $(ECO_DIR)/grade_repair.tcl $(ECO_DIR)/grade_common.tcl $(ECO_DIR)/common.tcl $(GRADE_SETTINGS)

# Setup in functional mode: launch flops, shared hold buffers, sizing and
# buffering, then Vt swaps
$(GRADE_RESULTS)/9_1_setup.odb: $(GRADE_RESULTS)/9_0_start.odb $(GRADE_REPORTS)/9_0_endpoints.txt \
  $(GRADE_REPAIR_INPUTS) $(GRADE_FUNC_SDC)
	$(GRADE_MAKE) run RUN_SCRIPT=$(ECO_DIR)/grade_repair.tcl GRADE_STEP=setup $(GRADE_STEP_SETTINGS) \
	  RUN_LOG_NAME_STEM=9_1_setup

# Hold in functional mode, then hold and slew in shift mode, each in a
# session of its own, with setup held
$(GRADE_RESULTS)/9_2_hold.odb: $(GRADE_RESULTS)/9_1_setup.odb $(GRADE_REPAIR_INPUTS) $(GRADE_FUNC_SDC)
	$(GRADE_MAKE) run RUN_SCRIPT=$(ECO_DIR)/grade_repair.tcl GRADE_STEP=hold_func $(GRADE_STEP_SETTINGS) \
	  RUN_LOG_NAME_STEM=9_2_hold

$(GRADE_RESULTS)/9_3_shift.odb: $(GRADE_RESULTS)/9_2_hold.odb $(GRADE_REPAIR_INPUTS) $(GRADE_SHIFT_SDC)
	$(GRADE_MAKE) run RUN_SCRIPT=$(ECO_DIR)/grade_repair.tcl GRADE_STEP=hold_shift $(GRADE_STEP_SETTINGS) \
	  RUN_LOG_NAME_STEM=9_3_shift

# Fill, the revision's constraints as the timer holds them, then the stock
# final report and GDS merge
$(GRADE_RESULTS)/6_1_fill.odb: $(GRADE_RESULTS)/9_3_shift.odb $(ECO_DIR)/grade_finish.tcl $(ECO_DIR)/scan_trace.tcl \
  $(GRADE_FUNC_SDC)
	$(GRADE_MAKE) run RUN_SCRIPT=$(ECO_DIR)/grade_finish.tcl RUN_LOG_NAME_STEM=9_4_finish
	cp $(GRADE_RESULTS)/6_1_fill.sdc $(GRADE_RESULTS)/6_final.sdc

$(GRADE_RESULTS)/6_final.def: $(GRADE_RESULTS)/6_1_fill.odb
	$(GRADE_MAKE) do-6_report

$(GRADE_RESULTS)/6_final.v: $(GRADE_RESULTS)/6_final.def ;

$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/6_final.def
	$(GRADE_MAKE) do-gds

# Timing of the final database at the grade's period, by unit and margin
$(GRADE_REPORTS)/9_5_endpoints.txt: $(GRADE_RESULTS)/6_final.def $(ECO_DIR)/grade_report.tcl $(ECO_DIR)/grade_common.tcl
	$(GRADE_MAKE) run RUN_SCRIPT=$(ECO_DIR)/grade_report.tcl GRADE_STAGE=6_final GRADE_REPORT=$@ \
	  GRADE_SPEF=$(GRADE_SPEF) RUN_LOG_NAME_STEM=9_5_timing

# Pictures: the whole block, and a close-up of the most changed region
$(GRADE_REPORTS)/final.png: $(GRADE_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(GRADE_MAKE) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/picture.tcl PICTURE_DEF=$< PICTURE_KIND=final \
	  PICTURE_FILE=$@ RUN_LOG_NAME_STEM=9_picture

# The revision's own checks
# The layout against imm_shrink_eco1's: pins on every edge, and every start
# cell outside the ECO's lists of changed cells in its master and place;
# the pin plan and the scan chains as imm_shrink_eco1's; then the floorplan
# check with the shrunk revision's targets, which holds the SLVT share.
GRADE_CHANGE_LISTS = $(addprefix $(GRADE_REPORTS)/,9_1_setup_cells.txt 9_2_hold_cells.txt 9_3_shift_cells.txt)
GRADE_PINS = $(FLOW_ROOT)/build/grade_checks

.PHONY: 1g1_checks 1g1_scan_test 1g1_clock_report 1g1_scan_enable_slew 1g1_own_check_faults 1g1_picture \
  1g1_timing signoff_1g1 signoff_1g1_run signoff_1g1_at_1g0 signoff_1g1_own

1g1_checks: $(GRADE_RESULTS)/6_final.def
	python3 $(FLOW_ROOT)/scripts/compare_def.py --before $(ECO1_RESULTS)/6_final.def \
	  --after $(GRADE_RESULTS)/6_final.def --cells $(GRADE_CHANGE_LISTS) --cells-only
	mkdir -p $(GRADE_PINS)
	python3 $(FLOW_ROOT)/scripts/pin_plan.py --def $(ECO1_RESULTS)/6_final.def \
	  --out $(GRADE_PINS)/start_pins.txt --title "imm (start)"
	python3 $(FLOW_ROOT)/scripts/pin_plan.py --def $(GRADE_RESULTS)/6_final.def \
	  --out $(GRADE_PINS)/final_pins.txt --title "imm (start)"
	cmp $(GRADE_PINS)/start_pins.txt $(GRADE_PINS)/final_pins.txt && echo "pin plan: as imm_shrink_eco1's"
	cmp $(ECO1_RESULTS)/scan_chains.txt $(GRADE_RESULTS)/scan_chains.txt && echo "scan chains: as imm_shrink_eco1's"
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(GRADE_RESULTS)/6_final.def \
	  --config $(FLOW_DIR)/config.mk $(SHRINK_FLOORPLAN_ARGS)

1g1_scan_test: $(GRADE_RESULTS)/6_final.v
	python3 $(FLOW_ROOT)/scripts/scan_shift_test.py --netlist $< \
	  --chains $(GRADE_RESULTS)/scan_chains.txt --liberty $(SCAN_LIBERTY) \
	  --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)" --work $(FLOW_ROOT)/build/scan_test/1g1

1g1_clock_report: $(GRADE_RESULTS)/6_final.def
	$(GRADE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl \
	  CLOCK_STAGE=6_final RUN_LOG_NAME_STEM=6_clock_report

1g1_scan_enable_slew: $(GRADE_RESULTS)/6_final.def
	$(GRADE_MAKE) $(SCAN_ENABLE_SLEW) RUN_LOG_NAME_STEM=6_scan_enable_slew

1g1_timing: $(GRADE_REPORTS)/9_5_endpoints.txt

1g1_picture: $(GRADE_REPORTS)/change.png

1g1_own_check_faults: $(GRADE_RESULTS)/6_final.def $(GRADE_RESULTS)/6_final.v
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py grade --work $(FAULT_WORK)/1g1 \
	  --placed-def $(GRADE_RESULTS)/6_final.def --base-def $(ECO1_RESULTS)/6_final.def \
	  --change-lists $(GRADE_CHANGE_LISTS) --config $(FLOW_DIR)/config.mk \
	  --floorplan-args "$(SHRINK_FLOORPLAN_ARGS)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py clock --work $(FAULT_WORK)/1g1 \
	  --results $(GRADE_RESULTS) --flow-make "$(GRADE_MAKE)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py scan_enable_slew --work $(FAULT_WORK)/1g1 \
	  --results $(GRADE_RESULTS) --flow-make "$(GRADE_MAKE) $(SCAN_ENABLE_SLEW)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py scan --work $(FLOW_ROOT)/build/scan_test/1g1 \
	  --netlist $(GRADE_RESULTS)/6_final.v --chains $(GRADE_RESULTS)/scan_chains.txt \
	  --liberty $(SCAN_LIBERTY) --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)"

# Sign-off of the revision, with its own checks; then its layout at the
# 1.0 GHz grade's limits, timing only
signoff_1g1: views $(GRADE_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory signoff_1g1_run || status=1; \
	$(MAKE) --no-print-directory signoff_1g1_at_1g0 || status=1; \
	$(MAKE) --no-print-directory signoff_1g1_own || status=1; \
	exit $$status

signoff_1g1_run: views $(GRADE_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/imm_1g1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/imm_1g1

# The same layout against the released 1.0 GHz limits, timing only, at
# SIGNOFF_TIMING_JOBS jobs; it needs the layout alone, so make signoff
# runs it beside other runs
signoff_1g1_at_1g0: views $(GRADE_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/imm_1g1_at_1g0.toml --only timing -j $(SIGNOFF_TIMING_JOBS) --out build/signoff/imm_1g1_at_1g0

signoff_1g1_own: $(GRADE_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory 1g1_scan_test || status=1; \
	$(MAKE) --no-print-directory 1g1_clock_report || status=1; \
	$(MAKE) --no-print-directory 1g1_scan_enable_slew || status=1; \
	$(MAKE) --no-print-directory 1g1_checks || status=1; \
	$(MAKE) --no-print-directory 1g1_own_check_faults || status=1; \
	exit $$status

# The revision's checks in CI: its lock, design and bench, and its
# constraints at the grade's period on its synthesized netlist
.PHONY: bench_1g1 early_1g1

bench_1g1: views eco1_sources
	$(SIGNOFF) run signoff/imm_1g1.toml --only lock,design,bench -j 8 --out build/signoff/bench_1g1

early_1g1: views $(ECO1_NETLIST)
	$(SIGNOFF) run signoff/imm_1g1.toml --early $(ECO1_NETLIST) --out build/signoff/early_1g1

# Close-up of the window that holds most of the change's cells, which are
# highlighted, with 8 um around them
$(GRADE_REPORTS)/change.png: $(GRADE_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl $(FLOW_ROOT)/scripts/densest_changes.py
	cells="$$(python3 $(FLOW_ROOT)/scripts/densest_changes.py --def $< --cells $(GRADE_CHANGE_LISTS))" || exit 1; \
	QT_QPA_PLATFORM=offscreen $(GRADE_MAKE) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/picture.tcl PICTURE_DEF=$< PICTURE_KIND=region \
	  PICTURE_CELLS="$$cells" PICTURE_FILE=$@ RUN_LOG_NAME_STEM=9_change_picture
