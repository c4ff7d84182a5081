#!/usr/bin/env bash
# MDIO and SPI controllers against the PHY and SPI target models, in Icarus and Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/mdio_spi}
mkdir -p "$build"

# RTL_ROOT names the checkout whose rtl/ and sim/ecp5/ are tested (this one by default)
design=${RTL_ROOT:-$root}

for tool in iverilog vvp verilator; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done

units="$design/rtl/dbf_pkg.sv $design/rtl/shell/mgmt/dbf_mdio.sv $design/rtl/shell/mgmt/dbf_spi.sv"
sources="$units $design/rtl/shell/mgmt/dbf_control_pins.sv $design/sim/ecp5/BB.v"
bench="$root/tb/unit/mdio_spi/phy_model.sv $root/tb/unit/mdio_spi/spi_target.sv $root/tb/unit/mdio_spi/tb_mdio_spi.sv"
for file in $sources $bench; do
  [ -f "$file" ] || { echo "missing source: $file" >&2; exit 1; }
done
failed=0

for unit in dbf_mdio dbf_spi; do
  if verilator --lint-only -Wall --top-module $unit "$root/tb/unit/mdio_spi/lint.vlt" $units > "$build/lint_$unit.log" 2>&1; then
    echo "pass  lint $unit"
  else
    echo "FAIL  lint $unit (see $build/lint_$unit.log)"; failed=1
  fi
done

iverilog -g2012 -o "$build/tb.vvp" -s tb_mdio_spi $sources $bench > "$build/icarus_build.log" 2>&1 \
  || { cat "$build/icarus_build.log"; exit 1; }
vvp -n "$build/tb.vvp" > "$build/icarus.log" 2>&1 || true

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_mdio_spi \
  --Mdir "$build/verilator" -o sim $sources $bench > "$build/verilator_build.log" 2>&1 \
  || { tail -30 "$build/verilator_build.log"; exit 1; }
"$build/verilator/sim" > "$build/verilator.log" 2>&1 || true

for simulator in icarus verilator; do
  log=$build/$simulator.log
  if grep -q '^PASS' "$log" && ! grep -q 'FAIL' "$log"; then
    echo "pass  $simulator: $(grep '^tb_mdio_spi:' "$log")"
  else
    echo "FAIL  $simulator (see $log)"
    grep -m 12 'FAIL' "$log" | sed 's/^/    /' || true
    failed=1
  fi
done

exit $failed
