# Revision imm_spare: spare-cell groups placed into empty sites of the
# routed imm_1g1, for later changes in metal only
#
# The grade's period holds for every step, as for imm_1g1. SPARE_VARIANT
# and SPARE_LIMIT make the pilot (two groups) in a folder of its own:
#   make spare SPARE_VARIANT=spare_pilot SPARE_LIMIT=2
SPARE_VARIANT ?= spare
SPARE_LIMIT   ?= 0
SPARE_RESULTS  = $(FLOW_WORK)/results/asap7/imm/$(SPARE_VARIANT)
SPARE_REPORTS  = $(FLOW_WORK)/reports/asap7/imm/$(SPARE_VARIANT)
SPARE_LOGS     = $(FLOW_WORK)/logs/asap7/imm/$(SPARE_VARIANT)

ifeq ($(FLOW_VARIANT),$(SPARE_VARIANT))
export IMM_CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
endif

SPARE_MAKE = env IMM_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(SPARE_VARIANT) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO1_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  GRADE_FUNC_SDC=$(GRADE_FUNC_SDC) \
  GRADE_SHIFT_SDC=$(GRADE_SHIFT_SDC)

# Views of the cells and macros that the site search reads
SPARE_LEF = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

.PHONY: spare spare_gds spare_timing spare_picture

spare: $(SPARE_RESULTS)/6_final.def $(SPARE_REPORTS)/final.png

spare_gds: $(SPARE_RESULTS)/6_final.gds

# Start: imm_1g1's final database
$(SPARE_RESULTS)/10_0_start.odb: $(GRADE_RESULTS)/6_final.def
	mkdir -p $(SPARE_RESULTS) $(SPARE_REPORTS)
	cp $(GRADE_RESULTS)/6_final.odb $@
	cp $(GRADE_RESULTS)/6_final.sdc $(SPARE_RESULTS)/10_0_start.sdc

# Sites of the groups, and the reach from every cell to its nearest group
$(SPARE_REPORTS)/10_spare_plan.txt: $(GRADE_RESULTS)/6_final.def $(FLOW_ROOT)/scripts/spare_sites.py
	mkdir -p $(SPARE_REPORTS)
	python3 $(FLOW_ROOT)/scripts/spare_sites.py --def $(GRADE_RESULTS)/6_final.def --lef $(SPARE_LEF) \
	  --limit $(SPARE_LIMIT) --plan $@ --report $(SPARE_REPORTS)/10_spare_sites.txt

# The groups, their tie nets, and fill back around them
$(SPARE_RESULTS)/10_1_place.odb: $(SPARE_RESULTS)/10_0_start.odb $(SPARE_REPORTS)/10_spare_plan.txt \
  $(ECO_DIR)/spare_place.tcl
	$(SPARE_MAKE) run RUN_SCRIPT=$(ECO_DIR)/spare_place.tcl SPARE_PLAN=$(SPARE_REPORTS)/10_spare_plan.txt \
	  RUN_LOG_NAME_STEM=10_1_place

$(SPARE_RESULTS)/10_1_place.def: $(SPARE_RESULTS)/10_1_place.odb ;

# The tie nets routed with every other wire held, and spliced into the
# groups' DEF
$(SPARE_RESULTS)/10_2_held.def: $(SPARE_RESULTS)/10_1_place.def $(ECO_DIR)/held_route.tcl
	$(SPARE_MAKE) run RUN_SCRIPT=$(ECO_DIR)/held_route.tcl HELD_ROUTE_DEF=$< \
	  HELD_ROUTE_NETS=$(SPARE_REPORTS)/10_spare_nets.txt HELD_ROUTE_OUT=$@ \
	  HELD_ROUTE_REPORT=$(SPARE_REPORTS)/10_2_held RUN_LOG_NAME_STEM=10_2_held

$(SPARE_RESULTS)/10_2_route.def: $(SPARE_RESULTS)/10_2_held.def $(FLOW_ROOT)/scripts/splice_def.py
	python3 $(FLOW_ROOT)/scripts/splice_def.py --base $(SPARE_RESULTS)/10_1_place.def --routed $< \
	  --nets $(SPARE_REPORTS)/10_spare_nets.txt --out $@

# The spliced DEF as the revision's database, with the chain list, then the
# stock final report and GDS merge
$(SPARE_RESULTS)/6_1_fill.odb: $(SPARE_RESULTS)/10_2_route.def $(ECO_DIR)/eco_database.tcl $(ECO_DIR)/scan_trace.tcl
	$(SPARE_MAKE) run RUN_SCRIPT=$(ECO_DIR)/eco_database.tcl ECO_DEF=$< ECO_DB=$@ RUN_LOG_NAME_STEM=10_3_database
	cp $(SPARE_RESULTS)/10_0_start.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	cp $(SPARE_RESULTS)/10_0_start.sdc $(SPARE_RESULTS)/6_final.sdc

