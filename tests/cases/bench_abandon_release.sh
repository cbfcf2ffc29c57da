#!/bin/sh
# ===========================================================================
# bench_abandon_release.sh  Feeder whose abandoning odd beat releases its pair
# ===========================================================================
# Usage: bench_abandon_release.sh RTL_IN RTL_OUT
# Run frames must fail on this copy through the feeder's assertion. At the
# pins nothing shows, because the pair's two SRAM reads are issued before
# any weight access can reach the SRAM address.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed 's/^\( *assign release_pair *= continues & frame_processed & beat_index\[0\]\) & (final_beat | !pixel_last);/\1;/' \
    "$1/pixel_feeder.sv" > "$2/pixel_feeder.sv"

if cmp -s "$1/pixel_feeder.sv" "$2/pixel_feeder.sv"; then
    echo "bench_abandon_release: no release_pair term found in $1/pixel_feeder.sv" >&2
    exit 1
fi
