# ----------------------------------------------------------------------
# exceptions_shift.sdc   Ring-to-core data inputs while the chains shift
# ----------------------------------------------------------------------

# In shift mode both clocks come from the tester in phase, so the ring
# handshake and its word are timed as synchronous paths. Setup stays
# bounded by the 10 ns tester period, and the chain paths through SI, the
# lockup latch included, keep their hold checks. Hold is waived on two
# kinds of D input in the core domain, each for its own reason.

# The active configuration word: with scan_en high every scan flop loads
# SI and its D input is not selected, so hold on D does not apply while
# shifting.
set_false_path -hold -from [get_clocks ring_clk] \
    -to [get_pins {u_config_regs.active_q*/D}]

# The request synchroniser's first stage: the synchroniser flops are plain
# flops outside the chains and sample D at every shift edge, so a hold
# miss can change what they hold. The synchroniser's output reaches only
# the acknowledge and active configuration registers, which are scan
# flops whose D input is not selected while scan_en is 1, so no value
# captured in shift mode depends on it.
set_false_path -hold -from [get_clocks ring_clk] \
    -to [get_pins {u_config_regs.u_request_sync/first_stage*/D}]
