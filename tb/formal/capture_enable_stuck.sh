#!/bin/sh
# ===========================================================================
# capture_enable_stuck.sh  Weight store whose capture enable is stuck at 1
# ===========================================================================
# Usage: capture_enable_stuck.sh RTL_IN RTL_OUT

set -eu
mkdir -p "$2"
cp "$1"/*.sv "$2"/

sed 's/^\( *\.enable *\)(capture_enable),$/\1(1'"'"'b1),/' \
    "$1/weight_store.sv" > "$2/weight_store.sv"

if cmp -s "$1/weight_store.sv" "$2/weight_store.sv"; then
    echo "capture_enable_stuck: no capture gate enable in $1/weight_store.sv" >&2
    exit 1
fi
