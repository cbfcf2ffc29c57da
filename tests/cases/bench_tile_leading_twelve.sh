#!/bin/sh
# ===========================================================================
# bench_tile_leading_twelve.sh  Tile adders that count 14 leading zeros for 12
# ===========================================================================
# Usage: bench_tile_leading_twelve.sh RTL_IN RTL_OUT
# Run corners must fail on the datapath case. Only the pair adders of the
# tiles are changed, as in the tile's own sign-off, where all four tiles
# carry the change and like items of opposite sign in one frame cancel.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed 's/^\( *\)fp17_add u_add (/\1fp17_add_leading_twelve u_add (/' \
    "$1/tile.sv" > "$2/tile.sv"
sed -e 's/^module fp17_add (/module fp17_add_leading_twelve (/' \
    -e "s/leading = 4'(14 - i);/leading = (i == 2) ? 4'd14 : 4'(14 - i);/" \
    "$1/fp17_add.sv" >> "$2/tile.sv"

if [ "$(grep -c 'fp17_add_leading_twelve' "$2/tile.sv")" -ne 2 ] ||
   ! grep -q "(i == 2) ? 4'd14" "$2/tile.sv"; then
    echo "bench_tile_leading_twelve: no pair adder or leading-zero count in $1" >&2
    exit 1
fi
