#!/usr/bin/env bash
# Interpolator unit test, every case in Icarus and Verilator for both tap counts
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ooc_interp/unit_interp}
mkdir -p "$build"
cd "$root"

for tool in python3 iverilog vvp verilator; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done

export OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 MKL_NUM_THREADS=2

# Cases
vectors=$root/build/ooc_interp/vectors
tb/unit/nco/vectors.sh "$vectors"
rm -rf "$build/cases"
python3 tb/unit/interp/interp_cases.py --vectors "$vectors" --out "$build/cases"

# Lint and build
rtl="rtl/common/dbf_mult18.sv rtl/core/dbf_interp.sv"
for taps in 18 21; do
  verilator --lint-only -Wall --timescale 1ns/1ps -GTAPS=$taps -y sim/ecp5 --top-module dbf_interp $rtl
  iverilog -g2012 -Ptb_interp.TAPS=$taps -o "$build/icarus_$taps.vvp" -y sim/ecp5 -Y .v \
    tb/unit/interp/tb_interp.sv $rtl
  verilator --binary --timing -j 2 --top-module tb_interp -GTAPS=$taps -y sim/ecp5 \
    -Mdir "$build/verilator_$taps" tb/unit/interp/tb_interp.sv $rtl \
    > "$build/verilator_$taps.log"
done

# Run, every case to the end so that one run lists all failures
count=0
failed=0
for cfg in "$build"/cases/*.cfg; do
  case=${cfg%.cfg}
  taps=$(cut -d' ' -f1 "$cfg")
  for simulator in icarus verilator; do
    log=$build/run_$simulator.log
    if [ "$simulator" = icarus ]; then
      simulation=(vvp -n "$build/icarus_$taps.vvp" +case="$case")
    else
      simulation=("$build/verilator_$taps/Vtb_interp" +case="$case")
    fi
    if "${simulation[@]}" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
      grep '^PASS' "$log" | sed "s/^/$(printf '%-9s' "$simulator") /"
    else
      echo "$(printf '%-9s' "$simulator") FAIL: $case"
      grep -v '^\$finish\|finish called' "$log" | tail -12 | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  done
  count=$((count + 1))
done
[ "$count" -gt 0 ] || { echo "no cases" >&2; exit 1; }
if [ "$failed" -gt 0 ]; then
  echo "$failed of $((2 * count)) runs fail"
  exit 1
fi
echo "all $count cases pass in both simulators"