$(SPARE_RESULTS)/6_final.def: $(SPARE_RESULTS)/6_1_fill.odb
	$(SPARE_MAKE) do-6_report

$(SPARE_RESULTS)/6_final.v: $(SPARE_RESULTS)/6_final.def ;

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_final.def
	$(SPARE_MAKE) do-gds

# Both modes at both corners after routing, clock nets included, on the
# flow's extraction
spare_timing: $(foreach mode,func shift,$(SPARE_REPORTS)/10_4_timing_$(mode).txt)

$(SPARE_REPORTS)/10_4_timing_%.txt: $(SPARE_RESULTS)/6_final.def $(ECO_DIR)/eco_timing.tcl $(ECO_DIR)/grade_common.tcl
	$(SPARE_MAKE) run RUN_SCRIPT=$(ECO_DIR)/eco_timing.tcl ECO_TIMING_STAGE=6_final ECO_TIMING_MODE=$* \
	  ECO_TIMING_REPORT=$@ RUN_LOG_NAME_STEM=10_4_timing_$*

# The same for the start, imm_1g1's final database
$(SPARE_REPORTS)/10_0_timing_%.txt: $(SPARE_RESULTS)/10_0_start.odb $(ECO_DIR)/eco_timing.tcl $(ECO_DIR)/grade_common.tcl
	$(SPARE_MAKE) run RUN_SCRIPT=$(ECO_DIR)/eco_timing.tcl ECO_TIMING_STAGE=10_0_start ECO_TIMING_MODE=$* \
	  ECO_TIMING_REPORT=$@ RUN_LOG_NAME_STEM=10_0_timing_$*

spare_timing: $(foreach mode,func shift,$(SPARE_REPORTS)/10_0_timing_$(mode).txt)

