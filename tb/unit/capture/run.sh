#!/usr/bin/env bash
# Calibration capture against a core stand-in and a host on the device bus, in Icarus and Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/capture}
mkdir -p "$build"

# RTL_ROOT names the checkout whose rtl/ is tested (this one by default)
design=${RTL_ROOT:-$root}

for tool in iverilog vvp verilator; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done

sources="$design/rtl/dbf_pkg.sv $design/rtl/shell/dbf_capture_ram.sv $design/rtl/shell/dbf_capture.sv"
bench=$root/tb/unit/capture/tb_capture.sv
for file in $sources $bench; do
  [ -f "$file" ] || { echo "missing source: $file" >&2; exit 1; }
done
failed=0

iverilog -g2012 -o "$build/tb.vvp" -s tb_capture $sources $bench > "$build/icarus_build.log" 2>&1 \
  || { cat "$build/icarus_build.log"; exit 1; }
vvp -n "$build/tb.vvp" "$@" > "$build/icarus.log" 2>&1 || true

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_capture \
  --Mdir "$build/verilator" -o sim $sources $bench > "$build/verilator_build.log" 2>&1 \
  || { tail -30 "$build/verilator_build.log"; exit 1; }
"$build/verilator/sim" "$@" > "$build/verilator.log" 2>&1 || true

for simulator in icarus verilator; do
  log=$build/$simulator.log
  if grep -q '^PASS' "$log" && ! grep -q 'FAIL' "$log"; then
    echo "pass  $simulator: $(grep '^tb_capture:' "$log")"
  else
    echo "FAIL  $simulator (see $log)"
    grep -m 12 'FAIL' "$log" | sed 's/^/    /' || true
    failed=1
  fi
done

exit $failed
