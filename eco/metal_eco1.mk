# Revision imm_metal_eco1: the interrupt test register IRQ_SET and ID
# 0x494D4D03, in metal and via layers only, on the spare cells of imm_spare

# Sources: copies of rtl/ and tb/ with the interrupt ECO's patches and then
# this change's patches, which design_metal_eco1.json names
METAL_DIR       := build/irq_set
METAL_PATCH_DIR := eco/irq_set
METAL_RTL_PATCH := $(METAL_PATCH_DIR)/rtl.patch
METAL_TB_PATCH  := $(METAL_PATCH_DIR)/tb.patch

METAL_RTL := $(addprefix $(METAL_DIR)/,$(ECO1_RTL_SOURCES))
METAL_TB  := $(addprefix $(METAL_DIR)/,$(ECO1_TB_SOURCES))

# Copy folder $(1) to build/irq_set and apply the patches $(2) in order.
# As for the interrupt ECO, the copy is made in a scratch folder and moved
# into place only when every patch applied without fuzz.
define metal_copy
	rm -rf $(METAL_DIR)/$(1) $(METAL_DIR)/$(1).new
	mkdir -p $(METAL_DIR)/$(1).new
	cp -r $(1) $(METAL_DIR)/$(1).new/$(1)
	for patch in $(2); do \
	  patch -p1 --forward --force --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(METAL_DIR)/$(1).new -i $(abspath .)/$$patch \
	  || { rm -rf $(METAL_DIR)/$(1).new; echo "$$patch does not apply to $(1)/"; exit 1; }; \
	done
	mv $(METAL_DIR)/$(1).new/$(1) $(METAL_DIR)/$(1)
	rmdir $(METAL_DIR)/$(1).new
endef

.PHONY: metal_sources
metal_sources: $(METAL_RTL) $(METAL_TB)

$(METAL_RTL) &: $(ECO1_RTL_SOURCES) $(ECO1_RTL_PATCH) $(METAL_RTL_PATCH)
	$(call metal_copy,rtl,$(ECO1_RTL_PATCH) $(METAL_RTL_PATCH))

$(METAL_TB) &: $(ECO1_TB_SOURCES) $(ECO1_TB_PATCH) $(METAL_TB_PATCH)
	$(call metal_copy,tb,$(ECO1_TB_PATCH) $(METAL_TB_PATCH))

# The register's bench on both copies: it must fail on the interrupt ECO's
# RTL and pass on this change's
.PHONY: bench_metal_eco1

bench_metal_eco1: views metal_sources
	$(SIGNOFF) run signoff/imm_metal_eco1.toml --only lock,design,bench -j 8 --out build/signoff/bench_metal_eco1

# Layout: a metal-only change on imm_spare's final database
METAL_VARIANT := metal_eco1
METAL_RESULTS  = $(FLOW_WORK)/results/asap7/imm/$(METAL_VARIANT)
METAL_REPORTS  = $(FLOW_WORK)/reports/asap7/imm/$(METAL_VARIANT)
METAL_PATCH_BUILD = $(METAL_DIR)/patch
METAL_NETLIST  = $(METAL_SYNTH_DIR)/imm.v

ifeq ($(FLOW_VARIANT),$(METAL_VARIANT))
export IMM_CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
endif

