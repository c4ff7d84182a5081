#!/bin/sh
# Core unit checks: lint, weighting and antenna stage, bank race, queue head, reset in a switch, core smoke test, in Icarus and Verilator
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/core/unit
mkdir -p "$build"
cd "$root"

for tool in verilator iverilog vvp yosys python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

core="rtl/dbf_pkg.sv rtl/common/dbf_mult18.sv rtl/core/dbf_nco_table.sv rtl/core/dbf_nco_mixer.sv rtl/core/dbf_interp.sv rtl/core/dbf_read_ahead.sv
      rtl/core/dbf_weight.sv rtl/core/dbf_antenna.sv rtl/core/dbf_frame_timer.sv
      rtl/core/dbf_beam_ctrl.sv rtl/core/dbf_bank_ctrl.sv rtl/core/dbf_core_regs.sv rtl/core/dbf_tdd.sv rtl/core/dbf_core.sv"
core=$(echo $core)
unit="rtl/common/dbf_mult18.sv sim/ecp5/MULT18X18D.v rtl/core/dbf_weight.sv rtl/core/dbf_antenna.sv"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
failed=0

check() {
  name=$1
  log=$2
  if grep -q "^PASS" "$log" && ! grep -q "FAIL" "$log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name (see $log)"
    failed=1
  fi
}

for variant in 0 1; do
  verilator --lint-only -Wall --timescale 1ns/1ps tb/unit/core/lint.vlt -GVARIANT=$variant -y sim/ecp5 \
    $core --top-module dbf_core \
    > "$build/lint_$variant.log" 2>&1 && echo "pass  lint variant $variant" \
    || { echo "FAIL  lint variant $variant (see $build/lint_$variant.log)"; failed=1; }

  yosys -q -p "read_slang -G VARIANT=$variant -v $cells $core --top dbf_core; hierarchy -top dbf_core" \
    > "$build/yosys_$variant.log" 2>&1 && echo "pass  yosys read_slang variant $variant" \
    || { echo "FAIL  yosys read_slang variant $variant (see $build/yosys_$variant.log)"; failed=1; }
done

for beams in 6 4; do
  iverilog -g2012 -o "$build/weight_$beams.vvp" -P tb_weight_antenna.BEAMS=$beams $unit \
    tb/unit/core/tb_weight_antenna.sv
  vvp -n "$build/weight_$beams.vvp" > "$build/weight_icarus_$beams.log" 2>&1 || true
  check "weight and antenna, $beams beams, Icarus" "$build/weight_icarus_$beams.log"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_weight_antenna -GBEAMS=$beams --Mdir "$build/weight_v$beams" -o sim \
    $unit tb/unit/core/tb_weight_antenna.sv > "$build/weight_build_$beams.log" 2>&1
  "$build/weight_v$beams/sim" > "$build/weight_verilator_$beams.log" 2>&1 || true
  check "weight and antenna, $beams beams, Verilator" "$build/weight_verilator_$beams.log"
done

for beams in 6 4; do
  vectors=$build/vectors_$beams
  python3 tb/unit/core/weight_vectors.py --beams $beams --out "$vectors"
  iverilog -g2012 -o "$build/model_$beams.vvp" -P tb_weight_model.BEAMS=$beams \
    -P "tb_weight_model.VECTORS=\"$vectors\"" $unit tb/unit/core/tb_weight_model.sv
  vvp -n "$build/model_$beams.vvp" > "$build/model_icarus_$beams.log" 2>&1 || true
  check "eight antennas against the model, $beams beams, Icarus" "$build/model_icarus_$beams.log"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_weight_model -GBEAMS=$beams "-GVECTORS=\"$vectors\"" \
    --Mdir "$build/model_v$beams" -o sim $unit tb/unit/core/tb_weight_model.sv \
    > "$build/model_build_$beams.log" 2>&1
  "$build/model_v$beams/sim" > "$build/model_verilator_$beams.log" 2>&1 || true
  check "eight antennas against the model, $beams beams, Verilator" "$build/model_verilator_$beams.log"
done

race="rtl/dbf_pkg.sv rtl/core/dbf_beam_ctrl.sv rtl/core/dbf_bank_ctrl.sv rtl/core/dbf_core_regs.sv"
iverilog -g2012 -o "$build/race.vvp" -s tb_bank_race $race tb/unit/core/tb_bank_race.sv \
  2> "$build/race_compile.log"
vvp -n "$build/race.vvp" > "$build/race_icarus.log" 2>&1 || true
check "coefficient write against a commit at the head, Icarus" "$build/race_icarus.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_bank_race --Mdir "$build/race_v" -o sim $race tb/unit/core/tb_bank_race.sv \
  > "$build/race_build.log" 2>&1
"$build/race_v/sim" > "$build/race_verilator.log" 2>&1 || true
check "coefficient write against a commit at the head, Verilator" "$build/race_verilator.log"

iverilog -g2012 -o "$build/queue.vvp" -s tb_bank_queue $race tb/unit/core/tb_bank_queue.sv \
  2> "$build/queue_compile.log"
vvp -n "$build/queue.vvp" > "$build/queue_icarus.log" 2>&1 || true
check "queue head times, late edge and depth, Icarus" "$build/queue_icarus.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_bank_queue --Mdir "$build/queue_v" -o sim $race tb/unit/core/tb_bank_queue.sv \
  > "$build/queue_build.log" 2>&1
"$build/queue_v/sim" > "$build/queue_verilator.log" 2>&1 || true
check "queue head times, late edge and depth, Verilator" "$build/queue_verilator.log"

iverilog -g2012 -o "$build/reset_switch.vvp" -s tb_reset_switch $race tb/unit/core/tb_reset_switch.sv \
  2> "$build/reset_switch_compile.log"
vvp -n "$build/reset_switch.vvp" > "$build/reset_switch_icarus.log" 2>&1 || true
check "core reset at every cycle of a switch, Icarus" "$build/reset_switch_icarus.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_reset_switch --Mdir "$build/reset_switch_v" -o sim $race tb/unit/core/tb_reset_switch.sv \
  > "$build/reset_switch_build.log" 2>&1
"$build/reset_switch_v/sim" > "$build/reset_switch_verilator.log" 2>&1 || true
check "core reset at every cycle of a switch, Verilator" "$build/reset_switch_verilator.log"

for variant in 0 1; do
  iverilog -g2012 -o "$build/core_$variant.vvp" -P tb_core.VARIANT=$variant -s tb_core -y sim/ecp5 -Y .v $core \
    tb/unit/core/tb_core.sv 2> "$build/core_compile_$variant.log"
  vvp -n "$build/core_$variant.vvp" > "$build/core_icarus_$variant.log" 2>&1 || true
  check "core smoke test, variant $variant, Icarus" "$build/core_icarus_$variant.log"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_core -GVARIANT=$variant -y sim/ecp5 --Mdir "$build/core_v$variant" -o sim \
    $core tb/unit/core/tb_core.sv > "$build/core_build_$variant.log" 2>&1
  "$build/core_v$variant/sim" > "$build/core_verilator_$variant.log" 2>&1 || true
  check "core smoke test, variant $variant, Verilator" "$build/core_verilator_$variant.log"
done

exit $failed