# Pictures: the whole block, and the groups over it
$(SPARE_REPORTS)/final.png: $(SPARE_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(SPARE_MAKE) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/picture.tcl PICTURE_DEF=$< PICTURE_KIND=final \
	  PICTURE_FILE=$@ RUN_LOG_NAME_STEM=10_picture

# The groups highlighted over the whole block
spare_picture: $(SPARE_REPORTS)/groups.png

$(SPARE_REPORTS)/groups.png: $(SPARE_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(SPARE_MAKE) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/picture.tcl PICTURE_DEF=$< PICTURE_KIND=highlight PICTURE_CELLS='spare_*' \
	  PICTURE_FILE=$@ RUN_LOG_NAME_STEM=10_groups_picture

# The revision's checks in CI: its constraints at the grade's period on the
# synthesized netlist. Its RTL and bench are imm_1g1's, whose bench CI runs
# as bench_1g1.
.PHONY: early_spare

early_spare: views $(ECO1_NETLIST)
	$(SIGNOFF) run signoff/imm_spare.toml --early $(ECO1_NETLIST) --out build/signoff/early_spare

# Pilot: wire delay of a spare gate over 10 to 80 um, at the slow corner
.PHONY: spare_reach

spare_reach: $(SPARE_REPORTS)/10_spare_reach.txt

$(SPARE_REPORTS)/10_spare_reach.txt: $(SPARE_RESULTS)/6_final.def $(ECO_DIR)/spare_reach.tcl
	$(SPARE_MAKE) run RUN_SCRIPT=$(ECO_DIR)/spare_reach.tcl SPARE_REACH_REPORT=$@ RUN_LOG_NAME_STEM=10_reach

# The revision's own checks
# The layout against imm_1g1's: no start cell moved, every new cell a spare
# of a whole group with its inputs on its tie cell, fill changed only where
# a group stands; pins, pin plan and chains as imm_1g1's; then the floorplan
# check with the spares counted apart and the chains filled by the
# function's scan flops.
SPARE_CHANGE_LISTS = $(addprefix $(SPARE_REPORTS)/,10_spare_cells.txt 10_spare_fill.txt 10_spare_nets.txt)
SPARE_FLOORPLAN_ARGS = $(SHRINK_FLOORPLAN_ARGS) --chains $(SPARE_RESULTS)/scan_chains.txt
SPARE_PINS = $(FLOW_ROOT)/build/spare_checks

.PHONY: spare_checks spare_scan_test spare_clock_report spare_scan_enable_slew spare_own_check_faults \
  signoff_spare_run signoff_spare_at_1g0 signoff_spare_own signoff_spare

spare_checks: $(SPARE_RESULTS)/6_final.def
	python3 $(FLOW_ROOT)/scripts/compare_def.py --spares --before $(GRADE_RESULTS)/6_final.def \
	  --after $(SPARE_RESULTS)/6_final.def --cells $(SPARE_CHANGE_LISTS)
	mkdir -p $(SPARE_PINS)
	python3 $(FLOW_ROOT)/scripts/pin_plan.py --def $(GRADE_RESULTS)/6_final.def \
	  --out $(SPARE_PINS)/start_pins.txt --title "imm (start)"
	python3 $(FLOW_ROOT)/scripts/pin_plan.py --def $(SPARE_RESULTS)/6_final.def \
	  --out $(SPARE_PINS)/final_pins.txt --title "imm (start)"
	cmp $(SPARE_PINS)/start_pins.txt $(SPARE_PINS)/final_pins.txt && echo "pin plan: as imm_1g1's"
	cmp $(GRADE_RESULTS)/scan_chains.txt $(SPARE_RESULTS)/scan_chains.txt && echo "scan chains: as imm_1g1's"
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(SPARE_RESULTS)/6_final.def \
	  --config $(FLOW_DIR)/config.mk $(SPARE_FLOORPLAN_ARGS)

spare_scan_test: $(SPARE_RESULTS)/6_final.v
	python3 $(FLOW_ROOT)/scripts/scan_shift_test.py --netlist $< \
	  --chains $(SPARE_RESULTS)/scan_chains.txt --liberty $(SCAN_LIBERTY) \
	  --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)" --work $(FLOW_ROOT)/build/scan_test/spare

spare_clock_report: $(SPARE_RESULTS)/6_final.def
	$(SPARE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl \
	  CLOCK_STAGE=6_final RUN_LOG_NAME_STEM=6_clock_report

spare_scan_enable_slew: $(SPARE_RESULTS)/6_final.def
	$(SPARE_MAKE) $(SCAN_ENABLE_SLEW) RUN_LOG_NAME_STEM=6_scan_enable_slew

spare_own_check_faults: $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.v
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py spare --work $(FAULT_WORK)/spare \
	  --placed-def $(SPARE_RESULTS)/6_final.def --base-def $(GRADE_RESULTS)/6_final.def \
	  --change-lists $(SPARE_CHANGE_LISTS) --config $(FLOW_DIR)/config.mk \
	  --floorplan-args "$(SPARE_FLOORPLAN_ARGS)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py clock --work $(FAULT_WORK)/spare \
	  --results $(SPARE_RESULTS) --flow-make "$(SPARE_MAKE)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py scan_enable_slew --work $(FAULT_WORK)/spare \
	  --results $(SPARE_RESULTS) --flow-make "$(SPARE_MAKE) $(SCAN_ENABLE_SLEW)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py scan --work $(FLOW_ROOT)/build/scan_test/spare \
	  --netlist $(SPARE_RESULTS)/6_final.v --chains $(SPARE_RESULTS)/scan_chains.txt \
	  --liberty $(SCAN_LIBERTY) --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)"

# Sign-off of the revision against the 1.1 GHz grade's limits; its layout
# at the 1.0 GHz limits and its own checks are targets of their own, which
# make signoff runs beside other levels' sign-off runs
signoff_spare_run: views $(SPARE_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/imm_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/imm_spare

# The same layout against the released 1.0 GHz limits, timing only, at
# SIGNOFF_TIMING_JOBS jobs; it needs the layout alone, so make signoff
# runs it beside other runs
signoff_spare_at_1g0: views $(SPARE_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/imm_spare_at_1g0.toml --only timing -j $(SIGNOFF_TIMING_JOBS) --out build/signoff/imm_spare_at_1g0

signoff_spare_own: $(SPARE_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory spare_scan_test || status=1; \
	$(MAKE) --no-print-directory spare_clock_report || status=1; \
	$(MAKE) --no-print-directory spare_scan_enable_slew || status=1; \
	$(MAKE) --no-print-directory spare_checks || status=1; \
	$(MAKE) --no-print-directory spare_own_check_faults || status=1; \
	exit $$status

signoff_spare:
	status=0; \
	$(MAKE) --no-print-directory signoff_spare_run || status=1; \
	$(MAKE) --no-print-directory signoff_spare_at_1g0 || status=1; \
	$(MAKE) --no-print-directory signoff_spare_own || status=1; \
	exit $$status
