#!/bin/sh
# ===========================================================================
# reset_x_bvalid.sh  RTL with the reset of s_axi_bvalid removed
# ===========================================================================
# Usage: reset_x_bvalid.sh RTL_IN RTL_OUT

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed '/if (!rst_n) begin/,/end else begin/{/s_axi_bvalid <= 1'"'"'b0;/d}' \
    "$1/register_file.sv" > "$2/register_file.sv"

if cmp -s "$1/register_file.sv" "$2/register_file.sv"; then
    echo "reset_x_bvalid: no reset of s_axi_bvalid in $1/register_file.sv" >&2
    exit 1
fi
