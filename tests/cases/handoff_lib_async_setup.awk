# ===========================================================================
# handoff_lib_async_setup.awk  a setup arc from clk put back on rst_n
# ===========================================================================

# write_timing_model gives rst_n such an arc; the views take it out because
# the pin is asynchronous, so the check must refuse a view that has one.
/^    pin\("rst_n"\) \{/ { in_pin = 1 }
in_pin && /^      capacitance :/ {
    print
    print "      timing() {"
    print "        related_pin : \"clk\";"
    print "        timing_type : setup_rising;"
    print "        rise_constraint(scalar) {"
    print "          values(\"0.50000\");"
    print "        }"
    print "        fall_constraint(scalar) {"
    print "          values(\"0.50000\");"
    print "        }"
    print "      }"
    in_pin = 0
    edited++
    next
}

{ print }

# The pin must have been found
END { if (edited != 1) exit 1 }
