# Uraninite-IMM block on the ASAP7 stock flow

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

# Design
export PLATFORM     = asap7
export DESIGN_NAME  = imm
export DESIGN_NICKNAME = imm

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/imm.v
export SDC_FILE     ?= $(PROJECT_ROOT)/constraints/imm_func.sdc
# The flow drops SDC_FILE after synthesis, so the tree stage finds the
# constraints under this name.
export IMM_SDC_FILE  = $(SDC_FILE)

export NUM_CORES    = 8
export OR_SEED      = 1

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The macros have a typical view only, so the same file serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The kit's SRAMs have no layout. The merge takes this as one regular
# expression.
export GDS_ALLOW_EMPTY = fake(ram|regfile).*

# Only flops with a scan twin may appear, since every flop but the
# synchronizers becomes SDFH after the floorplan. The platform assigns this
# list after the design settings are read, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# Floorplan
# From the first synthesis: 8,373 um2 of cells (51,486 instances), 1,186 um2
# more once the 16,274 flops become scan flops, about 270 um2 of taps and tie
# cells and 13,377 um2 of macros make 23,209 um2. At 42% that needs 55,260 um2,
# a core of 332.262 x 166.32 um (6,153 sites by 616 rows). The die adds 2.16 um
# on each side, a multiple of both the row height and the M4 pitch, so that
# macros on the row grid also have their pins on M4 tracks.
export DIE_AREA     = 0 0 336.582 170.640
export CORE_AREA    = 2.160 2.160 334.422 168.480

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Placement
export PLACE_DENSITY = 0.55
# Routing and the hold ECO add to the estimated slew: 22 scan enable and
# buffer pins ended at 0.33 ns against the 0.32 ns limit, so repair aims 20%
# under it.
export SLEW_MARGIN = 20
export TIE_SEPARATION = 5
# Chains are stitched by location once the cells have a first place.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl

# Clock tree
# Timing repair moves to POST_CTS_TCL, where the SDC is read again once the
# tree exists, so that port budgets count from the real clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL       = $(FLOW_SCRIPTS)/post_cts.tcl
# Port registers must stay within 30 ps of the mean clock arrival, so the
# tree builder gets no room to spend skew on data paths. Routing, sizing and
# hold buffers added about 35 ps to the skew of a tree built to 30 ps.
export CTS_ARGS           = -max_skew 20

# Hold is repaired to 5 ps past the fast corner's requirement, which covers
# the few ps a block loses when it is timed flat in its top.
export HOLD_SLACK_MARGIN  = 5

# Routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Hold ends that extraction puts under the margin are repaired on the routed
# database.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/eco_hold.tcl
# The flow drops HOLD_SLACK_MARGIN before routing.
export IMM_ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl
