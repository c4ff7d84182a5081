#!/usr/bin/env bash
# Planted faults: every copy of the design listed in faults.txt must fail the unit testbench
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
design=${RTL_ROOT:-$root}
build=${BUILD_DIR:-$root/build/unit/$(basename "$here")}/faults
table=${1:-$here/faults.txt}
mkdir -p "$build"
failed=0

while IFS='|' read -r name file expression; do
  [ -n "$name" ] || continue
  copy=$build/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$design/rtl" "$design/sim" "$copy/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "$design/$file" "$copy/$file"; then
    echo "FAIL  $name: the fault does not apply to $file"
    failed=1
    continue
  fi

  # Caught only when a simulation fails, not lint alone
  if RTL_ROOT=$copy BUILD_DIR=$copy/run "$here/run.sh" > "$copy/run.log" 2>&1; then
    echo "FAIL  $name: not caught"
    failed=1
  elif grep -q '^FAIL  \(icarus\|verilator\)' "$copy/run.log"; then
    echo "pass  $name caught: $(grep -m 1 '^    FAIL' "$copy/run.log" | sed 's/^ *//')"
  else
    echo "FAIL  $name: no simulation result (see $copy/run.log)"
    failed=1
  fi
done < "$table"

exit $failed
