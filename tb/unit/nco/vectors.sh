#!/usr/bin/env bash
# Model unit vectors into $1, rebuilt only when the model's sources change
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:?usage: vectors.sh <directory>}
mkdir -p "$out"

export OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 MKL_NUM_THREADS=2

hash=$(cat "$root"/model/dbf/*.py "$root/model/tools/unit_vectors.py" | sha256sum | cut -d' ' -f1)
if [ "$(cat "$out/stamp" 2>/dev/null)" != "$hash" ]; then
  rm -f "$out/stamp"
  python3 "$root/model/tools/unit_vectors.py" --out "$out"
  echo "$hash" > "$out/stamp"
fi
