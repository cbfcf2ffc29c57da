# ===========================================================================
# rebuffer_chains.tcl  Removal of repair_timing's rebuffer chains
# ===========================================================================

# Rebuffer chains of at least the given length, as instance names
proc rebuffer_chains {shortest} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]} {
            continue
        }
        set chain [list [$inst getName]]
        set current $inst
        while 1 {
            set loads {}
            foreach iterm [[[$current findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] != 1 || ![string match *rebuffer* [[lindex $loads 0] getName]]} {
                break
            }
            set current [lindex $loads 0]
            lappend chain [$current getName]
        }
        if {[llength $chain] >= $shortest} {
            lappend names {*}$chain
        }
    }
    return $names
}

# remove_buffers strips every buffer, the tree too, when its list is
# empty, so it is called only with cells that were all found. get_cells
# misreads the escaped brackets of generate blocks, hence find_instance.
proc remove_chains {} {
    set chained [rebuffer_chains 4]
    if {![llength $chained]} {
        return
    }
    set cells {}
    foreach name $chained {
        set cell [sta::find_instance $name]
        if {$cell eq "NULL" || $cell eq ""} {
            error "rebuffer_chains: chained buffer $name not found"
        }
        lappend cells $cell
    }
    puts "rebuffer_chains: removing [llength $cells] chained rebuffer cells"
    remove_buffers {*}$cells
}
