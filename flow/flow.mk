# Layout of the imm block on the stock flow, from the synthesized netlist

FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT     := $(abspath $(FLOW_DIR)/..)
FLOW_WORK     ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT  ?= base
FLOW_NETLIST  ?= build/synth/imm.v
FLOW_SDC      ?= constraints/imm_func.sdc
FLOW_SHIFT_SDC ?= constraints/imm_shift.sdc
OPENROAD_EXE  ?= openroad
PICTURE_EXE   ?= openroad

FLOW_HOME     ?= /opt/orfs/flow
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/imm/$(FLOW_VARIANT)
FLOW_REPORTS   = $(FLOW_WORK)/reports/asap7/imm/$(FLOW_VARIANT)

# Each stage runs through the stock flow's do- targets, which skip its own
# dependency checks. The rules below restart from the first stage whose
# inputs changed.
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC))

# The database format is the layout tool's own, so pictures go through DEF.
FLOW_DEF = $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl
FLOW_PICTURE = QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run \
  OPENROAD_EXE=$(PICTURE_EXE) RUN_SCRIPT=$(FLOW_DIR)/picture.tcl

.PHONY: floorplan place cts grt check_floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.def

place: $(FLOW_RESULTS)/3_place.checked $(FLOW_REPORTS)/placement.png

cts: $(FLOW_RESULTS)/4_cts.odb

grt: place $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_REPORTS)/congestion.png

check_floorplan: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def \
	  --floorplan-def $(FLOW_RESULTS)/2_floorplan.def --config $(FLOW_DIR)/config.mk

# Netlist
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_DIR)/config.mk
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

# Floorplan, pins, scan flops, taps and power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb \
    $(addprefix $(FLOW_DIR)/,floorplan.tcl pins.tcl scan_swap.tcl pdn.tcl)
	$(FLOW_MAKE) do-floorplan

# Global and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb \
    $(addprefix $(FLOW_DIR)/,scan_stitch.tcl port_buffers.tcl)
	$(FLOW_MAKE) do-place

$(FLOW_RESULTS)/3_place.checked: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/check_place.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_place
	touch $@

# Clock tree
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/pre_cts.tcl $(FLOW_DIR)/post_cts.tcl | $(FLOW_RESULTS)/3_place.checked
	$(FLOW_MAKE) do-cts

# Global route
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) do-5_1_grt

# Layouts as DEF
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb $(FLOW_DIR)/write_def.tcl
	$(FLOW_DEF) FLOW_STAGE=$* RUN_LOG_NAME_STEM=$*_def

# Pictures
$(FLOW_REPORTS)/placement.png: $(FLOW_RESULTS)/3_place.def $(FLOW_DIR)/picture.tcl
	$(FLOW_PICTURE) PICTURE_DEF=$< PICTURE_KIND=placement PICTURE_FILE=$@ RUN_LOG_NAME_STEM=3_picture

$(FLOW_REPORTS)/congestion.png: $(FLOW_RESULTS)/5_1_grt.def $(FLOW_DIR)/picture.tcl
	$(FLOW_PICTURE) PICTURE_DEF=$< PICTURE_KIND=congestion PICTURE_FILE=$@ RUN_LOG_NAME_STEM=5_picture

# Detailed route and filler cells
# The global route is taken as it stands, so the stock do-route, which
# starts with the global route again, is not used.
.PHONY: route shift finish gds def timing scan_test clock_report scan_enable_slew own_check_faults signoff_base signoff_base_run signoff_base_own

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_DIR)/eco_hold.tcl
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and parasitics
finish: $(FLOW_RESULTS)/6_final.def $(FLOW_REPORTS)/final.png

def: $(FLOW_RESULTS)/6_final.def

# Shift-mode repair of the scan enable tree, which the functional
# constraints hold constant
shift: $(FLOW_RESULTS)/5_4_shift.odb

$(FLOW_RESULTS)/5_4_shift.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_DIR)/shift_repair.tcl $(FLOW_SHIFT_SDC)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/shift_repair.tcl IMM_SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC)) \
	  RUN_LOG_NAME_STEM=5_4_shift

