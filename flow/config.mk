# tlp_order layout settings

BLOCK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = tlp_order
export DESIGN_NICKNAME = tlp_order
export PLATFORM = asap7
export PLATFORM_DIR = $(BLOCK_HOME)/build/platform
export SYNTH_NETLIST_FILES ?= $(BLOCK_HOME)/build/synth/tlp_order.v
export SDC_FILE = $(BLOCK_HOME)/flow/constraints/func.sdc

# Libraries, LVT first for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
REGISTER_FILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(REGISTER_FILE_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Cells barred from repair and the tree
# The platform's list is replaced, so that flops stay LVT and keep a scan twin in every step.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
	DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL

# Floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_HOME)/flow/outline.tcl
export IO_CONSTRAINTS = $(BLOCK_HOME)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_HOME)/flow/macros.tcl
export TAPCELL_TCL = $(BLOCK_HOME)/flow/taps.tcl
export PRE_PDN_TCL = $(BLOCK_HOME)/flow/m7_reserve.tcl
export PDN_TCL = $(BLOCK_HOME)/flow/power_grid.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(BLOCK_HOME)/flow/pins.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Threads
export NUM_CORES = 8