METAL_MAKE = env IMM_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(METAL_VARIANT) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(METAL_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  GRADE_FUNC_SDC=$(GRADE_FUNC_SDC) \
  GRADE_SHIFT_SDC=$(GRADE_SHIFT_SDC)

# The spare groups' logic types, which the change's logic is mapped onto
SPARE_TYPES = NAND2x1 NOR2x1 INVx2 AOI22x1 OAI22x1 XOR2x1 BUFx4f
SPARE_LIBERTY = $(foreach group,SIMPLE AO OA,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_211120.lib.gz) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

$(METAL_PATCH_BUILD)/spare_cells.lib: $(FLOW_ROOT)/scripts/liberty_cells.py
	mkdir -p $(@D)
	python3 $(FLOW_ROOT)/scripts/liberty_cells.py --cells $(addsuffix _ASAP7_75t_L,$(SPARE_TYPES)) \
	  --liberty $(SPARE_LIBERTY) --out $@

.PHONY: metal_eco1 metal_eco1_gds metal_eco1_timing metal_eco1_picture

metal_eco1: $(METAL_RESULTS)/6_final.def $(METAL_REPORTS)/final.png $(METAL_REPORTS)/11_5_changed_after.txt

metal_eco1_gds: $(METAL_RESULTS)/6_final.gds

# Start: imm_spare's final database
$(METAL_RESULTS)/11_0_start.odb: $(SPARE_RESULTS)/6_final.def
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	cp $(SPARE_RESULTS)/6_final.odb $@
	cp $(SPARE_RESULTS)/6_final.sdc $(METAL_RESULTS)/11_0_start.sdc

# The registers whose next state the change alters, found by simulating
# imm_spare's netlist and the synthesis of the patched RTL; they must be
# exactly those whose data pins the patch takes over
$(METAL_REPORTS)/11_changed_registers.txt: $(METAL_NETLIST) $(SPARE_RESULTS)/6_final.v $(METAL_PATCH_DIR)/bindings.txt \
  $(FLOW_ROOT)/scripts/changed_registers.py $(FLOW_ROOT)/scripts/eco_cones.py
	mkdir -p $(METAL_REPORTS)
	python3 $(FLOW_ROOT)/scripts/changed_registers.py --reference $(METAL_NETLIST) --start $(SPARE_RESULTS)/6_final.v \
	  --liberty $(ECO1_LIBERTY) --expect $(METAL_PATCH_DIR)/bindings.txt --out $@

# The nearest free spare of its type for each cell of the change
$(METAL_REPORTS)/11_assignment.txt: $(METAL_PATCH_BUILD)/patch.v $(METAL_PATCH_DIR)/bindings.txt \
  $(SPARE_RESULTS)/6_final.def $(FLOW_ROOT)/scripts/spare_assign.py $(METAL_REPORTS)/11_changed_registers.txt
	mkdir -p $(METAL_REPORTS)
	python3 $(FLOW_ROOT)/scripts/spare_assign.py --patch $(METAL_PATCH_BUILD)/patch.v \
	  --bindings $(METAL_PATCH_DIR)/bindings.txt --def $(SPARE_RESULTS)/6_final.def --out $@

# The spares rewired, the data pins taken over, and the touched nets' wires
# taken out
$(METAL_RESULTS)/11_1_logic.odb: $(METAL_RESULTS)/11_0_start.odb $(METAL_REPORTS)/11_assignment.txt \
  $(ECO_DIR)/metal_logic.tcl
	$(METAL_MAKE) run RUN_SCRIPT=$(ECO_DIR)/metal_logic.tcl METAL_ASSIGNMENT=$(METAL_REPORTS)/11_assignment.txt \
	  METAL_NET_PREFIX=eco2_ RUN_LOG_NAME_STEM=11_1_logic

$(METAL_RESULTS)/11_1_logic.def: $(METAL_RESULTS)/11_1_logic.odb ;

# The touched nets routed with every other wire held, as for the tie nets
$(METAL_RESULTS)/11_2_held.def: $(METAL_RESULTS)/11_1_logic.def $(ECO_DIR)/held_route.tcl
	$(METAL_MAKE) run RUN_SCRIPT=$(ECO_DIR)/held_route.tcl HELD_ROUTE_DEF=$< \
	  HELD_ROUTE_NETS=$(METAL_REPORTS)/11_change.txt HELD_ROUTE_OUT=$@ \
	  HELD_ROUTE_REPORT=$(METAL_REPORTS)/11_2_held RUN_LOG_NAME_STEM=11_2_held

$(METAL_RESULTS)/11_2_route.def: $(METAL_RESULTS)/11_2_held.def $(FLOW_ROOT)/scripts/splice_def.py
	python3 $(FLOW_ROOT)/scripts/splice_def.py --base $(METAL_RESULTS)/11_1_logic.def --routed $< \
	  --nets $(METAL_REPORTS)/11_change.txt --out $@

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/11_2_route.def $(ECO_DIR)/eco_database.tcl $(ECO_DIR)/scan_trace.tcl
	$(METAL_MAKE) run RUN_SCRIPT=$(ECO_DIR)/eco_database.tcl ECO_DEF=$< ECO_DB=$@ RUN_LOG_NAME_STEM=11_3_database
	cp $(METAL_RESULTS)/11_0_start.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_RESULTS)/11_0_start.sdc $(METAL_RESULTS)/6_final.sdc

$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_MAKE) do-6_report

$(METAL_RESULTS)/6_final.v: $(METAL_RESULTS)/6_final.def ;

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	$(METAL_MAKE) do-gds

# The final netlist against the reference: no register may differ
$(METAL_REPORTS)/11_5_changed_after.txt: $(METAL_RESULTS)/6_final.v $(METAL_NETLIST) \
  $(FLOW_ROOT)/scripts/changed_registers.py
	python3 $(FLOW_ROOT)/scripts/changed_registers.py --reference $(METAL_NETLIST) --start $(METAL_RESULTS)/6_final.v \
	  --liberty $(ECO1_LIBERTY) --expect /dev/null --out $@

