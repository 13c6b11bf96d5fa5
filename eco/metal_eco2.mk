# Revision imm_metal_eco2: the capture unit drops a due LLR start in the
# cycle of the waiting sample's last decision beat, in metal and via layers
# only, on the spare cells that imm_metal_eco1 left free

# Sources: copies of rtl/ and tb/ with the patches of imm_metal_eco1 and
# then this change's, which design_metal_eco2.json names
METAL2_DIR       := build/last_decision
METAL2_PATCH_DIR := eco/last_decision
METAL2_RTL_PATCHES := $(ECO1_RTL_PATCH) $(METAL_RTL_PATCH) $(METAL2_PATCH_DIR)/rtl.patch
METAL2_TB_PATCHES  := $(ECO1_TB_PATCH) $(METAL_TB_PATCH) $(METAL2_PATCH_DIR)/tb.patch

METAL2_RTL := $(addprefix $(METAL2_DIR)/,$(ECO1_RTL_SOURCES))
METAL2_TB  := $(addprefix $(METAL2_DIR)/,$(ECO1_TB_SOURCES))

# Copy folder $(2) to $(1) and apply the patches $(3) in order, in a scratch
# folder that is moved into place only when every patch applied without fuzz
define patched_copy
	rm -rf $(1)/$(2) $(1)/$(2).new
	mkdir -p $(1)/$(2).new
	cp -r $(2) $(1)/$(2).new/$(2)
	for patch in $(3); do \
	  patch -p1 --forward --force --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(1)/$(2).new -i $(abspath .)/$$patch \
	  || { rm -rf $(1)/$(2).new; echo "$$patch does not apply to $(2)/"; exit 1; }; \
	done
	mv $(1)/$(2).new/$(2) $(1)/$(2)
	rmdir $(1)/$(2).new
endef

.PHONY: metal2_sources
metal2_sources: $(METAL2_RTL) $(METAL2_TB)

$(METAL2_RTL) &: $(ECO1_RTL_SOURCES) $(METAL2_RTL_PATCHES)
	$(call patched_copy,$(METAL2_DIR),rtl,$(METAL2_RTL_PATCHES))

$(METAL2_TB) &: $(ECO1_TB_SOURCES) $(METAL2_TB_PATCHES)
	$(call patched_copy,$(METAL2_DIR),tb,$(METAL2_TB_PATCHES))

.PHONY: bench_metal_eco2

bench_metal_eco2: views metal2_sources
	$(SIGNOFF) run signoff/imm_metal_eco2.toml --only lock,design,bench -j 8 --out build/signoff/bench_metal_eco2

# Layout: a metal-only change on imm_metal_eco1's final database
METAL2_VARIANT := metal_eco2
METAL2_RESULTS  = $(FLOW_WORK)/results/asap7/imm/$(METAL2_VARIANT)
METAL2_REPORTS  = $(FLOW_WORK)/reports/asap7/imm/$(METAL2_VARIANT)
METAL2_NETLIST  = $(METAL2_DIR)/synth/imm.v

ifeq ($(FLOW_VARIANT),$(METAL2_VARIANT))
export IMM_CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
endif

