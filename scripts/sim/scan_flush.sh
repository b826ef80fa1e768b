#!/usr/bin/env bash
# Scan shift simulation: scan_flush.sh LEVEL SIMULATOR OUT_DIR NETLIST [PARTITION_NETLIST]
set -euo pipefail

level=$1
simulator=$2
out=$3
netlist=$4
partition=${5:-}
seconds=${GATE_SECONDS:-590}
cells=${GATE_CELLS:-build/gate/cells.v}
threads=${GATE_THREADS:-4}

fail() {
  echo "scan flush $level: FAIL, $*"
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

# Bad input for the failing tests
if [ -n "${DAMAGE:-}" ]; then
  python3 "$DAMAGE" "$netlist" "$out/netlist.v"
  netlist=$out/netlist.v
fi

# Chains from the netlist
trace_args=("$netlist" --top "$level" --out "$out/chains.txt")
if [ -n "$partition" ]; then
  trace_args+=(--partition "$partition")
fi
status=0
timeout "$seconds" python3 scripts/sim/scan_chains.py "${trace_args[@]}" > "$out/chains.log" 2>&1 || status=$?
cat "$out/chains.log"
[ "$status" -ne 124 ] || fail "chain trace ran past $seconds s"
[ "$status" -eq 0 ] || fail "chain trace"

# A wrong chain table for the failing tests
if [ -n "${TABLE_DAMAGE:-}" ]; then
  bash "$TABLE_DAMAGE" "$out/chains.txt"
fi

# Build
sources=("tb/gate/${level}_scan_tb.sv" tb/gate/scan_flush_check.sv "$netlist" ${partition:+"$partition"}
         "$cells" tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv)
status=0
case "$simulator" in
  icarus)
    timeout "$seconds" iverilog -g2012 -o "$out/sim.vvp" -s "${level}_scan_tb" "${sources[@]}" \
      > "$out/build.log" 2>&1 || status=$?
    run=(vvp -n "$out/sim.vvp")
    ;;
  verilator)
    # The kit's cell models are not lint-clean, and the partition's chains
    # loop back into it at the top, which Verilator reports as a
    # combinational loop between blocks (UNOPTFLAT) and settles.
    timeout "$seconds" verilator --binary --timing --hierarchical -j "$threads" --threads 1 \
      --top-module "${level}_scan_tb" --timescale 1ns/1ps --x-initial unique \
      -Wno-lint -Wno-style -Wno-UNOPTFLAT -CFLAGS -O1 \
      --Mdir "$out/obj" -o sim tb/gate/verilator.vlt "${sources[@]}" > "$out/build.log" 2>&1 || status=$?
    run=("$out/obj/sim" +verilator+rand+reset+2)
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac
[ "$status" -ne 124 ] || fail "build ran past $seconds s"
[ "$status" -eq 0 ] || { tail -20 "$out/build.log"; fail "build"; }

# Shift
status=0
timeout "$seconds" "${run[@]}" +chains="$out/chains.txt" > "$out/sim.log" 2>&1 || status=$?
grep -E '^(chain [0-9]+:|two-state|scan flush)' "$out/sim.log" || true
[ "$status" -ne 124 ] || fail "simulation ran past $seconds s"
[ "$status" -eq 0 ] || fail "simulator exit status $status"
grep -q '^scan flush: PASS' "$out/sim.log" || fail "see $out/sim.log"
echo "scan flush $level: PASS"