# Both modes at both corners after routing, clock nets included
metal_eco1_timing: $(foreach mode,func shift,$(METAL_REPORTS)/11_4_timing_$(mode).txt)

$(METAL_REPORTS)/11_4_timing_%.txt: $(METAL_RESULTS)/6_final.def $(ECO_DIR)/eco_timing.tcl $(ECO_DIR)/grade_common.tcl
	$(METAL_MAKE) run RUN_SCRIPT=$(ECO_DIR)/eco_timing.tcl ECO_TIMING_STAGE=6_final ECO_TIMING_MODE=$* \
	  ECO_TIMING_REPORT=$@ RUN_LOG_NAME_STEM=11_4_timing_$*

$(METAL_REPORTS)/final.png: $(METAL_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(METAL_MAKE) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/picture.tcl PICTURE_DEF=$< PICTURE_KIND=final \
	  PICTURE_FILE=$@ RUN_LOG_NAME_STEM=11_picture

# Close-up of the change: the rewired cells highlighted with their wiring,
# 8 um around them
metal_eco1_picture: $(METAL_REPORTS)/change.png

$(METAL_REPORTS)/change.png: $(METAL_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	cells="$$(awk '$$1 == "rewired" {print $$2}' $(METAL_REPORTS)/11_change.txt | tr '\n' ' ')" || exit 1; \
	QT_QPA_PLATFORM=offscreen $(METAL_MAKE) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(FLOW_DIR)/picture.tcl PICTURE_DEF=$< PICTURE_KIND=region \
	  PICTURE_CELLS="$$cells" PICTURE_FILE=$@ RUN_LOG_NAME_STEM=11_change_picture

# The revision's constraints at the grade's period on its synthesized netlist
.PHONY: early_metal_eco1

early_metal_eco1: views $(METAL_NETLIST)
	$(SIGNOFF) run signoff/imm_metal_eco1.toml --early $(METAL_NETLIST) --out build/signoff/early_metal_eco1

# The revision's own checks
# The layout against imm_spare's: no cell added, removed, moved or resized,
# fill included, and every cell whose connections changed on the change's
# list; pins, pin plan and chains as imm_1g1's; then the floorplan check with
# the spares counted apart.
METAL_CHANGE_LISTS = $(METAL_REPORTS)/11_change.txt
METAL_FLOORPLAN_ARGS = $(SHRINK_FLOORPLAN_ARGS) --chains $(METAL_RESULTS)/scan_chains.txt
METAL_PINS = $(FLOW_ROOT)/build/metal_eco1_checks

.PHONY: metal_eco1_checks metal_eco1_scan_test metal_eco1_clock_report metal_eco1_scan_enable_slew \
  metal_eco1_own_check_faults signoff_metal_eco1_run signoff_metal_eco1_at_1g0 signoff_metal_eco1_own signoff_metal_eco1

metal_eco1_checks: $(METAL_RESULTS)/6_final.def
	python3 $(FLOW_ROOT)/scripts/compare_def.py --metal-only --before $(SPARE_RESULTS)/6_final.def \
	  --after $(METAL_RESULTS)/6_final.def --cells $(METAL_CHANGE_LISTS)
	mkdir -p $(METAL_PINS)
	python3 $(FLOW_ROOT)/scripts/pin_plan.py --def $(GRADE_RESULTS)/6_final.def \
	  --out $(METAL_PINS)/start_pins.txt --title "imm (start)"
	python3 $(FLOW_ROOT)/scripts/pin_plan.py --def $(METAL_RESULTS)/6_final.def \
	  --out $(METAL_PINS)/final_pins.txt --title "imm (start)"
	cmp $(METAL_PINS)/start_pins.txt $(METAL_PINS)/final_pins.txt && echo "pin plan: as imm_1g1's"
	cmp $(GRADE_RESULTS)/scan_chains.txt $(METAL_RESULTS)/scan_chains.txt && echo "scan chains: as imm_1g1's"
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(METAL_RESULTS)/6_final.def \
	  --config $(FLOW_DIR)/config.mk $(METAL_FLOORPLAN_ARGS)

metal_eco1_scan_test: $(METAL_RESULTS)/6_final.v
	python3 $(FLOW_ROOT)/scripts/scan_shift_test.py --netlist $< \
	  --chains $(METAL_RESULTS)/scan_chains.txt --liberty $(SCAN_LIBERTY) \
	  --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)" --work $(FLOW_ROOT)/build/scan_test/metal_eco1

metal_eco1_clock_report: $(METAL_RESULTS)/6_final.def
	$(METAL_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl \
	  CLOCK_STAGE=6_final RUN_LOG_NAME_STEM=6_clock_report

metal_eco1_scan_enable_slew: $(METAL_RESULTS)/6_final.def
	$(METAL_MAKE) $(SCAN_ENABLE_SLEW) RUN_LOG_NAME_STEM=6_scan_enable_slew

metal_eco1_own_check_faults: $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.v
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py metal --work $(FAULT_WORK)/metal_eco1 \
	  --placed-def $(METAL_RESULTS)/6_final.def --base-def $(SPARE_RESULTS)/6_final.def \
	  --change-lists $(METAL_CHANGE_LISTS)
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py clock --work $(FAULT_WORK)/metal_eco1 \
	  --results $(METAL_RESULTS) --flow-make "$(METAL_MAKE)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py scan_enable_slew --work $(FAULT_WORK)/metal_eco1 \
	  --results $(METAL_RESULTS) --flow-make "$(METAL_MAKE) $(SCAN_ENABLE_SLEW)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py scan --work $(FLOW_ROOT)/build/scan_test/metal_eco1 \
	  --netlist $(METAL_RESULTS)/6_final.v --chains $(METAL_RESULTS)/scan_chains.txt \
	  --liberty $(SCAN_LIBERTY) --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)"

signoff_metal_eco1_run: views $(METAL_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/imm_metal_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/imm_metal_eco1

# The same layout against the released 1.0 GHz limits, timing only, at
# SIGNOFF_TIMING_JOBS jobs; it needs the layout alone, so make signoff
# runs it beside other runs
signoff_metal_eco1_at_1g0: views $(METAL_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/imm_metal_eco1_at_1g0.toml --only timing -j $(SIGNOFF_TIMING_JOBS) --out build/signoff/imm_metal_eco1_at_1g0

signoff_metal_eco1_own: $(METAL_RESULTS)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory metal_eco1_scan_test || status=1; \
	$(MAKE) --no-print-directory metal_eco1_clock_report || status=1; \
	$(MAKE) --no-print-directory metal_eco1_scan_enable_slew || status=1; \
	$(MAKE) --no-print-directory metal_eco1_checks || status=1; \
	$(MAKE) --no-print-directory metal_eco1_own_check_faults || status=1; \
	exit $$status

signoff_metal_eco1:
	status=0; \
	$(MAKE) --no-print-directory signoff_metal_eco1_run || status=1; \
	$(MAKE) --no-print-directory signoff_metal_eco1_at_1g0 || status=1; \
	$(MAKE) --no-print-directory signoff_metal_eco1_own || status=1; \
	exit $$status

# Slack of the rewired registers on the sign-off's parasitics, before the
# change (imm_spare) and after it; METAL_SIGNOFF_SPEF names the folder of a
# sign-off run's parasitics/SS.spef and FF.spef for each
.PHONY: metal_eco1_registers
METAL_SPARE_SPEF ?= $(FLOW_ROOT)/build/signoff/imm_spare/parasitics
METAL_SIGNOFF_SPEF ?= $(FLOW_ROOT)/build/signoff/imm_metal_eco1/parasitics

metal_eco1_registers: $(METAL_RESULTS)/6_final.def $(ECO_DIR)/metal_report.tcl
	$(METAL_MAKE) run RUN_SCRIPT=$(ECO_DIR)/metal_report.tcl METAL_REPORT_DB=$(METAL_RESULTS)/11_0_start.odb \
	  METAL_REPORT_SPEF=$(METAL_SPARE_SPEF) METAL_REPORT_REGISTERS=$(METAL_PATCH_DIR)/bindings.txt \
	  METAL_REPORT_OUT=$(METAL_REPORTS)/11_6_registers_before.txt RUN_LOG_NAME_STEM=11_6_registers_before
	$(METAL_MAKE) run RUN_SCRIPT=$(ECO_DIR)/metal_report.tcl METAL_REPORT_DB=$(METAL_RESULTS)/6_final.odb \
	  METAL_REPORT_SPEF=$(METAL_SIGNOFF_SPEF) METAL_REPORT_REGISTERS=$(METAL_PATCH_DIR)/bindings.txt \
	  METAL_REPORT_OUT=$(METAL_REPORTS)/11_6_registers_after.txt RUN_LOG_NAME_STEM=11_6_registers_after
