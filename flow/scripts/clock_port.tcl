# ===========================================================================
# clock_port.tcl  Clock port behind a flop
# ===========================================================================

# Clock nets pass buffers, inverters and clock gates, whose clock input is
# CLK and whose other inputs are A.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "clock_port: no clock port found behind [$inst getName]"
}

