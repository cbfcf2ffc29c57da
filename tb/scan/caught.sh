#!/bin/sh
# ===========================================================================
# caught.sh  Verdict of a bad-input run against its baseline
# ===========================================================================
# Usage: caught.sh BASELINE_LOG CASE_LOG NAME

set -eu

# Result lines that fail, reduced to the chain or output that they name
failing() {
    sed -nE 's/^(scan: chain +[0-9]+|scan: reset after shift|reset_x: [a-z_]+) .*FAIL$/\1/p' "$1" | sort
}

for log in "$1" "$2"; do
    if ! grep -qE '^(scan|reset_x): (PASS|FAIL, [0-9]+ misses)$' "$log"; then
        echo "caught: $log ends without a verdict" >&2
        exit 1
    fi
done

failing "$1" > "$2.baseline_fails"
failing "$2" > "$2.case_fails"
new=$(comm -13 "$2.baseline_fails" "$2.case_fails")

if [ -z "$new" ]; then
    echo "caught: $3 NOT caught, it fails nothing that the baseline passes" >&2
    exit 1
fi
echo "caught: $3 caught by" $new
