# Layout of the imm block on the stock flow, from the synthesized netlist

FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT     := $(abspath $(FLOW_DIR)/..)
FLOW_WORK     ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT  ?= base
FLOW_NETLIST  ?= build/synth/imm.v
FLOW_SDC      ?= constraints/imm_func.sdc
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
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-place

$(FLOW_RESULTS)/3_place.checked: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/check_place.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_place
	touch $@

# Clock tree
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/post_cts.tcl | $(FLOW_RESULTS)/3_place.checked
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
