# ===========================================================================
# layer_rc_one_corner.tcl  Layer RC read where neither corner exists
# ===========================================================================
# Usage: openroad -no_splash -exit tests/cases/layer_rc_one_corner.tcl

define_corners typ
source [file join [file dirname [info script]] ../../flow/cottontail/layer_rc.tcl]
