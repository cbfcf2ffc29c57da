# ===========================================================================
# post_global_place.tcl  Tree fence released, scan chains stitched
# ===========================================================================

source [file join [file dirname [info script]] tree_fence_release.tcl]
source $::env(SCAN_STITCH_TCL)
