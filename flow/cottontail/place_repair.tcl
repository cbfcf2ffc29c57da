# ===========================================================================
# place_repair.tcl  Setup repair on the legal placement
# ===========================================================================

# The stock place step repairs only slew, capacitance and fanout. Setup is
# repaired here with ideal clocks, and the placement is legalized again.
# Hold waits for the clock trees.
set_dont_use $::env(DONT_USE_CELLS)

# Two rounds
# The first round may buffer, because some nets cross the weight block.
# Its buffer move also stacks chains of up to twenty sg13g2_buf_1 on
# the tree's critical nets, which legalization spreads over 20 um each,
# and the tree's worst path lost 0.5 ns. The second round therefore adds
# no buffers and may remove them.
set sequences {{} {-sequence unbuffer,sizeup,swap,clone,split}}
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -setup_margin 0 {*}[lindex $sequences [expr {$round - 1}]]
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
    puts [format "place_repair: round %d, legal slow setup worst %.3f ns" $round \
        [sta::worst_slack -corner slow -max]]
}
