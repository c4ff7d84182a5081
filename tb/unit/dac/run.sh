#!/usr/bin/env bash
# DAC interface and supervisor testbenches in Icarus and Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/shell/unit}
mkdir -p "$out"

for tool in iverilog vvp verilator; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done

common="$(ls $root/rtl/common/*.sv)"
models="$(ls $root/sim/ecp5/*.v)"
declare -A sources=(
  [tb_dac_tx]="$common $root/rtl/shell/dbf_clocks.sv $root/rtl/shell/dbf_sample_phase.sv \
               $root/rtl/shell/dbf_dac_tx.sv $models"
  [tb_supervisor]="$common $root/rtl/shell/dbf_supervisor.sv"
)
failed=0

for bench in "${!sources[@]}"; do
  iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" ${sources[$bench]} "$root/tb/unit/dac/$bench.sv"
  if vvp -n "$out/$bench.vvp" | tee "$out/$bench.icarus.log" | grep -q "^PASS"; then
    echo "icarus    $bench passed"
  else
    echo "icarus    $bench FAILED"; failed=1
  fi

  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/obj_$bench" \
       --top-module "$bench" ${sources[$bench]} "$root/tb/unit/dac/$bench.sv" > "$out/$bench.build.log" 2>&1 \
     && "$out/obj_$bench/V$bench" | tee "$out/$bench.verilator.log" | grep -q "^PASS"; then
    echo "verilator $bench passed"
  else
    echo "verilator $bench FAILED"; failed=1
  fi
done

exit $failed
