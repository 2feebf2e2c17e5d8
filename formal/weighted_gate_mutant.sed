# ============================================================================
# weighted_gate_mutant.sed : weighted-beat clock gate without its reset term
# ============================================================================
s/^module llr_weight (/module llr_weight_mutant (/
s/^    \.reset       (reset),/    .reset       (1'b0),/
s/^module rx_datapath (/module rx_datapath_mutant (/
s/^  llr_weight u_llr_weight (/  llr_weight_mutant u_llr_weight (/
