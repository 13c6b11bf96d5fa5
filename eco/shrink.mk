# Outline change of the imm block: an ECO on the routed base database

SHRINK_VARIANT := shrink
BASE_RESULTS    = $(FLOW_WORK)/results/asap7/imm/base
SHRINK_RESULTS  = $(FLOW_WORK)/results/asap7/imm/$(SHRINK_VARIANT)
SHRINK_REPORTS  = $(FLOW_WORK)/reports/asap7/imm/$(SHRINK_VARIANT)
ECO_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Outline
# 5% of the base die's width comes off the east edge, and only the eastern
# fifth of the base die may change.
SHRINK_FRACTION     = 0.05
SHRINK_MOVABLE_FROM = 0.8
SHRINK_BASE_WIDTH   = 336.582

# Shift-mode constraints of the repair's second session
SHRINK_SHIFT_SDC = $(FLOW_ROOT)/constraints/imm_shift.sdc

SHRINK_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(SHRINK_VARIANT) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  SHRINK_BASE_DB=$(BASE_RESULTS)/6_final.odb \
  SHRINK_FRACTION=$(SHRINK_FRACTION) \
  SHRINK_MOVABLE_FROM=$(SHRINK_MOVABLE_FROM) \
  SHRINK_BASE_WIDTH=$(SHRINK_BASE_WIDTH) \
  SHRINK_SHIFT_SDC=$(SHRINK_SHIFT_SDC)

.PHONY: shrink shrink_gds shrink_timing shrink_scan_test shrink_clock_report shrink_scan_enable_slew shrink_checks \
  shrink_own_check_faults signoff_shrink signoff_shrink_run signoff_shrink_own

shrink: $(SHRINK_RESULTS)/6_final.def $(SHRINK_REPORTS)/final.png

shrink_gds: $(SHRINK_RESULTS)/6_final.gds

# Die, rows, taps, pins and grid cut back; cells in the strip moved west
# The base's final database is its finished GDS's, so that rule builds it.
$(SHRINK_RESULTS)/7_1_outline.odb: $(BASE_RESULTS)/6_final.def $(ECO_DIR)/outline.tcl $(ECO_DIR)/common.tcl
	mkdir -p $(SHRINK_RESULTS)
	cp $(BASE_RESULTS)/6_final.sdc $(SHRINK_RESULTS)/7_0_base.sdc
	cp $(BASE_RESULTS)/scan_chains.txt $(SHRINK_RESULTS)/scan_chains.txt
	$(SHRINK_MAKE) run RUN_SCRIPT=$(ECO_DIR)/outline.tcl RUN_LOG_NAME_STEM=7_1_outline

# Clock tree repair where its leaves moved
$(SHRINK_RESULTS)/7_2_clock.odb: $(SHRINK_RESULTS)/7_1_outline.odb $(ECO_DIR)/clock.tcl $(ECO_DIR)/common.tcl
	$(SHRINK_MAKE) run RUN_SCRIPT=$(ECO_DIR)/clock.tcl RUN_LOG_NAME_STEM=7_2_clock

# Incremental route
$(SHRINK_RESULTS)/7_3_route.odb: $(SHRINK_RESULTS)/7_2_clock.odb $(ECO_DIR)/route.tcl
	$(SHRINK_MAKE) run RUN_SCRIPT=$(ECO_DIR)/route.tcl RUN_LOG_NAME_STEM=7_3_route

# Timing repair in the eastern fifth, in functional mode, then in shift mode
$(SHRINK_RESULTS)/7_4_repair.odb: $(SHRINK_RESULTS)/7_3_route.odb $(ECO_DIR)/repair.tcl $(ECO_DIR)/common.tcl
	$(SHRINK_MAKE) run RUN_SCRIPT=$(ECO_DIR)/repair.tcl ECO_REPAIR_MODE=func RUN_LOG_NAME_STEM=7_4_repair

$(SHRINK_RESULTS)/7_5_shift.odb: $(SHRINK_RESULTS)/7_4_repair.odb $(ECO_DIR)/repair.tcl $(ECO_DIR)/common.tcl \
  $(SHRINK_SHIFT_SDC)
	$(SHRINK_MAKE) run RUN_SCRIPT=$(ECO_DIR)/repair.tcl ECO_REPAIR_MODE=shift RUN_LOG_NAME_STEM=7_5_shift

