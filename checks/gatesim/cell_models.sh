#!/bin/bash
# Writes LVT and SLVT copies of the kit's RVT cell models into $1. The kit ships RVT models
# only, and the netlists mix all three flavors, so the copies differ from the originals in
# their module names alone. The primitives stay behind their include guards.
set -euo pipefail
out_dir="$1"
shift
mkdir -p "${out_dir}"
for flavor in L SL; do
  target="${out_dir}/cells_${flavor}.v"
  : > "${target}.new"
  for model in "$@"; do
    sed -e "/^module /s/_ASAP7_75t_R\\b/_ASAP7_75t_${flavor}/" "${model}" >> "${target}.new"
  done
  mv "${target}.new" "${target}"
done
