#!/bin/sh
# ===========================================================================
# bench_leading_twelve.sh  FP17 adder that counts 14 leading zeros for 12
# ===========================================================================
# Usage: bench_leading_twelve.sh RTL_IN RTL_OUT
# Run corners must fail on the datapath case, which is the only case that
# cancels an addition down to a leading-zero count of 12.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed "s/leading = 4'(14 - i);/leading = (i == 2) ? 4'd14 : 4'(14 - i);/" \
    "$1/fp17_add.sv" > "$2/fp17_add.sv"

if cmp -s "$1/fp17_add.sv" "$2/fp17_add.sv"; then
    echo "bench_leading_twelve: no leading-zero count in $1/fp17_add.sv" >&2
    exit 1
fi
