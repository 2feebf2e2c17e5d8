# ============================================================================
# weighted_gate_observable.sed : weighted-beat bank that never loads a beat
# ============================================================================
s/^module llr_weight (/module llr_weight_mutant (/
s/^    \.enable      (weight_load),/    .enable      (1'b0),/
s/^module rx_datapath (/module rx_datapath_mutant (/
s/^  llr_weight u_llr_weight (/  llr_weight_mutant u_llr_weight (/