# Fill, then the stock final report and GDS merge of the new variant
$(SHRINK_RESULTS)/6_1_fill.odb: $(SHRINK_RESULTS)/7_5_shift.odb $(ECO_DIR)/finish.tcl
	$(SHRINK_MAKE) run RUN_SCRIPT=$(ECO_DIR)/finish.tcl RUN_LOG_NAME_STEM=7_6_finish
	cp $(SHRINK_RESULTS)/7_0_base.sdc $(SHRINK_RESULTS)/6_1_fill.sdc
	cp $(SHRINK_RESULTS)/7_0_base.sdc $(SHRINK_RESULTS)/6_final.sdc

$(SHRINK_RESULTS)/6_final.def: $(SHRINK_RESULTS)/6_1_fill.odb
	$(SHRINK_MAKE) do-6_report

$(SHRINK_RESULTS)/6_final.v: $(SHRINK_RESULTS)/6_final.def ;

$(SHRINK_RESULTS)/6_final.gds: $(SHRINK_RESULTS)/6_final.def
	$(SHRINK_MAKE) do-gds

$(SHRINK_REPORTS)/final.png: $(SHRINK_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(SHRINK_MAKE) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/picture.tcl PICTURE_DEF=$< PICTURE_KIND=final \
	  PICTURE_FILE=$@ RUN_LOG_NAME_STEM=7_picture

# Timing, scan and clock reports of the shrunk block, as for the base
shrink_timing: $(SHRINK_RESULTS)/6_final.def
	for mode in func shift; do \
	  $(SHRINK_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/timing_report.tcl TIMING_STAGE=6_final \
	    TIMING_SDC=$(FLOW_ROOT)/constraints/imm_$$mode.sdc RUN_LOG_NAME_STEM=6_final_timing_$$mode || exit 1; \
	done

shrink_scan_test: $(SHRINK_RESULTS)/6_final.v
	python3 $(FLOW_ROOT)/scripts/scan_shift_test.py --netlist $< \
	  --chains $(SHRINK_RESULTS)/scan_chains.txt --liberty $(SCAN_LIBERTY) \
	  --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)" --work $(FLOW_ROOT)/build/scan_test/shrink

shrink_clock_report: $(SHRINK_RESULTS)/6_final.def
	$(SHRINK_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl \
	  CLOCK_STAGE=6_final RUN_LOG_NAME_STEM=6_clock_report

shrink_scan_enable_slew: $(SHRINK_RESULTS)/6_final.def
	$(SHRINK_MAKE) $(SCAN_ENABLE_SLEW) RUN_LOG_NAME_STEM=6_scan_enable_slew

# The shrunk revision's own checks
# The floorplan check keeps the base's lines for the pins and macros that
# may not move (90% of the base die and core), reads the core from the rows,
# and takes the shrunk revision's utilization.
SHRINK_FLOORPLAN_ARGS = --core-from-rows --utilization-target 47 \
  --pin-limit-um 302.924 --macro-limit-um 301.196

shrink_checks: $(SHRINK_RESULTS)/6_final.def
	python3 $(FLOW_ROOT)/scripts/check_shrink.py --base $(BASE_RESULTS)/6_final.def \
	  --shrunk $(SHRINK_RESULTS)/6_final.def --movable-from $(SHRINK_MOVABLE_FROM)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(SHRINK_RESULTS)/6_final.def \
	  --config $(FLOW_DIR)/config.mk $(SHRINK_FLOORPLAN_ARGS)

shrink_own_check_faults: $(SHRINK_RESULTS)/6_final.def
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py shrink --work $(FAULT_WORK) \
	  --placed-def $(SHRINK_RESULTS)/6_final.def --base-def $(BASE_RESULTS)/6_final.def \
	  --config $(FLOW_DIR)/config.mk --floorplan-args "$(SHRINK_FLOORPLAN_ARGS)"

# Sign-off of the shrunk revision, with its own checks
signoff_shrink: views $(SHRINK_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory signoff_shrink_run || status=1; \
	$(MAKE) --no-print-directory signoff_shrink_own || status=1; \
	exit $$status

signoff_shrink_run: views $(SHRINK_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/imm_shrink.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/imm_shrink

signoff_shrink_own: $(SHRINK_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory shrink_scan_test || status=1; \
	$(MAKE) --no-print-directory shrink_clock_report || status=1; \
	$(MAKE) --no-print-directory shrink_scan_enable_slew || status=1; \
	$(MAKE) --no-print-directory shrink_checks || status=1; \
	$(MAKE) --no-print-directory shrink_own_check_faults || status=1; \
	exit $$status
