#!/usr/bin/env bash
# Model-check the bank protocol; also show the queue bound is tight (depth - 1 must overflow)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-4}
mkdir -p "$out"
command -v rumur >/dev/null || { echo "rumur not installed (apt-get install rumur)"; exit 2; }

check() {
  local name=$1 source=$2 expect=$3
  rumur --deadlock-detection stuck "$source" --output "$out/$name.c"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  set +e
  timeout 300 "$out/$name" --threads "$threads" > "$out/$name.log" 2>&1
  local status=$?
  set -e
  local states
  states=$(grep -Eo '[0-9]+ states' "$out/$name.log" | tail -1 || true)
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: timed out after 300 s"; return 1
  fi
  if [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS $name: no error, $states"
  elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && grep -q "$4" "$out/$name.log"; then
    echo "PASS $name: fails as expected ($4), $states"
  else
    echo "FAIL $name: status $status, see $out/$name.log"; return 1
  fi
}

failed=0
check bank_messages "$here/bank_messages.m" pass || failed=$((failed + 1))

depth=$(sed -n 's/^ *QUEUE_DEPTH *: *\([0-9]*\);.*/\1/p' "$here/bank_messages.m")
sed "s/^\( *QUEUE_DEPTH *: *\)$depth;/\1$((depth - 1));/" "$here/bank_messages.m" > "$out/bank_messages_short.m"
check bank_messages_short "$out/bank_messages_short.m" fail "queue overflow" || failed=$((failed + 1))

check bank_pipeline "$here/bank_pipeline.m" pass || failed=$((failed + 1))

sed "s/^\( *RACE_GUARD *: *\)true;/\1false;/" "$here/bank_pipeline.m" > "$out/bank_pipeline_unguarded.m"
check bank_pipeline_unguarded "$out/bank_pipeline_unguarded.m" fail "pending bank written before its switch" || failed=$((failed + 1))

sed "s/^\( *RETUNE_GUARD *: *\)true;/\1false;/" "$here/bank_pipeline.m" > "$out/bank_pipeline_retune.m"
check bank_pipeline_retune "$out/bank_pipeline_retune.m" fail "commit checked against the settings before its retune" || failed=$((failed + 1))

echo "$((5 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
