# ===========================================================================
# handoff_lib_clock_tree.awk  clk's max_clock_tree_path made 0.3 ns late
# ===========================================================================

BEGIN { shift = 0.3 }

/^    pin\(/ { in_pin = ($0 ~ /pin\("clk"\)/) }
in_pin && /timing_type : max_clock_tree_path;/ { in_arc = 1 }
in_pin && in_arc && /^      }/ { in_arc = 0 }
in_pin && in_arc && /cell_(rise|fall)\(/ { in_table = 1 }

in_table && /values\("/ {
    match($0, /"[^"]*"/)
    $0 = substr($0, 1, RSTART) sprintf("%.5f", substr($0, RSTART + 1, RLENGTH - 2) + shift) substr($0, RSTART + RLENGTH - 1)
    in_table = 0
    edited++
}

{ print }

# Both tables of the path must have been found
END { if (edited != 2) exit 1 }
