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
for taps in 18 21; do
  verilator --lint-only -Wall -GTAPS=$taps rtl/core/dbf_interp.sv
  iverilog -g2012 -Ptb_interp.TAPS=$taps -o "$build/icarus_$taps.vvp" \
    tb/unit/interp/tb_interp.sv rtl/core/dbf_interp.sv
  verilator --binary --timing -j 2 --top-module tb_interp -GTAPS=$taps \
    -Mdir "$build/verilator_$taps" tb/unit/interp/tb_interp.sv rtl/core/dbf_interp.sv \
    > "$build/verilator_$taps.log"
done

# Run
count=0
for cfg in "$build"/cases/*.cfg; do
  case=${cfg%.cfg}
  taps=$(cut -d' ' -f1 "$cfg")
  vvp -n "$build/icarus_$taps.vvp" +case="$case" > "$build/run.log"
  grep '^PASS' "$build/run.log" | sed 's/^/icarus    /'
  "$build/verilator_$taps/Vtb_interp" +case="$case" > "$build/run.log"
  grep '^PASS' "$build/run.log" | sed 's/^/verilator /'
  count=$((count + 1))
done
[ "$count" -gt 0 ] || { echo "no cases" >&2; exit 1; }
echo "all $count cases pass in both simulators"
