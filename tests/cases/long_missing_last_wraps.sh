#!/bin/sh
# ===========================================================================
# long_missing_last_wraps.sh  Feeder whose MISSING_LAST count wraps
# ===========================================================================
# Usage: long_missing_last_wraps.sh RTL_IN RTL_OUT
# Run wraps must fail once the MISSING_LAST count passes 0xFFFF. The
# other three counts keep their saturation.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed 's/ && error_count\[i\] != 16'"'"'hFFFF)/ \&\& (error_count[i] != 16'"'"'hFFFF || i == 3))/' \
    "$1/pixel_feeder.sv" > "$2/pixel_feeder.sv"

if cmp -s "$1/pixel_feeder.sv" "$2/pixel_feeder.sv"; then
    echo "long_missing_last_wraps: no saturation guard in $1/pixel_feeder.sv" >&2
    exit 1
fi
