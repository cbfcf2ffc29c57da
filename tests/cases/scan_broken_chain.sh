#!/bin/sh
# ===========================================================================
# scan_broken_chain.sh  Tile netlist with one chain cut
# ===========================================================================
# Usage: scan_broken_chain.sh NETLIST_IN NETLIST_OUT

set -eu
mkdir -p "$(dirname "$2")"

# The first flop in the file loses its scan input, so its chain carries
# zeros from that flop on.
sed '0,/\.SCD([^)]*)/s//.SCD(1'"'"'b0)/' "$1" > "$2"

if cmp -s "$1" "$2"; then
    echo "scan_broken_chain: no SCD pin in $1" >&2
    exit 1
fi
