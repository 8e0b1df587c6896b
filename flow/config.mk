# tlp_order layout settings

BLOCK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = tlp_order
export DESIGN_NICKNAME = tlp_order
export PLATFORM = asap7
export PLATFORM_DIR = $(BLOCK_HOME)/build/platform
export SYNTH_NETLIST_FILES ?= $(BLOCK_HOME)/build/synth/tlp_order.v
export SDC_FILE = $(BLOCK_HOME)/flow/constraints/layout.sdc

# The flow unsets SDC_FILE in its later steps, so the clock tree step reads the constraints again from here.
export LAYOUT_SDC = $(BLOCK_HOME)/flow/constraints/layout.sdc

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

# Hold each ID table beside the bank pair of its head class
# A region is a fence to the placer, so it is sized for the table's own cells at the placement density.
export POST_MACRO_PLACE_TCL = $(BLOCK_HOME)/flow/regions.tcl
export IDTABLE_REGION_DENSITY = 0.60
export TAPCELL_TCL = $(BLOCK_HOME)/flow/taps.tcl

# Keep 1.5 um of rows clear around the register files, which leaves the 14 um rows of the pin channels their taps
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PRE_PDN_TCL = $(BLOCK_HOME)/flow/m7_reserve.tcl
export PDN_TCL = $(BLOCK_HOME)/flow/power_grid.tcl

# Scan flops replace the plain ones once the floorplan is sized for them
export POST_FLOORPLAN_TCL = $(BLOCK_HOME)/flow/scan_swap.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(BLOCK_HOME)/flow/pins.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains follow the first global placement
export POST_GLOBAL_PLACE_TCL = $(BLOCK_HOME)/flow/global_place_post.tcl

# Threshold voltage by cone, once the placement is legal
# Paths of the arbitration loop and then all others take SLVT up to 55 ps of setup slack under ideal clocks, about
# 5% of the period, within 15% of the instances. The rest of the 32% cap is left to the repairs of later steps.
export POST_DETAIL_PLACE_TCL = $(BLOCK_HOME)/flow/threshold.tcl
export SLVT_SETUP_MARGIN = 55
export SLVT_PLACE_SHARE = 0.15

# Clock trees
# The register files leave clk_core while the trees are built and join the register tree after; timing repair
# waits until the port budgets count from the built tree.
export PRE_CTS_TCL = $(BLOCK_HOME)/flow/clock_tree.tcl
export POST_CTS_TCL = $(BLOCK_HOME)/flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# CLOCK_TREE_LIMITS carries the skew bound, in the form that the tool steps give it.
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
	-sink_clustering_size 24 -apply_ndr half $(CLOCK_TREE_LIMITS)

# Hold margin for the fast corner
# The register files need 50 ps of hold, and flat timing at the chip top reads hold a few ps worse than the block.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Hold padding by branch before global routing
# Hold buffers on paths with less than 200 ps of setup slack are taken out, and hold is repaired again with that
# slack kept, so that the padding moves to the branch that sets the pin's hold. The guard takes in the ingress
# port's paths, whose padding after the merging gate delays the valid bits' branch too.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_HOME)/flow/hold_branches.tcl
export HOLD_SETUP_GUARD = 200

# The margin ECO aims hold 1 ps past the margin, which the router's extraction reads better than sign-off's
export ECO_HOLD_ALLOWANCE = 1

# Threads
export NUM_CORES = 8

