#!/usr/bin/env bash
# Four-state reset simulation in Icarus: xcheck.sh LEVEL OUT_DIR NETLIST [PARTITION_NETLIST]
set -euo pipefail

level=$1
out=$2
netlist=$3
partition=${4:-}
seconds=${GATE_SECONDS:-590}
cells=${GATE_CELLS:-build/gate/cells.v}

fail() {
  echo "xcheck $level: FAIL, $*"
  exit 1
}

# Inputs
for file in "$netlist" "$cells" ${partition:+"$partition"}; do
  [ -s "$file" ] || fail "missing $file"
done
if [ "$level" = sack_cache ] && [ -z "$partition" ]; then
  fail "the top needs the partition's netlist"
fi
rm -rf "$out"
mkdir -p "$out"

# Bad input for the failing test
if [ -n "${DAMAGE:-}" ]; then
  python3 "$DAMAGE" "$netlist" "$out/netlist.v"
  netlist=$out/netlist.v
fi

# Build
status=0
timeout "$seconds" iverilog -g2012 -I tb/gate -o "$out/sim.vvp" -s "${level}_xcheck_tb" \
  "tb/gate/${level}_xcheck_tb.sv" "$netlist" ${partition:+"$partition"} "$cells" \
  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv > "$out/build.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "build ran past $seconds s"
[ "$status" -eq 0 ] || { tail -20 "$out/build.log"; fail "build"; }

# Reset and idle cycles
status=0
timeout "$seconds" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -E '^(control|data|xcheck)' "$out/sim.log" || true
[ "$status" -ne 124 ] || fail "simulation ran past $seconds s"
[ "$status" -eq 0 ] || fail "simulator exit status $status"
grep -q '^xcheck: PASS' "$out/sim.log" || fail "see $out/sim.log"
echo "xcheck $level: PASS"
