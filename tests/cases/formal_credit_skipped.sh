#!/bin/sh
# ===========================================================================
# formal_credit_skipped.sh  Feeder that takes a credit for a skipped frame
# ===========================================================================
# Usage: formal_credit_skipped.sh RTL_IN RTL_OUT
# The frame_credit proof must fail on this copy, at the first beat 0 that
# arrives while run is 0.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed 's/^\( *assign credit_take *= opens\) & run & !pixel_last;/\1 \& !pixel_last;/' \
    "$1/pixel_feeder.sv" > "$2/pixel_feeder.sv"

if cmp -s "$1/pixel_feeder.sv" "$2/pixel_feeder.sv"; then
    echo "formal_credit_skipped: no credit_take term in $1/pixel_feeder.sv" >&2
    exit 1
fi
