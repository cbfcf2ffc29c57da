#!/bin/sh
# ===========================================================================
# bench_count_wraps.sh  Feeder whose error counts wrap instead of saturating
# ===========================================================================
# Usage: bench_count_wraps.sh RTL_IN RTL_OUT
# Run frames must fail, in its burst of stray beats past 0xFFFF.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed 's/ && error_count\[i\] != 16'"'"'hFFFF)/)/' \
    "$1/pixel_feeder.sv" > "$2/pixel_feeder.sv"

if cmp -s "$1/pixel_feeder.sv" "$2/pixel_feeder.sv"; then
    echo "bench_count_wraps: no saturation guard in $1/pixel_feeder.sv" >&2
    exit 1
fi
