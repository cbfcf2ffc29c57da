#!/bin/sh
# ===========================================================================
# bench_write_late.sh  Weight store that acknowledges writes one edge late
# ===========================================================================
# Usage: bench_write_late.sh RTL_IN RTL_OUT
# Run axi must fail on this copy through the response time check. A write
# passes through SELECT before its acknowledge, so it is done as before and
# answered in 4 aclk cycles instead of 3.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed '/^ *ADDRESS: begin/,/end else begin/{
s/state        <= RELEASE;/state        <= SELECT;/
/access_ack   <= 1'"'"'b1;/d
/access_error <= 1'"'"'b0;/d
}' "$1/weight_store.sv" > "$2/weight_store.sv"

if cmp -s "$1/weight_store.sv" "$2/weight_store.sv"; then
    echo "bench_write_late: no write acknowledge in $1/weight_store.sv" >&2
    exit 1
fi
