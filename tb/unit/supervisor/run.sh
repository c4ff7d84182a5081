#!/usr/bin/env bash
# PHY reset pulse of dbf_supervisor at its default lengths, in Icarus and Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/supervisor}
mkdir -p "$build"

for tool in iverilog vvp verilator; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done

sources="$root/rtl/common/dbf_sync_bits.sv $root/rtl/common/dbf_sync_pulse.sv $root/rtl/shell/dbf_supervisor.sv"
bench="$root/tb/unit/supervisor/tb_phy_reset.sv"
for file in $sources $bench; do
  [ -f "$file" ] || { echo "missing source: $file" >&2; exit 1; }
done
failed=0

iverilog -g2012 -o "$build/tb.vvp" -s tb_phy_reset $sources $bench > "$build/icarus_build.log" 2>&1 \
  || { cat "$build/icarus_build.log"; exit 1; }
vvp -n "$build/tb.vvp" > "$build/icarus.log" 2>&1 || true

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_phy_reset \
  --Mdir "$build/verilator" -o sim $sources $bench > "$build/verilator_build.log" 2>&1 \
  || { tail -30 "$build/verilator_build.log"; exit 1; }
"$build/verilator/sim" > "$build/verilator.log" 2>&1 || true

for simulator in icarus verilator; do
  log=$build/$simulator.log
  if grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    echo "pass  $simulator: $(grep '^PASS' "$log")"
  else
    echo "FAIL  $simulator (see $log)"
    grep -m 12 '^FAIL' "$log" | sed 's/^/    /' || true
    failed=1
  fi
done

exit $failed
