#!/bin/sh
# ===========================================================================
# bench_early_last_wraps.sh  Feeder whose EARLY_LAST count wraps
# ===========================================================================
# Usage: bench_early_last_wraps.sh RTL_IN RTL_OUT
# Run counts must fail, in its EARLY_LAST burst past 0xFFFF. The other
# three counts keep their saturation.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed 's/ && error_count\[i\] != 16'"'"'hFFFF)/ \&\& (error_count[i] != 16'"'"'hFFFF || i == 1))/' \
    "$1/pixel_feeder.sv" > "$2/pixel_feeder.sv"

if cmp -s "$1/pixel_feeder.sv" "$2/pixel_feeder.sv"; then
    echo "bench_early_last_wraps: no saturation guard in $1/pixel_feeder.sv" >&2
    exit 1
fi
