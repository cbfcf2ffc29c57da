#!/bin/sh
# ===========================================================================
# flat_missing_corner_spef.sh  Sign-off folder without one corner's SPEF
# ===========================================================================
# Usage: flat_missing_corner_spef.sh SIGNOFF_IN SIGNOFF_OUT CORNER

set -eu
mkdir -p "$2/parasitics"

# Every other corner's SPEF is linked, so only the named one is absent
for spef in "$1"/parasitics/*.spef; do
    if [ "$(basename "$spef")" != "$3.spef" ]; then
        ln -sf "$(readlink -f "$spef")" "$2/parasitics/"
    fi
done

if [ ! -f "$1/parasitics/$3.spef" ]; then
    echo "flat_missing_corner_spef: $1 holds no $3 SPEF to leave out" >&2
    exit 1
fi
if [ -z "$(ls "$2"/parasitics/*.spef 2>/dev/null)" ]; then
    echo "flat_missing_corner_spef: $1 holds no other corner's SPEF" >&2
    exit 1
fi
