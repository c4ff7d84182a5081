#!/usr/bin/env bash
# TDD blanking in the whole core against the model's verdict per sample, in Icarus and Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/tdd}
mkdir -p "$build"

# RTL_ROOT names the checkout whose rtl/ is tested (this one by default)
design=${RTL_ROOT:-$root}

for tool in python3 iverilog vvp verilator; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done

core=""
for name in dbf_nco_table dbf_nco_mixer dbf_interp dbf_read_ahead dbf_weight dbf_antenna dbf_frame_timer dbf_beam_ctrl \
            dbf_bank_ctrl dbf_tdd dbf_core_regs dbf_core; do
  core="$core $design/rtl/core/$name.sv"
done
sources="$design/rtl/dbf_pkg.sv $design/rtl/common/dbf_mult18.sv $design/sim/ecp5/MULT18X18D.v$core"
bench=$root/tb/unit/tdd/tb_tdd.sv
for file in $sources $bench; do
  [ -f "$file" ] || { echo "missing source: $file" >&2; exit 1; }
done

vectors=$build/vectors
python3 "$root/tb/unit/tdd/tdd_vectors.py" --out "$vectors"
failed=0

iverilog -g2012 -o "$build/tb.vvp" -s tb_tdd -P "tb_tdd.VECTORS=\"$vectors\"" $sources $bench \
  > "$build/icarus_build.log" 2>&1 || { cat "$build/icarus_build.log"; exit 1; }
vvp -n "$build/tb.vvp" +steps=4 > "$build/icarus.log" 2>&1 || true

# Verilator runs the whole plan in both variants
for variant in 0 1; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_tdd \
    -GVARIANT=$variant "-GVECTORS=\"$vectors\"" --Mdir "$build/verilator_$variant" -o sim $sources $bench \
    > "$build/verilator_build_$variant.log" 2>&1 || { tail -30 "$build/verilator_build_$variant.log"; exit 1; }
  "$build/verilator_$variant/sim" > "$build/verilator_$variant.log" 2>&1 || true
done

for simulator in icarus verilator_0 verilator_1; do
  log=$build/$simulator.log
  if grep -q '^PASS' "$log" && ! grep -q 'FAIL' "$log"; then
    echo "pass  $(printf '%-11s' "$simulator") $(grep '^tb_tdd' "$log")"
  else
    echo "FAIL  $simulator (see $log)"
    grep -m 12 'FAIL' "$log" | sed 's/^/    /' || true
    failed=1
  fi
done

exit $failed
