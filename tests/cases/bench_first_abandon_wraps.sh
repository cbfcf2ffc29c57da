#!/bin/sh
# ===========================================================================
# bench_first_abandon_wraps.sh  Feeder whose FIRST_ABANDON count wraps
# ===========================================================================
# Usage: bench_first_abandon_wraps.sh RTL_IN RTL_OUT
# Run counts must fail, in its FIRST_ABANDON burst past 0xFFFF. The other
# three counts keep their saturation.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed 's/ && error_count\[i\] != 16'"'"'hFFFF)/ \&\& (error_count[i] != 16'"'"'hFFFF || i == 0))/' \
    "$1/pixel_feeder.sv" > "$2/pixel_feeder.sv"

if cmp -s "$1/pixel_feeder.sv" "$2/pixel_feeder.sv"; then
    echo "bench_first_abandon_wraps: no saturation guard in $1/pixel_feeder.sv" >&2
    exit 1
fi
