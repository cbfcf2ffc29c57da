# ===========================================================================
# post_cts.tcl  Port budgets on the built tree, then timing repair
# ===========================================================================

# The port delays count from the registers' mean clock arrival, which
# exists only once the tree is built, so the SDC is read again here.
# SDC_FILE is unset by this stage and the path comes under its own name.
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. scripts rebuffer_chains.tcl]

# Repair rounds
# repair_timing strings dozens of rebuffer cells in a row on the normalizer
# and multiplier nets (32 to 150 a round), and once legalized and routed
# they cost up to 0.5 ns. Chains of four or more are removed after each
# round, which loses under 0.05 ns at placement, and the last round adds
# no buffers.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_timing_helper -setup_margin $::env(TILE_CTS_SETUP_MARGIN)
    remove_chains
    detailed_placement
}

estimate_parasitics -placement
repair_timing_helper -setup_margin $::env(TILE_CTS_SETUP_MARGIN) -skip_buffering
detailed_placement
check_placement -verbose

# Result
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
puts "post_cts: [llength [rebuffer_chains 4]] cells left in rebuffer chains"
