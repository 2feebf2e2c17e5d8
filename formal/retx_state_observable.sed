# ============================================================================
# retx_state_observable.sed : AWAIT_RETX read as AWAIT_VERDICT on process 7
# ============================================================================
s/^module proc_ctrl (/module proc_ctrl_mutant (/
s/state_mid = AWAIT_RETX;/state_mid = (index == 7) ? AWAIT_VERDICT : AWAIT_RETX;/
