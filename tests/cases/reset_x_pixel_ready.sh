#!/bin/sh
# ===========================================================================
# reset_x_pixel_ready.sh  RTL with the reset of pixel_ready removed
# ===========================================================================
# Usage: reset_x_pixel_ready.sh RTL_IN RTL_OUT

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

# The register takes a defined value on the first edge after the
# synchronizer lets go, so only the cycles just after the release show X.
sed '/if (!rst_n) begin/,/end else begin/{/pixel_ready <= 1'"'"'b0;/d}' \
    "$1/pixel_feeder.sv" > "$2/pixel_feeder.sv"

if cmp -s "$1/pixel_feeder.sv" "$2/pixel_feeder.sv"; then
    echo "reset_x_pixel_ready: no reset of pixel_ready in $1/pixel_feeder.sv" >&2
    exit 1
fi
