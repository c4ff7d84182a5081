#!/usr/bin/env bash
# Build and run the top-level testbench and the primitive model check
#
#   run_tb.sh models
#   run_tb.sh [--icarus | --gate | --coverage] [--seed N[,N...]] [--jobs N] [--phy-reset CYCLES,WAIT] CASE_DIR...
#             [-- +plusarg...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-$root/build/tb}
jobs=${TB_JOBS:-2}

# The short cases shorten the PHY reset pulse and the wait after it. An RTL without these
# parameters keeps its own lengths.
phy_reset=64,512
phy_defines=(-DPHY_RESET_PARAMETERS)

need() {
  command -v "$1" >/dev/null || { echo "run_tb: $1 not found" >&2; exit 2; }
}

# The RTL list of the flow, packages first
rtl_files() {
  [ -f "$root/flow/files.f" ] || { echo "run_tb: flow/files.f not found" >&2; exit 2; }
  sed "s|^|$root/|" "$root/flow/files.f"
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

# Gate-level netlist of one variant, written by yosys after synth_ecp5
netlist() {
  local variant=$1 out=$2
  need yosys
  if [ -n "${TB_NETLIST:-}" ]; then
    cp "$TB_NETLIST" "$out"
    return
  fi
  rtl_files >"$out.files"
  options=$(sed -n 's/^SYNTH_OPTIONS *:= *//p' "$root/flow/settings.mk")
  yosys -q -l "$out.log" -p "read_slang --top dbf_top -G VARIANT=$variant $phy_netlist \
      -v $(yosys-config --datdir)/ecp5/cells_bb.v -f $out.files; \
      synth_ecp5 -top dbf_top $options; write_verilog -noattr $out" >/dev/null
}

# The yosys cell library declares DP16KD as an empty black box, so its outputs
# float and every block RAM read is unknown. Our model in sim/ecp5 replaces it.
cell_library() {
  local cells=$1 out=$2
  [ -f "$cells/cells_sim.v" ] || { echo "run_tb: $cells/cells_sim.v not found" >&2; exit 2; }
  awk '/^\(\* blackbox \*\)$/ { held = $0; next }
       held != "" && /^module DP16KD/ { skip = 1 }
       held != "" && !skip { print held }
       { held = "" }
       !skip { print }
       skip && /^endmodule/ { skip = 0 }' "$cells/cells_sim.v" >"$out"
  grep -q '^module DP16KD' "$out" && { echo "run_tb: DP16KD still in $out" >&2; exit 1; }
  grep -q '^module TRELLIS_FF\|common_sim.vh' "$out" || { echo "run_tb: unexpected $cells/cells_sim.v" >&2; exit 1; }
}

# One binary per variant and simulator
build_binary() {
  local variant=$1 simulator=$2
  local dir="$build/$simulator-$variant" number=0
  [ "$variant" = B ] && number=1
  [ "$phy_reset" = 64,512 ] || dir="$dir-phy${phy_reset/,/-}"
  mkdir -p "$dir"
  case "$simulator" in
    verilator)
      need verilator
      rtl_files >"$dir/files"
      verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module dbf_tb -GVARIANT=$number "${phy_parameters[@]}" "${phy_defines[@]}" -Mdir "$dir/obj" \
        -y "$root/sim/ecp5" -f "$dir/files" "$root/tb/dbf_tb.sv" -j "$jobs" >"$dir/build.log" 2>&1 \
        || { tail -40 "$dir/build.log" >&2; echo "run_tb: Verilator build failed" >&2; exit 1; }
      echo "$dir/obj/Vdbf_tb" ;;
    coverage)
      need verilator
      rtl_files >"$dir/files"
      verilator --binary --timing -O2 --coverage-line -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module dbf_tb -GVARIANT=$number "${phy_parameters[@]}" "${phy_defines[@]}" -Mdir "$dir/obj" \
        -y "$root/sim/ecp5" -f "$dir/files" "$root/tb/dbf_tb.sv" -j "$jobs" >"$dir/build.log" 2>&1 \
        || { tail -40 "$dir/build.log" >&2; echo "run_tb: Verilator coverage build failed" >&2; exit 1; }
      echo "$dir/obj/Vdbf_tb" ;;
    icarus)
      need iverilog
      rtl_files >"$dir/files"
      iverilog -g2012 -o "$dir/tb.vvp" -s dbf_tb -P dbf_tb.VARIANT=$number "${phy_icarus[@]}" "${phy_defines[@]}" \
        -y "$root/sim/ecp5" -Y .v -f "$dir/files" "$root/tb/dbf_tb.sv" >"$dir/build.log" 2>&1 \
        || { tail -40 "$dir/build.log" >&2; echo "run_tb: Icarus build failed" >&2; exit 1; }
      echo "vvp -n $dir/tb.vvp" ;;
    gate)
      need iverilog
      [ -f "$dir/dbf_top.v" ] || netlist "$number" "$dir/dbf_top.v"
      cells=$(yosys-config --datdir)/ecp5
      cell_library "$cells" "$dir/cells_sim.v"
      # simcells.v carries generic cells such as $_TBUF_ that synth_ecp5 can leave on a pin
      iverilog -g2012 -DGATE -DNO_INCLUDES -I "$cells" -o "$dir/tb.vvp" -s dbf_tb -P dbf_tb.VARIANT=$number \
        "${phy_icarus[@]}" \
        -y "$root/sim/ecp5" -Y .v "$dir/cells_sim.v" "$(yosys-config --datdir)/simcells.v" \
        "$dir/dbf_top.v" "$root/tb/dbf_tb.sv" \
        >"$dir/build.log" 2>&1 \
        || { tail -40 "$dir/build.log" >&2; echo "run_tb: gate-level build failed" >&2; exit 1; }
      echo "vvp -n $dir/tb.vvp" ;;
  esac
}

