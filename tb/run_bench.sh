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

# Check the timer, which gives each run's CPU time
if [ ! -x /usr/bin/time ]; then
  echo "/usr/bin/time is missing, so the runs' CPU time cannot be measured"
  exit 1
fi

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

# Build the model check
model_build=$root/build/tb/model
if [ $compile -eq 1 ] && [ -z "$pattern" ]; then
  mkdir -p "$model_build"
  echo "building the model check with $sim"
  if ! $sim --binary -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
      --top-module ssbic_model_check -Mdir "$model_build/obj" \
      "$root/tb/ssbic_model.sv" "$root/tb/ssbic_model_check.sv" > "$model_build/build.log" 2>&1; then
    tail -20 "$model_build/build.log"
    echo "model check build failed, see $model_build/build.log"
    exit 1
  fi
fi

# Find the build of this count
if [ ! -x "$build/obj/Vssbic_tb" ]; then
  echo "no testbench built at $iterations iterations in $build"
  exit 1
fi

passed=0
failed=0
total_time=0
total_cpu=0
cd "$root"

# Check the model at two and four iterations
# A pattern selects runs alone, so the model check is left out then.
if [ -z "$pattern" ]; then
  if [ ! -x "$model_build/obj/Vssbic_model_check" ]; then
    echo "no model check built in $model_build"
    exit 1
  fi
  for count in 2 4; do
    log="$model_build/iterations_$count.log"
    timeout 120 "$model_build/obj/Vssbic_model_check" +iterations=$count > "$log" 2>&1
    status=$?
    summary=$(grep '^model check:' "$log")
    verdict=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$verdict" = "MODEL PASS" ] && ! grep -q -e 'MODEL FAIL' -e '^%Error' "$log"; then
      passed=$((passed + 1))
      printf 'PASS  %-60s %s\n' "model check, $count iterations" "${summary#model check: }"
    else
      failed=$((failed + 1))
      printf 'FAIL  %-60s (%s)\n' "model check, $count iterations" "$log"
      grep -m 5 'MODEL FAIL' "$log" | sed 's/^/      /'
    fi
  done
fi

# Run every entry from the project root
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
  /usr/bin/time -f '%U %S' -o "$log.cpu" timeout 120 "$build/obj/Vssbic_tb" $entry +period_ns=$period > "$log" 2>&1
  status=$?
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)
  cpu=$(awk 'END { print $1 + $2 }' "$log.cpu")
  total_time=$(echo "$total_time + $elapsed" | bc)
  total_cpu=$(echo "$total_cpu + $cpu" | bc)
  verdict=$(grep -v '^- ' "$log" | tail -1)
  # A crash, time-out or simulator error fails, whatever the last line says
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-60s %6.2f s, CPU %6.2f s\n' "$name" "$elapsed" "$cpu"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-60s %6.2f s, CPU %6.2f s  (%s)\n' "$name" "$elapsed" "$cpu" "$log"
    grep -m 5 'ERROR' "$log" | sed 's/^/      /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done < "$root/tb/runs.txt"

printf 'all runs took %.1f s, %.1f s of CPU\n' "$total_time" "$total_cpu"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
