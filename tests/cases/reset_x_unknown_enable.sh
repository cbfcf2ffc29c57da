#!/bin/sh
# ===========================================================================
# reset_x_unknown_enable.sh  RTL with a tree clock gate on an undriven enable
# ===========================================================================
# Usage: reset_x_unknown_enable.sh RTL_IN RTL_OUT

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

# The undriven net stands for an enable register that no reset reaches. The
# registers behind the gate only feed the tree's data, which the outputs
# mask while coef_valid is low, so only the clock gate model can catch it.
sed -e '/^ *clock_gate u_middle_gate (/i\    logic middle_undriven;\n' \
    -e '/^ *clock_gate u_middle_gate (/,/);/s/\.enable *(first_level_valid)/.enable      (first_level_valid | middle_undriven)/' \
    "$1/slice_tree.sv" > "$2/slice_tree.sv"

if ! grep -q 'first_level_valid | middle_undriven' "$2/slice_tree.sv"; then
    echo "reset_x_unknown_enable: no middle gate on first_level_valid in $1/slice_tree.sv" >&2
    exit 1
fi