METAL2_MAKE = env IMM_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(METAL2_VARIANT) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(METAL2_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  GRADE_FUNC_SDC=$(GRADE_FUNC_SDC) \
  GRADE_SHIFT_SDC=$(GRADE_SHIFT_SDC)

.PHONY: metal_eco2 metal_eco2_gds metal_eco2_timing metal_eco2_picture

metal_eco2: $(METAL2_RESULTS)/6_final.def $(METAL2_REPORTS)/final.png $(METAL2_REPORTS)/11_5_changed_after.txt

metal_eco2_gds: $(METAL2_RESULTS)/6_final.gds

# Start: imm_metal_eco1's final database
$(METAL2_RESULTS)/11_0_start.odb: $(METAL_RESULTS)/6_final.def
	mkdir -p $(METAL2_RESULTS) $(METAL2_REPORTS)
	cp $(METAL_RESULTS)/6_final.odb $@
	cp $(METAL_RESULTS)/6_final.sdc $(METAL2_RESULTS)/11_0_start.sdc

# The registers whose next state the change alters, which must be exactly
# those whose data pins the patch takes over. Random values never meet the
# change's condition, so a fourth block of values holds it (guide.txt).
$(METAL2_REPORTS)/11_changed_registers.txt: $(METAL2_NETLIST) $(METAL_RESULTS)/6_final.v $(METAL2_PATCH_DIR)/bindings.txt \
  $(METAL2_PATCH_DIR)/guide.txt $(FLOW_ROOT)/scripts/changed_registers.py $(FLOW_ROOT)/scripts/eco_cones.py
	mkdir -p $(METAL2_REPORTS)
	python3 $(FLOW_ROOT)/scripts/changed_registers.py --reference $(METAL2_NETLIST) --start $(METAL_RESULTS)/6_final.v \
	  --liberty $(ECO1_LIBERTY) --expect $(METAL2_PATCH_DIR)/bindings.txt --guide $(METAL2_PATCH_DIR)/guide.txt --out $@

# The nearest free spare of its type for each cell of the change
$(METAL2_REPORTS)/11_assignment.txt: $(METAL2_DIR)/patch/patch.v $(METAL2_PATCH_DIR)/bindings.txt \
  $(METAL_RESULTS)/6_final.def $(FLOW_ROOT)/scripts/spare_assign.py $(METAL2_REPORTS)/11_changed_registers.txt
	mkdir -p $(METAL2_REPORTS)
	python3 $(FLOW_ROOT)/scripts/spare_assign.py --patch $(METAL2_DIR)/patch/patch.v \
	  --bindings $(METAL2_PATCH_DIR)/bindings.txt --def $(METAL_RESULTS)/6_final.def --prefix eco3_ --out $@

# Rewiring, the held route and the database, with imm_metal_eco1's scripts
$(METAL2_RESULTS)/11_1_logic.odb: $(METAL2_RESULTS)/11_0_start.odb $(METAL2_REPORTS)/11_assignment.txt \
  $(ECO_DIR)/metal_logic.tcl
	$(METAL2_MAKE) run RUN_SCRIPT=$(ECO_DIR)/metal_logic.tcl METAL_ASSIGNMENT=$(METAL2_REPORTS)/11_assignment.txt \
	  METAL_NET_PREFIX=eco3_ RUN_LOG_NAME_STEM=11_1_logic

$(METAL2_RESULTS)/11_1_logic.def: $(METAL2_RESULTS)/11_1_logic.odb ;

$(METAL2_RESULTS)/11_2_held.def: $(METAL2_RESULTS)/11_1_logic.def $(ECO_DIR)/held_route.tcl
	$(METAL2_MAKE) run RUN_SCRIPT=$(ECO_DIR)/held_route.tcl HELD_ROUTE_DEF=$< \
	  HELD_ROUTE_NETS=$(METAL2_REPORTS)/11_change.txt HELD_ROUTE_OUT=$@ \
	  HELD_ROUTE_REPORT=$(METAL2_REPORTS)/11_2_held RUN_LOG_NAME_STEM=11_2_held

$(METAL2_RESULTS)/11_2_route.def: $(METAL2_RESULTS)/11_2_held.def $(FLOW_ROOT)/scripts/splice_def.py
	python3 $(FLOW_ROOT)/scripts/splice_def.py --base $(METAL2_RESULTS)/11_1_logic.def --routed $< \
	  --nets $(METAL2_REPORTS)/11_change.txt --out $@

$(METAL2_RESULTS)/6_1_fill.odb: $(METAL2_RESULTS)/11_2_route.def $(ECO_DIR)/eco_database.tcl $(ECO_DIR)/scan_trace.tcl
	$(METAL2_MAKE) run RUN_SCRIPT=$(ECO_DIR)/eco_database.tcl ECO_DEF=$< ECO_DB=$@ RUN_LOG_NAME_STEM=11_3_database
	cp $(METAL2_RESULTS)/11_0_start.sdc $(METAL2_RESULTS)/6_1_fill.sdc
	cp $(METAL2_RESULTS)/11_0_start.sdc $(METAL2_RESULTS)/6_final.sdc

$(METAL2_RESULTS)/6_final.def: $(METAL2_RESULTS)/6_1_fill.odb
	$(METAL2_MAKE) do-6_report

$(METAL2_RESULTS)/6_final.v: $(METAL2_RESULTS)/6_final.def ;

$(METAL2_RESULTS)/6_final.gds: $(METAL2_RESULTS)/6_final.def
	$(METAL2_MAKE) do-gds

# The final netlist against the reference: no register may differ
$(METAL2_REPORTS)/11_5_changed_after.txt: $(METAL2_RESULTS)/6_final.v $(METAL2_NETLIST) \
  $(METAL2_PATCH_DIR)/guide.txt $(FLOW_ROOT)/scripts/changed_registers.py
	python3 $(FLOW_ROOT)/scripts/changed_registers.py --reference $(METAL2_NETLIST) --start $(METAL2_RESULTS)/6_final.v \
	  --liberty $(ECO1_LIBERTY) --expect /dev/null --guide $(METAL2_PATCH_DIR)/guide.txt --out $@

metal_eco2_timing: $(foreach mode,func shift,$(METAL2_REPORTS)/11_4_timing_$(mode).txt)

$(METAL2_REPORTS)/11_4_timing_%.txt: $(METAL2_RESULTS)/6_final.def $(ECO_DIR)/eco_timing.tcl $(ECO_DIR)/grade_common.tcl
	$(METAL2_MAKE) run RUN_SCRIPT=$(ECO_DIR)/eco_timing.tcl ECO_TIMING_STAGE=6_final ECO_TIMING_MODE=$* \
	  ECO_TIMING_REPORT=$@ RUN_LOG_NAME_STEM=11_4_timing_$*

$(METAL2_REPORTS)/final.png: $(METAL2_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(METAL2_MAKE) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/picture.tcl PICTURE_DEF=$< PICTURE_KIND=final \
	  PICTURE_FILE=$@ RUN_LOG_NAME_STEM=11_picture

metal_eco2_picture: $(METAL2_REPORTS)/change.png

$(METAL2_REPORTS)/change.png: $(METAL2_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	cells="$$(awk '$$1 == "rewired" {print $$2}' $(METAL2_REPORTS)/11_change.txt | tr '\n' ' ')" || exit 1; \
	QT_QPA_PLATFORM=offscreen $(METAL2_MAKE) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/picture.tcl PICTURE_DEF=$< PICTURE_KIND=region \
	  PICTURE_CELLS="$$cells" PICTURE_FILE=$@ RUN_LOG_NAME_STEM=11_change_picture

.PHONY: early_metal_eco2

early_metal_eco2: views $(METAL2_NETLIST)
	$(SIGNOFF) run signoff/imm_metal_eco2.toml --early $(METAL2_NETLIST) --out build/signoff/early_metal_eco2

# The revision's own checks
# The layout against imm_metal_eco1's: no cell added, removed, moved or
# resized, fill included, and every cell whose connections changed on the
# change's list; pins, pin plan and chains as imm_1g1's; then the floorplan
# check with the spares counted apart
METAL2_CHANGE_LISTS = $(METAL2_REPORTS)/11_change.txt
METAL2_FLOORPLAN_ARGS = $(SHRINK_FLOORPLAN_ARGS) --chains $(METAL2_RESULTS)/scan_chains.txt
METAL2_PINS = $(FLOW_ROOT)/build/metal_eco2_checks

.PHONY: metal_eco2_checks metal_eco2_scan_test metal_eco2_clock_report metal_eco2_scan_enable_slew \
  metal_eco2_own_check_faults signoff_metal_eco2_run signoff_metal_eco2_at_1g0 signoff_metal_eco2_own signoff_metal_eco2

metal_eco2_checks: $(METAL2_RESULTS)/6_final.def
	python3 $(FLOW_ROOT)/scripts/compare_def.py --metal-only --before $(METAL_RESULTS)/6_final.def \
	  --after $(METAL2_RESULTS)/6_final.def --cells $(METAL2_CHANGE_LISTS)
	mkdir -p $(METAL2_PINS)
	python3 $(FLOW_ROOT)/scripts/pin_plan.py --def $(GRADE_RESULTS)/6_final.def \
	  --out $(METAL2_PINS)/start_pins.txt --title "imm (start)"
	python3 $(FLOW_ROOT)/scripts/pin_plan.py --def $(METAL2_RESULTS)/6_final.def \
	  --out $(METAL2_PINS)/final_pins.txt --title "imm (start)"
	cmp $(METAL2_PINS)/start_pins.txt $(METAL2_PINS)/final_pins.txt && echo "pin plan: as imm_1g1's"
	cmp $(GRADE_RESULTS)/scan_chains.txt $(METAL2_RESULTS)/scan_chains.txt && echo "scan chains: as imm_1g1's"
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(METAL2_RESULTS)/6_final.def \
	  --config $(FLOW_DIR)/config.mk $(METAL2_FLOORPLAN_ARGS)

metal_eco2_scan_test: $(METAL2_RESULTS)/6_final.v
	python3 $(FLOW_ROOT)/scripts/scan_shift_test.py --netlist $< \
	  --chains $(METAL2_RESULTS)/scan_chains.txt --liberty $(SCAN_LIBERTY) \
	  --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)" --work $(FLOW_ROOT)/build/scan_test/metal_eco2

metal_eco2_clock_report: $(METAL2_RESULTS)/6_final.def
	$(METAL2_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl \
	  CLOCK_STAGE=6_final RUN_LOG_NAME_STEM=6_clock_report

metal_eco2_scan_enable_slew: $(METAL2_RESULTS)/6_final.def
	$(METAL2_MAKE) $(SCAN_ENABLE_SLEW) RUN_LOG_NAME_STEM=6_scan_enable_slew

metal_eco2_own_check_faults: $(METAL2_RESULTS)/6_final.def $(METAL2_RESULTS)/6_final.v
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py metal --work $(FAULT_WORK)/metal_eco2 \
	  --placed-def $(METAL2_RESULTS)/6_final.def --base-def $(METAL_RESULTS)/6_final.def \
	  --change-lists $(METAL2_CHANGE_LISTS)
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py clock --work $(FAULT_WORK)/metal_eco2 \
	  --results $(METAL2_RESULTS) --flow-make "$(METAL2_MAKE)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py scan_enable_slew --work $(FAULT_WORK)/metal_eco2 \
	  --results $(METAL2_RESULTS) --flow-make "$(METAL2_MAKE) $(SCAN_ENABLE_SLEW)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py scan --work $(FLOW_ROOT)/build/scan_test/metal_eco2 \
	  --netlist $(METAL2_RESULTS)/6_final.v --chains $(METAL2_RESULTS)/scan_chains.txt \
	  --liberty $(SCAN_LIBERTY) --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)"

signoff_metal_eco2_run: views $(METAL2_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/imm_metal_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/imm_metal_eco2

# The same layout against the released 1.0 GHz limits, timing only, at
# SIGNOFF_TIMING_JOBS jobs; it needs the layout alone, so make signoff
# runs it beside other runs
signoff_metal_eco2_at_1g0: views $(METAL2_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/imm_metal_eco2_at_1g0.toml --only timing -j $(SIGNOFF_TIMING_JOBS) --out build/signoff/imm_metal_eco2_at_1g0

signoff_metal_eco2_own: $(METAL2_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory metal_eco2_scan_test || status=1; \
	$(MAKE) --no-print-directory metal_eco2_clock_report || status=1; \
	$(MAKE) --no-print-directory metal_eco2_scan_enable_slew || status=1; \
	$(MAKE) --no-print-directory metal_eco2_checks || status=1; \
	$(MAKE) --no-print-directory metal_eco2_own_check_faults || status=1; \
	exit $$status

signoff_metal_eco2:
	status=0; \
	$(MAKE) --no-print-directory signoff_metal_eco2_run || status=1; \
	$(MAKE) --no-print-directory signoff_metal_eco2_at_1g0 || status=1; \
	$(MAKE) --no-print-directory signoff_metal_eco2_own || status=1; \
	exit $$status

# Slack of the rewired registers on the sign-off's parasitics, before the
# change (imm_metal_eco1) and after it
.PHONY: metal_eco2_registers
METAL2_START_SPEF ?= $(FLOW_ROOT)/build/signoff/imm_metal_eco1/parasitics
METAL2_SIGNOFF_SPEF ?= $(FLOW_ROOT)/build/signoff/imm_metal_eco2/parasitics

metal_eco2_registers: $(METAL2_RESULTS)/6_final.def $(ECO_DIR)/metal_report.tcl
	$(METAL2_MAKE) run RUN_SCRIPT=$(ECO_DIR)/metal_report.tcl METAL_REPORT_DB=$(METAL2_RESULTS)/11_0_start.odb \
	  METAL_REPORT_SPEF=$(METAL2_START_SPEF) METAL_REPORT_REGISTERS=$(METAL2_PATCH_DIR)/bindings.txt \
	  METAL_REPORT_OUT=$(METAL2_REPORTS)/11_6_registers_before.txt RUN_LOG_NAME_STEM=11_6_registers_before
	$(METAL2_MAKE) run RUN_SCRIPT=$(ECO_DIR)/metal_report.tcl METAL_REPORT_DB=$(METAL2_RESULTS)/6_final.odb \
	  METAL_REPORT_SPEF=$(METAL2_SIGNOFF_SPEF) METAL_REPORT_REGISTERS=$(METAL2_PATCH_DIR)/bindings.txt \
	  METAL_REPORT_OUT=$(METAL2_REPORTS)/11_6_registers_after.txt RUN_LOG_NAME_STEM=11_6_registers_after
