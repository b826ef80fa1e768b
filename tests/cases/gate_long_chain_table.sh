#!/usr/bin/env bash
# Bad input for the scan flush: chain 0 is given one flop more than it holds
set -euo pipefail
awk '$1 == "0" { $2 += 1 } { print }' "$1" > "$1.new"
mv "$1.new" "$1"
