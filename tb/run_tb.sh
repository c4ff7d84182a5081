#!/usr/bin/env bash
# Build and run the top-level testbench and the primitive model check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-$root/build/tb}
mode=${1:-}

need() {
  command -v "$1" >/dev/null || { echo "run_tb: $1 not found" >&2; exit 2; }
}

models() {
  need verilator
  need iverilog
  mkdir -p "$build/models"
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ecp5_models_tb -Mdir "$build/models/verilator" \
    -y "$root/sim/ecp5" "$root/tb/ecp5_models_tb.sv" >"$build/models/verilator.log" 2>&1 \
    || { cat "$build/models/verilator.log"; exit 1; }
  "$build/models/verilator/Vecp5_models_tb"
  iverilog -g2012 -o "$build/models/icarus.vvp" -y "$root/sim/ecp5" -Y .v "$root/tb/ecp5_models_tb.sv"
  vvp -n "$build/models/icarus.vvp"
}

case "$mode" in
  models) models ;;
  *) echo "usage: run_tb.sh models" >&2; exit 2 ;;
esac
