#!/bin/sh
# ===========================================================================
# bench_flags_unreset.sh  Feeder with the core reset of the error flags removed
# ===========================================================================
# Usage: bench_flags_unreset.sh RTL_IN RTL_OUT
# Run resets must fail, among others in its sweep of resets over ERROR_FLAGS
# clears.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed '/if (!rst_n) begin/,/end else begin/{/error_flags <= 4'"'"'h0;/d}' \
    "$1/pixel_feeder.sv" > "$2/pixel_feeder.sv"

if cmp -s "$1/pixel_feeder.sv" "$2/pixel_feeder.sv"; then
    echo "bench_flags_unreset: no reset of error_flags in $1/pixel_feeder.sv" >&2
    exit 1
fi
