#!/usr/bin/env bash
# NCO and mixer unit test, Icarus and Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ooc_interp/unit_nco}
mkdir -p "$build"
cd "$root"

for tool in python3 iverilog vvp verilator; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done

rtl="rtl/common/dbf_mult18.sv rtl/core/dbf_nco_mixer.sv rtl/core/dbf_nco_table.sv"

# Table must match its generator
python3 tb/unit/nco/nco_table.py "$build/dbf_nco_table.sv"
cmp -s "$build/dbf_nco_table.sv" rtl/core/dbf_nco_table.sv \
  || { echo "rtl/core/dbf_nco_table.sv is stale, rerun tb/unit/nco/nco_table.py" >&2; exit 1; }

# Vectors
vectors=$root/build/ooc_interp/vectors
tb/unit/nco/vectors.sh "$vectors"
python3 tb/unit/nco/nco_vectors.py "$vectors/nco.hex" "$build/stim.hex"

# Lint
verilator --lint-only -Wall --timescale 1ns/1ps -y sim/ecp5 --top-module dbf_nco_mixer $rtl

# Icarus
iverilog -g2012 -o "$build/tb.vvp" -y sim/ecp5 -Y .v tb/unit/nco/tb_nco_mixer.sv $rtl
vvp -n "$build/tb.vvp" +stim="$build/stim.hex" | tee "$build/icarus.log"
grep -q '^PASS' "$build/icarus.log"

# Verilator
verilator --binary --timing -j 2 --top-module tb_nco_mixer -y sim/ecp5 -Mdir "$build/verilator" \
  tb/unit/nco/tb_nco_mixer.sv $rtl > "$build/verilator_build.log"
"$build/verilator/Vtb_nco_mixer" +stim="$build/stim.hex" | tee "$build/verilator.log"
grep -q '^PASS' "$build/verilator.log"
