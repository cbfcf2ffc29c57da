# ===========================================================================
# handoff_lib_shifted.awk  coef_valid clock-to-output made 0.3 ns late
# ===========================================================================

BEGIN { shift = 0.3 }

/^    pin\(/ { in_pin = ($0 ~ /pin\("coef_valid"\)/) }
in_pin && /timing_type : rising_edge;/ { in_arc = 1 }
in_pin && in_arc && /^      }/ { in_arc = 0 }
in_pin && in_arc && /cell_(rise|fall)\(/ { in_table = 1 }
in_pin && in_arc && /_transition\(/ { in_table = 0 }

in_table && /values\("/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    text = ""
    for (i = 1; i <= count; i++) {
        text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] + shift)
    }
    $0 = substr($0, 1, RSTART) text substr($0, RSTART + RLENGTH - 1)
    in_table = 0
    edited++
}

{ print }

# Both tables of the arc must have been found
END { if (edited != 2) exit 1 }
