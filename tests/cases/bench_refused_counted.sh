#!/bin/sh
# ===========================================================================
# bench_refused_counted.sh  Units take handshakes that the reset pins refused
# ===========================================================================
# Usage: bench_refused_counted.sh RTL_IN RTL_OUT
# The feeder, the accumulator and the register file see the raw pixel_valid,
# coef_ready and AXI valid and ready inputs again. Run refused must fail.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed -E 's/^(\s*assign\s+(feeder_valid|accumulator_ready|awvalid|wvalid|arvalid|bready|rready)\s*=\s*[a-z_]+)\s*&\s*(rst_n|aresetn);/\1;/' \
    "$1/cottontail.sv" > "$2/cottontail.sv"

if cmp -s "$1/cottontail.sv" "$2/cottontail.sv"; then
    echo "bench_refused_counted: no handshake mask in $1/cottontail.sv" >&2
    exit 1
fi

unmasked=$(grep -cE '^\s*assign\s+(feeder_valid|accumulator_ready|awvalid|wvalid|arvalid|bready|rready)\s*=\s*[a-z_]+;' \
    "$2/cottontail.sv" || true)
if [ "$unmasked" -ne 7 ]; then
    echo "bench_refused_counted: $unmasked of 7 handshake inputs unmasked in $2/cottontail.sv" >&2
    exit 1
fi