[ "${1:-}" = models ] && { models; exit; }

simulator=verilator
seeds=1
parallel=1
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    --icarus) simulator=icarus ;;
    --gate) simulator=gate ;;
    --coverage) simulator=coverage ;;
    --seed) seeds=${2//,/ }; shift ;;
    --jobs) parallel=$2; shift ;;
    --phy-reset) phy_reset=$2; shift ;;
    --) shift; break ;;
    -*) echo "run_tb: unknown option $1" >&2; exit 2 ;;
    *) cases+=("$1") ;;
  esac
  shift
done
[ ${#cases[@]} -gt 0 ] || { echo "usage: run_tb.sh models | [--icarus|--gate|--coverage] [--seed N[,N...]] [--jobs N] [--phy-reset CYCLES,WAIT] CASE_DIR..." >&2; exit 2; }
[[ "$phy_reset" =~ ^[0-9]+,[0-9]+$ ]] || { echo "run_tb: --phy-reset needs two cycle counts, CYCLES,WAIT" >&2; exit 2; }
phy_parameters=(-GPHY_RESET_CYCLES=${phy_reset%,*} -GPHY_WAIT_CYCLES=${phy_reset#*,})
phy_icarus=(-P dbf_tb.PHY_RESET_CYCLES=${phy_reset%,*} -P dbf_tb.PHY_WAIT_CYCLES=${phy_reset#*,})
phy_netlist="-G PHY_RESET_CYCLES=${phy_reset%,*} -G PHY_WAIT_CYCLES=${phy_reset#*,}"

passed=0
failed=0
declare -A binary
declare -A timing
mkdir -p "$build/log"

# Binaries first, so that the runs can go side by side
runs=()
for case_dir in "${cases[@]}"; do
  name=$(basename "$case_dir")
  variant=""
  [ -f "$case_dir/case.txt" ] &&
    variant=$(sed -n 's/^[[:space:]]*variant[[:space:]]*=[[:space:]]*\([AB01]\).*/\1/p' "$case_dir/case.txt" | head -1)
  case "$variant" in 0) variant=A ;; 1) variant=B ;; esac
  if [ -z "$variant" ]; then
    echo "case $name: FAIL (no case.txt or no variant in it)"
    failed=$((failed + 1))
    continue
  fi
  [ -n "${binary[$variant]:-}" ] || binary[$variant]=$(build_binary "$variant" "$simulator")
  for seed in $seeds; do
    runs+=("$case_dir $variant $seed")
  done
done

run_one() {
  local case_dir=$1 variant=$2 seed=$3 name log extra=()
  name=$(basename "$case_dir")
  log="$build/log/$simulator-$name-$seed.log"
  if [ "$simulator" = coverage ]; then
    mkdir -p "$build/coverage"
    extra=("+verilator+coverage+file+$build/coverage/$name-$seed.dat")
  fi
  ${binary[$variant]} "+case=$case_dir" "+seed=$seed" "${extra[@]}" "${plusargs[@]}" >"$log" 2>&1 || true
}

plusargs=("$@")
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n || true; done
  run_one $run &
done
wait

for run in "${runs[@]}"; do
  read -r case_dir variant seed <<<"$run"
  name=$(basename "$case_dir")
  log="$build/log/$simulator-$name-$seed.log"
  if grep -q "^case $name: PASS" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(case|check) " "$log" || tail -5 "$log"
  link=$(grep -E '^[[:space:]]*(link_phase_ns|link_ppm|lane_skew_ui)[[:space:]]*=' "$case_dir/case.txt" | tr -s ' ' | sort | tr '\n' ' ')
  range=$(sed -n 's/^check latency window *PASS .* \([0-9.]*\) to \([0-9.]*\) ns, limits.*/\1 \2/p' "$log")
  [ -n "$range" ] && timing[$link]="${timing[$link]:-}$range"$'\n'
done

# Runs with the same link timing are power-ups of one setup, so their latency
# must agree within one output sample
for link in "${!timing[@]}"; do
  [ "$(echo -n "${timing[$link]}" | grep -c .)" -gt 1 ] || continue
  if ! echo -n "${timing[$link]}" | awk -v link="$link" '
      { for (i = 1; i <= 2; i++) { if (min == "" || $i < min) min = $i; if ($i > max) max = $i } }
      END { printf "check latency across runs  %s  %.1f to %.1f ns over %d runs (%s)\n",
                   (max - min <= 33.34) ? "PASS" : "FAIL", min, max, NR, link
            exit (max - min <= 33.34) ? 0 : 1 }'; then
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
