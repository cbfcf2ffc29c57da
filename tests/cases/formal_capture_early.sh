#!/bin/sh
# ===========================================================================
# formal_capture_early.sh  Weight store that captures DOUT one edge early
# ===========================================================================
# Usage: formal_capture_early.sh RTL_IN RTL_OUT
# The capture_enable proof must fail when it takes this copy's weight store
# for the mutant. Its capture gate is enabled by sram_read, so it loads the
# SRAM output at the read edge, before the word has arrived.

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed 's/^\( *\.enable *\)(capture_enable),$/\1(sram_read),/' \
    "$1/weight_store.sv" > "$2/weight_store.sv"

if cmp -s "$1/weight_store.sv" "$2/weight_store.sv"; then
    echo "formal_capture_early: no capture gate enable in $1/weight_store.sv" >&2
    exit 1
fi