# The stock density fill only copies the routed database when no fill rules
# are given, so the copy is made here from the shift step's database.
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_4_shift.odb
	cp $< $(FLOW_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report

# Picture of the routed block
$(FLOW_REPORTS)/final.png: $(FLOW_RESULTS)/6_final.def $(FLOW_DIR)/picture.tcl
	$(FLOW_PICTURE) PICTURE_DEF=$< PICTURE_KIND=final PICTURE_FILE=$@ RUN_LOG_NAME_STEM=6_picture

# GDS merged from the final DEF with the cells' and macros' layouts
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

# Netlists written from the layout
$(FLOW_RESULTS)/%.v: $(FLOW_RESULTS)/%.odb $(FLOW_DIR)/write_netlist.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/write_netlist.tcl FLOW_STAGE=$* RUN_LOG_NAME_STEM=$*_netlist

# The final netlist comes with the final DEF.
$(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.def ;

# Scan shift simulation on a netlist from the layout
SCAN_STAGE ?= 6_final
SCAN_VERILATOR ?= verilator
SCAN_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*)

scan_test: $(FLOW_RESULTS)/$(SCAN_STAGE).v
	python3 $(FLOW_ROOT)/scripts/scan_shift_test.py --netlist $< \
	  --chains $(FLOW_RESULTS)/scan_chains.txt --liberty $(SCAN_LIBERTY) \
	  --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)" --work $(FLOW_ROOT)/build/scan_test/$(SCAN_STAGE)

# Setup and hold by clock in both modes
TIMING_STAGE ?= 6_final

timing: $(FLOW_RESULTS)/$(TIMING_STAGE).odb
	for mode in func shift; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/timing_report.tcl TIMING_STAGE=$(TIMING_STAGE) \
	    TIMING_SDC=$(FLOW_ROOT)/constraints/imm_$$mode.sdc RUN_LOG_NAME_STEM=$(TIMING_STAGE)_timing_$$mode || exit 1; \
	done

# Clock skew and insertion delay on the final database
clock_report: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl \
	  CLOCK_STAGE=6_final RUN_LOG_NAME_STEM=6_clock_report

# Transition on the scan enable tree at the slow corner, 5% under the
# sign-off limit of 320 ps, on the flow's own extraction
SCAN_ENABLE_SLEW_PS = 304
SCAN_ENABLE_SLEW = run RUN_SCRIPT=$(FLOW_ROOT)/scripts/scan_enable_slew.tcl FLOW_ROOT_DIR=$(FLOW_ROOT) \
  SLEW_STAGE=6_final SLEW_SDC=$(abspath $(FLOW_SHIFT_SDC)) SLEW_LIMIT_PS=$(SCAN_ENABLE_SLEW_PS)

scan_enable_slew: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) $(SCAN_ENABLE_SLEW) RUN_LOG_NAME_STEM=6_scan_enable_slew

# The project's own layout checks, each shown to fail on a broken copy of
# its input (scripts/own_check_faults.py)
FAULT_WORK = $(FLOW_ROOT)/build/own_check_faults

own_check_faults: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/6_final.def \
  $(FLOW_RESULTS)/$(SCAN_STAGE).v
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py floorplan --work $(FAULT_WORK) \
	  --placed-def $(FLOW_RESULTS)/3_place.def --floorplan-def $(FLOW_RESULTS)/2_floorplan.def \
	  --config $(FLOW_DIR)/config.mk
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py clock --work $(FAULT_WORK) \
	  --results $(FLOW_RESULTS) --flow-make "$(FLOW_MAKE)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py scan_enable_slew --work $(FAULT_WORK) \
	  --results $(FLOW_RESULTS) --flow-make "$(FLOW_MAKE) $(SCAN_ENABLE_SLEW)"
	python3 $(FLOW_ROOT)/scripts/own_check_faults.py scan --work $(FLOW_ROOT)/build/scan_test/$(SCAN_STAGE) \
	  --netlist $(FLOW_RESULTS)/$(SCAN_STAGE).v --chains $(FLOW_RESULTS)/scan_chains.txt \
	  --liberty $(SCAN_LIBERTY) --models $(wildcard $(FLOW_ROOT)/rtl/models/*.sv) \
	  --verilator "$(SCAN_VERILATOR)"

# Sign-off of the base from the sources: everything is rebuilt to GDS first.
# The project's own checks run even where the sign-off command fails, and any
# failure fails the target.
signoff_base: views gds $(FLOW_RESULTS)/6_final.v
	status=0; \
	$(MAKE) --no-print-directory signoff_base_run || status=1; \
	$(MAKE) --no-print-directory signoff_base_own || status=1; \
	exit $$status

signoff_base_run: views gds $(FLOW_RESULTS)/6_final.v
	$(SIGNOFF) run signoff/imm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/imm

signoff_base_own: gds $(FLOW_RESULTS)/6_final.v
	status=0; \
	$(MAKE) --no-print-directory scan_test || status=1; \
	$(MAKE) --no-print-directory clock_report || status=1; \
	$(MAKE) --no-print-directory scan_enable_slew || status=1; \
	$(MAKE) --no-print-directory check_floorplan || status=1; \
	$(MAKE) --no-print-directory own_check_faults || status=1; \
	exit $$status
