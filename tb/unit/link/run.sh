#!/usr/bin/env bash
# Link unit testbenches (CRC, deframer, link receiver) in Icarus and Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/shell/unit}
mkdir -p "$out"

for tool in python3 iverilog vvp verilator; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done

python3 "$root/tb/unit/link/gen_link_vectors.py" "$out"

common="$root/rtl/common"
shell="$root/rtl/shell"
declare -A sources=(
  [tb_crc32]="$common/dbf_crc32.sv"
  [tb_deframer]="$root/rtl/dbf_pkg.sv $common/dbf_crc32.sv $shell/dbf_deframer.sv"
  [tb_link_rx]="$root/rtl/dbf_pkg.sv $(ls $common/*.sv $shell/dbf_lane_*.sv $shell/dbf_link_*.sv) $shell/dbf_deframer.sv \
                $shell/dbf_mark_sync.sv $(ls $root/sim/ecp5/*.v)"
)

# Under Verilator the DELAYF model loses bits once its delay grows, so the receiver is built
# there with a two-point sweep of one tap; Icarus runs the full sweep.
declare -A verilator_options=(
  [tb_link_rx]="-GSWEEP_POINTS=2 -GPOINT_TAPS=1"
)

# Receiver runs at two clock offsets, the second with the lane skews reversed, one with the link
# clock stopped and restarted, and six with constant carriers that put sync patterns into the
# payload: on every lane at several places and bit offsets, as whole sync pairs, on the upper lanes
# only, and as the sequence of a frame boundary on every lane, also with a header that fits behind
# it. The +lead values start the frame search where the forged place passes first.
declare -A arguments=(
  [tb_crc32]="-"
  [tb_deframer]="-"
  [tb_link_rx]="+offset=0.3|+offset=1.7 +reverse|+stop|+stream=imitation|+stream=imitation_pairs +offset=1.7 +reverse|+stream=imitation_upper +offset=0.9|+stream=forged_frame +lead=93.3333|+stream=forged_frame +offset=1.1 +reverse|+stream=forged_header +lead=8.3333 +expect_trial"
)
declare -A verilator_arguments=(
  [tb_link_rx]="-|+stream=imitation|+stream=imitation_pairs|+stream=imitation_upper|+stream=forged_frame"
)

failed=0
for bench in "${!sources[@]}"; do
  # Icarus
  iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" ${sources[$bench]} "$root/tb/unit/link/$bench.sv"
  IFS='|' read -ra runs <<< "${arguments[$bench]}"
  index=0
  for run in "${runs[@]}"; do
    [ "$run" = "-" ] && run=""
    index=$((index + 1))
    if vvp -n "$out/$bench.vvp" +vectors="$out" $run | tee "$out/$bench.icarus.$index.log" | grep -q "^PASS"; then
      echo "icarus    $bench $run passed"
    else
      echo "icarus    $bench $run FAILED"; failed=1
    fi
  done

  # Verilator
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/obj_$bench" \
    ${verilator_options[$bench]:-} --top-module "$bench" ${sources[$bench]} "$root/tb/unit/link/$bench.sv" > "$out/$bench.build.log" 2>&1 \
    || { echo "verilator $bench did not build"; failed=1; continue; }
  IFS='|' read -ra runs <<< "${verilator_arguments[$bench]:--}"
  index=0
  for run in "${runs[@]}"; do
    [ "$run" = "-" ] && run=""
    index=$((index + 1))
    if "$out/obj_$bench/V$bench" +vectors="$out" $run | tee "$out/$bench.verilator.$index.log" | grep -q "^PASS"; then
      echo "verilator $bench $run passed"
    else
      echo "verilator $bench $run FAILED"; failed=1
    fi
  done
done

exit $failed
