#!/usr/bin/env bash
# Testbench runner

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
iterations=${ITERATIONS:-4}
build=$root/build/tb/i$iterations
sim=${SIM:-verilator}
period=${PERIOD_NS:-0.709}
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

compile=1
if [ "${1:-}" = "--no-build" ]; then
  compile=0
  shift
fi
pattern=${1:-}

# Check the iteration count
case "$iterations" in
  2|3|4) ;;
  *)
    echo "ITERATIONS must be 2, 3 or 4, not $iterations"
    exit 1
    ;;
esac

mkdir -p "$build"

# Collect the sources
{
  ls "$root"/rtl/*.sv
  echo "$cell_model"
  echo "$root/tb/ssbic_model.sv"
  echo "$root/tb/ssbic_tb.sv"
} > "$build/files.f"

# Build
if [ $compile -eq 1 ]; then
  echo "building the testbench with $sim at $iterations iterations"
  start=$(date +%s)
  if ! $sim --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
      -I"$root/rtl" -DSSBIC_ITERATIONS="$iterations" \
      --top-module ssbic_tb -Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi

# Find the build of this count
if [ ! -x "$build/obj/Vssbic_tb" ]; then
  echo "no testbench built at $iterations iterations in $build"
  exit 1
fi

# Run every entry from the project root
passed=0
failed=0
total_time=0
cd "$root"
while IFS= read -r entry; do
  case "$entry" in
    ''|'#'*) continue ;;
  esac
  if [ -n "$pattern" ] && [[ "$entry" != *"$pattern"* ]]; then
    continue
  fi
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr -c 'A-Za-z0-9=,\n' '_').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/Vssbic_tb" $entry +period_ns=$period > "$log" 2>&1
  status=$?
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)
  total_time=$(echo "$total_time + $elapsed" | bc)
  verdict=$(grep -v '^- ' "$log" | tail -1)
  # A crash, time-out or simulator error fails, whatever the last line says
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-60s %6.2f s\n' "$name" "$elapsed"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-60s %6.2f s  (%s)\n' "$name" "$elapsed" "$log"
    grep -m 5 'ERROR' "$log" | sed 's/^/      /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done < "$root/tb/runs.txt"

printf 'all runs took %.1f s\n' "$total_time"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
