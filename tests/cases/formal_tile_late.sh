#!/bin/sh
# ===========================================================================
# formal_tile_late.sh  Tile whose input registers load one edge late
# ===========================================================================
# Usage: formal_tile_late.sh RTL_IN RTL_OUT
# The tile_weights proof must fail on this copy. Its input gate is enabled
# by input_valid, so the weights are taken at the edge after pixel_valid.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed 's/^\( *\.enable *\)(pixel_valid),$/\1(input_valid),/' \
    "$1/tile.sv" > "$2/tile.sv"

if cmp -s "$1/tile.sv" "$2/tile.sv"; then
    echo "formal_tile_late: no input gate enable in $1/tile.sv" >&2
    exit 1
fi
