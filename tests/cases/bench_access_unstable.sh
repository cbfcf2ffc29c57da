#!/bin/sh
# ===========================================================================
# bench_access_unstable.sh  Register port that reloads access_sram at finish
# ===========================================================================
# Usage: bench_access_unstable.sh RTL_IN RTL_OUT
# Run axi must fail on this copy through the weight store's access hold
# assertion.
# access_sram is loaded again at the edge that ends an access, while
# access_ack is still 1. The weight store has sampled it by then, so every
# response and every word is still right.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed '/^ *access_sram  <= address\[11:9\];$/d
/^    \/\/ Window address 0x4000/i\
    always_ff @(posedge aclk)\
        if (launch | finish)\
            access_sram <= address[11:9];\
' "$1/register_file.sv" > "$2/register_file.sv"

if [ "$(grep -c 'access_sram *<= address\[11:9\];' "$2/register_file.sv")" -ne 1 ] ||
   ! grep -q 'if (launch | finish)' "$2/register_file.sv"; then
    echo "bench_access_unstable: no access_sram load in $1/register_file.sv" >&2
    exit 1
fi
