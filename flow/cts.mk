# ----------------------------------------------------------------------
# cts.mk   Clock tree settings of the issue scheduler
# ----------------------------------------------------------------------

# Macro clock pins are held off the tree builder and put on register
# leaves after it. The tree is estimated on M5 and built of BUFx12.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 20

# Hold margin of the scan hops (Q to the next flop's SI) at the tree stage,
# and of every endpoint at global route. Derived in the run record from
# P27's change of SI hold slack between the tree stage and extraction.
export SCAN_HOLD_SLACK_MARGIN = 8

# Setup repair after the tree took 78 minutes when the steering loop was
# 158 ps short. The steering RTL of P18 places within 120 ps with 10 ns of
# TNS, so setup is repaired after the tree again, ahead of hold.
export CTS_SETUP_REPAIR       = 1

