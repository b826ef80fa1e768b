#!/usr/bin/env bash
# RTL bench with the select register check bound in: select_check.sh OUT_DIR [DESIGN_JSON [RUN...]]
set -euo pipefail

out=$1
design=${2:-design.json}
shift $(( $# < 2 ? $# : 2 ))
seconds=${SELECT_SECONDS:-900}
jobs=${SELECT_JOBS:-2}

fail() {
  echo "select check: FAIL, $*"
  exit 1
}

[ -s "$design" ] || fail "missing $design"
rm -rf "$out"
mkdir -p "$out"

# Sources, runs and period from the design's JSON. The check sits beside the
# bench's own files and the SRAM models under them.
python3 - "$design" "$out" <<'EOF' || fail "cannot read $design"
import json
import os
import sys

design = json.load(open(sys.argv[1]))
out = sys.argv[2]
bench = design["bench"]
if not bench["plusargs"]:
    sys.exit("no runs")
folder = os.path.dirname(bench["files"][-1])
models = [os.path.join(folder, "models", f"{name}.sv") for name in design["macros"] if name.startswith("fakeram")]
files = models + design["files"] + bench["files"] + [os.path.join(folder, "sack_select_check.sv")]
for name in files:
    if not os.path.isfile(name):
        sys.exit(f"missing {name}")
with open(os.path.join(out, "files.txt"), "w") as handle:
    handle.write("\n".join(files) + "\n")
with open(os.path.join(out, "include.txt"), "w") as handle:
    handle.write("\n".join(design["inc"] + bench["inc"]) + "\n")
with open(os.path.join(out, "runs.txt"), "w") as handle:
    handle.write("\n".join(bench["plusargs"]) + "\n")
with open(os.path.join(out, "period.txt"), "w") as handle:
    handle.write(f"{design['clocks'][0]['period_ns']}\n")
with open(os.path.join(out, "top.txt"), "w") as handle:
    handle.write(bench["top"] + "\n")
EOF
mapfile -t files < "$out/files.txt"
mapfile -t folders < "$out/include.txt"
period=$(cat "$out/period.txt")
top=$(cat "$out/top.txt")
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < "$out/runs.txt"
fi

# Bad input for the failing test, a damaged copy of top_skid.sv
if [ -n "${DAMAGE:-}" ]; then
  for index in "${!files[@]}"; do
    if [ "$(basename "${files[$index]}")" = top_skid.sv ]; then
      python3 "$DAMAGE" "${files[$index]}" "$out/top_skid.sv" || fail "damage $DAMAGE"
      files[$index]=$out/top_skid.sv
    fi
  done
  [ -s "$out/top_skid.sv" ] || fail "no top_skid.sv to damage"
fi

# Build
includes=()
for folder in "${folders[@]}"; do
  [ -n "$folder" ] && includes+=("-I$folder")
done
status=0
timeout "$seconds" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module "$top" --build-jobs "$jobs" -MAKEFLAGS OPT_FAST=-O1 \
  --Mdir "$out/obj" -o bench "${includes[@]}" "${files[@]}" > "$out/build.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "build ran past $seconds s"
[ "$status" -eq 0 ] || { tail -20 "$out/build.log"; fail "build"; }

# Runs
# A run must end in BENCH PASS with no failure or error, and must print the
# check's start line. Without that line the bind found no merge with select
# registers, and nothing was checked.
passed=0
for run in "${runs[@]}"; do
  read -r -a plusargs <<< "$run"
  name=$(IFS=,; echo "${plusargs[*]#+}")
  log=$out/run.$name.log
  status=0
  timeout "$seconds" "$out/obj/bench" +verilator+seed+1 "${plusargs[@]}" +period_ns="$period" > "$log" 2>&1 || status=$?
  grep -E '^(select check|BENCH FAIL)|%Error' "$log" | head -5 || true
  verdict=PASS
  if [ "$status" -eq 124 ]; then
    verdict="FAIL, ran past $seconds s"
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL, exit status $status"
  elif grep -qE '^BENCH FAIL|%Error' "$log"; then
    verdict="FAIL, see $log"
  elif ! grep -qE '^select check: .* from [0-9.]+ ns$' "$log"; then
    verdict="FAIL, the check never started"
  elif [ "$(grep '^BENCH ' "$log" | tail -1)" != "BENCH PASS" ]; then
    verdict="FAIL, no BENCH PASS"
  fi
  echo "run $name: $verdict"
  [ "$verdict" != PASS ] || passed=$((passed + 1))
done

[ "$passed" -eq "${#runs[@]}" ] || fail "$passed of ${#runs[@]} runs passed"
echo "select check: PASS, ${#runs[@]} of ${#runs[@]} runs"
