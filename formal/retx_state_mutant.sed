# ============================================================================
# retx_state_mutant.sed : AWAIT_RETX read as RECEIVING on process 7
# ============================================================================
s/^module proc_ctrl (/module proc_ctrl_mutant (/
s/state_mid = AWAIT_RETX;/state_mid = (index == 7) ? RECEIVING : AWAIT_RETX;/
