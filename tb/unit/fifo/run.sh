#!/usr/bin/env bash
# Link FIFO with random-resolution synchronizers, beam and message shapes, in Icarus and Verilator.
# FIFO_RTL names another dbf_async_fifo.sv to run the same checks on.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/fifo}
fifo=${FIFO_RTL:-$root/rtl/common/dbf_async_fifo.sv}
mkdir -p "$build"

for tool in iverilog vvp verilator; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done

model=$root/tb/dbf_sync_bits_random.sv
bench=$root/tb/unit/fifo/tb_fifo.sv
for file in "$fifo" "$model" "$bench" "$root/tb/sync_bits_tb.sv"; do
  [ -f "$file" ] || { echo "missing source: $file" >&2; exit 1; }
done

verilator_build() {
  local top=$1 dir=$2
  shift 2
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" --Mdir "$dir" -o sim "$@" > "$dir.log" 2>&1 \
    || { tail -30 "$dir.log"; exit 1; }
}

# Beam FIFO with blocks of 3 to 8 words, message FIFO with 1 or 2 messages a block. The
# message FIFO has fewer mixed commits, so it runs twice as many blocks.
declare -A shape_parameters=(
  [beam]="WIDTH=36 ADDR_BITS=9 MIN_WORDS=3 MAX_WORDS=8"
  [message]="WIDTH=72 ADDR_BITS=4 MIN_WORDS=1 MAX_WORDS=2"
)
declare -A shape_blocks=([beam]=3000 [message]=6000)
verilator_seeds=$(seq 1 12)
icarus_seeds="1"

# Model check first, in both simulators
iverilog -g2012 -o "$build/model.vvp" -s sync_bits_tb "$model" "$root/tb/sync_bits_tb.sv"
verilator_build sync_bits_tb "$build/model_verilator" "$model" "$root/tb/sync_bits_tb.sv"

failed=0
runs=0
passes=0
for simulator in icarus verilator; do
  log=$build/model_$simulator.log
  if [ "$simulator" = icarus ]; then vvp -n "$build/model.vvp" > "$log" 2>&1 || true
  else "$build/model_verilator/sim" > "$log" 2>&1 || true
  fi
  if grep -q '^6 passed, 0 failed' "$log"; then
    echo "pass  $simulator model of dbf_sync_bits"
  else
    echo "FAIL  $simulator model of dbf_sync_bits (see $log)"
    failed=1
  fi
done

for shape in beam message; do
  icarus_parameters=""
  verilator_parameters=""
  for parameter in ${shape_parameters[$shape]}; do
    icarus_parameters+=" -Ptb_fifo.$parameter"
    verilator_parameters+=" -G$parameter"
  done
  # shellcheck disable=SC2086
  iverilog -g2012 $icarus_parameters -o "$build/$shape.vvp" -s tb_fifo "$model" "$fifo" "$bench"
  # shellcheck disable=SC2086
  verilator_build tb_fifo "$build/${shape}_verilator" $verilator_parameters "$model" "$fifo" "$bench"

  for simulator in icarus verilator; do
    if [ "$simulator" = icarus ]; then seeds=$icarus_seeds; else seeds=$verilator_seeds; fi
    for seed in $seeds; do
      log=$build/${shape}_${simulator}_$seed.log
      arguments=(+seed="$seed" +blocks="${shape_blocks[$shape]}")
      if [ "$simulator" = icarus ]; then vvp -n "$build/$shape.vvp" "${arguments[@]}" > "$log" 2>&1 || true
      else "$build/${shape}_verilator/sim" "${arguments[@]}" > "$log" 2>&1 || true
      fi
      runs=$((runs + 1))
      if grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"; then
        passes=$((passes + 1))
        echo "pass  $(printf '%-9s' "$simulator") $shape seed $seed: $(grep -m1 'near a mixed' "$log" | sed 's/^info //')"
      else
        echo "FAIL  $(printf '%-9s' "$simulator") $shape seed $seed (see $log)"
        grep -m 4 '^FAIL' "$log" | sed 's/^/    /' || true
        failed=1
      fi
    done
  done
done

echo "fifo: $passes of $runs runs passed"
exit $failed
