# ----------------------------------------------------------------------
# config.mk   ORFS settings of the issue scheduler
# ----------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
KIT_DIR      ?= $(PROJECT_ROOT)/build/kit

export DESIGN_NAME     = issue_scheduler
export DESIGN_NICKNAME = issue_scheduler
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------

export VERILOG_FILES   ?= $(shell $(PYTHON_EXE) $(FLOW_DIR)/design_files.py $(PROJECT_ROOT) design.json)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/issue_scheduler_flow.sdc

export ADDITIONAL_LEFS  = $(KIT_DIR)/fakeregfile_32x46.lef
export ADDITIONAL_LIBS  = $(KIT_DIR)/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY  = fake.*

# LVT first, so that flops and clock buffers are LVT
export ASAP7_USE_VT     = LVT SLVT

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

-include $(WORK_HOME)/core_area.mk

export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE      = $(FLOW_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Rows stop 1.08 um beside and 1.62 um above and below each macro, the
# same keep-out as the macro power grid. The 7 um channel between the
# banks of a pair then keeps 4.8 um of rows for the pin-side hold buffers.
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.62
export MACRO_PLACE_HALO    = 1.08 1.62

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# Each repair, after placement, after the tree and at global route, works
# on the worst quarter of the failing endpoints, which bounds its run time
# at this size while the worst path is still repaired.
export TNS_END_PERCENT       = 25

# The stock metrics reports take minutes a stage here, and the flow's own
# timing report replaces them
export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Macro clock pins are held off the tree builder and put on register
# leaves after it. The tree is estimated on M5 and built of BUFx12.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 20

# Setup repair after the tree took 78 minutes at this size and left the
# steering loop 158 ps short, which only RTL changes can close. The routed
# passes before timing closure repair hold alone after the tree.
export CTS_SETUP_REPAIR       = 0

# ----------------------------------------------------------------------
# Routing and final report
# ----------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_report_pre.tcl

# Repair at global route took 109 minutes and then overflowed (P8). Until
# setup closes in the RTL, routed passes go from the tree to detailed routing
# without it, and detailed routing stops after a fixed number of iterations,
# so that a pass ends within a working day however many violations remain.
# Antennas are repaired at global route only: each repair after detailed
# routing runs the router again.
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/pre_grt.tcl
export SKIP_INCREMENTAL_REPAIR      = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 3
