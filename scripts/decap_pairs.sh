#!/bin/sh
# Usage: scripts/decap_pairs.sh OUT_DIR [DRC_OPTION...]
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
mkdir -p "$out"

AMC_DECAP_OUT=$out openroad -exit -no_init -no_splash -threads 4 "$root/scripts/decap_pairs.tcl" </dev/null > "$out/layout.log" 2>&1
tail -n 1 "$out/layout.log"
"$PYTHON_EXE" "$root/scripts/decap_stream.py" --def "$out/decap_pairs.def" --top decap_pairs \
  --lef "$kit/lef/sg13g2_tech.lef" "$kit/lef/sg13g2_stdcell.lef" --gds "$kit/gds/sg13g2_stdcell.gds" \
  --out "$out/decap_pairs.gds"

# The deck runs without density rules, in four parts of at most four threads each.
rm -rf "$out/drc"
"$PYTHON_EXE" "$deck/run_drc.py" --path="$out/decap_pairs.gds" --topcell=decap_pairs --no_density \
  --mp=4 --density_thr=4 --run_dir="$out/drc" "$@" > "$out/drc.log" 2>&1 || status=$?
# run_drc.py reports a pass even when one of its parts has crashed, so a crash is looked for too.
if ! grep -q -e "DRC Check Passed" -e "DRC Check Failed" "$out/drc.log" || grep -q "generated an exception" "$out/drc.log"; then
  grep -h "generated an exception" "$out/drc.log" | cut -c1-120
  echo "decap_pairs: the DRC run did not finish (status ${status:-0}, $out/drc.log)"
  exit 1
fi
grep -E "DRC Check|Total DRC Run time" "$out/drc.log"
"$PYTHON_EXE" "$root/scripts/decap_markers.py" "$out/drc" "$out/boundaries.txt"
