#!/bin/sh
# ===========================================================================
# long_frame_count_saturates.sh  Feeder whose FRAME_COUNT stops at 0xFFFF
# ===========================================================================
# Usage: long_frame_count_saturates.sh RTL_IN RTL_OUT
# Run wraps must fail at frame 65,536, after which FRAME_COUNT must read 0.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed 's/^\( *else if (count_frame\))$/\1 \&\& frame_count != 16'"'"'hFFFF)/' \
    "$1/pixel_feeder.sv" > "$2/pixel_feeder.sv"

if cmp -s "$1/pixel_feeder.sv" "$2/pixel_feeder.sv"; then
    echo "long_frame_count_saturates: no FRAME_COUNT increment in $1/pixel_feeder.sv" >&2
    exit 1
fi
