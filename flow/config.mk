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

# Placement estimates with the wire values fitted to routed wires
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Window registers spread over the east of the north band before global
# placement (fractions of the core width and of the band above the banks),
# one in four held there while the block spreads
export WINDOW_AREA           = u_window 0.68 0.98 0.03 0.45
export ANCHOR_STEP           = 4

# The timing-driven iterations of global placement run at overflows 0.64
# and 0.20. In P33 the second removed 12,788 buffers and inserted 12,262 at
# overflow 0.193, and the placement then diverged: HPWL rose from 5.99e5 to
# 8.43e5 um in the last 50 iterations and the cells of each unit spread
# over the die (reg2reg -379 ps after placement, where P31 read -71 ps).
# The timing-driven iterations are therefore asked for at overflows 0.64
# and 0.35. In P34 only the first ran, at 0.634, so no buffering reached the
# netlist late in the placement, and it converged (HPWL 5.86e5 um at
# overflow 0.10, the units in clusters).
export GPL_REWEIGHT_OVERFLOW = 64 35

# The worst net of a timing-driven iteration weighs 10 where the placer's
# default gives 5. The weights scale from the worst slack, which is the
# -444.4 ps of the open scan_in ports before the chains are stitched, so at
# the default the worst real paths took about half of the maximum. On the
# netlist of commit 19babc9 and at the overflows above, P36 (the default)
# read reg2reg -203.7 ps (TNS -117.5 ns, final weighted congestion 1.1084)
# after placement and trial T1 (10, at three threads) -151.4 ps (TNS
# -57.3 ns, 1.0808).
export GPL_NET_WEIGHT_MAX    = 10
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# Each repair, after placement, after the tree and at global route, works
# on the worst quarter of the failing endpoints, which bounds its run time
# at this size while the worst path is still repaired.
export TNS_END_PERCENT       = 25

# The stock metrics reports take minutes a stage here, and the flow's own
# timing report replaces them
export SKIP_REPORT_METRICS   = 1

# Slew and capacitance repair aims 20% inside the Liberty limits, since the
# routed wires of P11 came out longer than the placement estimates and 178
# pins missed the 0.32 ns slew limit at SS. Used after placement and after
# the tree.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# ----------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------

# The clock tree and routing settings are files of their own, so that a
# change there reruns only the stages from the one that reads them.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
