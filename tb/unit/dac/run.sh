#!/usr/bin/env bash
# DAC interface testbench in Icarus and Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/shell/unit}
mkdir -p "$out"

for tool in iverilog vvp verilator; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done

sources="$(ls $root/rtl/common/*.sv) $root/rtl/shell/dbf_clocks.sv $root/rtl/shell/dbf_sample_phase.sv \
         $root/rtl/shell/dbf_dac_tx.sv $(ls $root/sim/ecp5/*.v) $root/tb/unit/dac/tb_dac_tx.sv"
failed=0

iverilog -g2012 -o "$out/tb_dac_tx.vvp" -s tb_dac_tx $sources
if vvp -n "$out/tb_dac_tx.vvp" | tee "$out/tb_dac_tx.icarus.log" | grep -q "^PASS"; then
  echo "icarus    tb_dac_tx passed"
else
  echo "icarus    tb_dac_tx FAILED"; failed=1
fi

if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/obj_tb_dac_tx" \
     --top-module tb_dac_tx $sources > "$out/tb_dac_tx.build.log" 2>&1 \
   && "$out/obj_tb_dac_tx/Vtb_dac_tx" | tee "$out/tb_dac_tx.verilator.log" | grep -q "^PASS"; then
  echo "verilator tb_dac_tx passed"
else
  echo "verilator tb_dac_tx FAILED"; failed=1
fi

exit $failed
