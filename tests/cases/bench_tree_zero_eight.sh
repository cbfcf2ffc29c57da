#!/bin/sh
# ===========================================================================
# bench_tree_zero_eight.sh  Second tree level that takes exponent 8 for zero
# ===========================================================================
# Usage: bench_tree_zero_eight.sh RTL_IN RTL_OUT
# Run corners must fail on the datapath case, in its smallest tree sums.
# The second-level adders of the copy test operand b's exponent against 8
# instead of 0, so they take a zero east sum for 2^-31 and a west sum of
# -2^-20 comes out one step smaller. The adders elsewhere are unchanged.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed 's/^\( *\)fp17_add u_add (/\1fp17_add_zero_eight u_add (/' \
    "$1/slice_tree.sv" > "$2/slice_tree.sv"
sed -e 's/^module fp17_add (/module fp17_add_zero_eight (/' \
    -e "s/^\( *assign zero_b *= \)b\[15:10\] == 6'd0;/\1(b[15:10] ^ 6'd8) == 6'd0;/" \
    "$1/fp17_add.sv" >> "$2/slice_tree.sv"

if [ "$(grep -c 'fp17_add_zero_eight' "$2/slice_tree.sv")" -ne 2 ] ||
   ! grep -q "(b\[15:10\] ^ 6'd8) == 6'd0;" "$2/slice_tree.sv"; then
    echo "bench_tree_zero_eight: no second-level adder or zero test in $1" >&2
    exit 1
fi
