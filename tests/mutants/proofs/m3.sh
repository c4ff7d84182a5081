#!/usr/bin/env bash
# Prove planted fault 3 equivalent: the widened mark_frame_lsb port carries the same five bits and a constant zero
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/mutants/proof_m3}
mkdir -p "$work"
python3 - "$root" "$work" <<'PY'
import csv, sys
from pathlib import Path
root, work = Path(sys.argv[1]), Path(sys.argv[2])
row = next(r for r in csv.DictReader(open(root / "tests/mutants/table.csv")) if r["id"] == "3")
text = (root / row["file"]).read_text().split("\n")
index = text.index(row["original"])
text[index] = row["mutated"]
(work / "mutant.sv").write_text("\n".join(text).replace("module dbf_deframer", "module dbf_deframer_mut", 1))
PY
yosys -q -l "$work/proof.log" -p "read_slang $root/rtl/dbf_pkg.sv $root/rtl/common/dbf_crc32.sv \
  $root/rtl/shell/dbf_deframer.sv $work/mutant.sv $here/m3_wrap.sv --top gold_wrap --top gate_wrap; \
  proc; flatten gold_wrap gate_wrap; memory -nomap; memory_map; opt_clean; \
  equiv_make -inames gold_wrap gate_wrap equiv; equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert"
echo "planted fault 3 is equivalent at the deframer's boundary"
