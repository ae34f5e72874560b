#!/bin/sh
# Usage: AMC_VARS=vars.tcl scripts/decap_window.sh DB OUT_DIR X0 Y0 X1 Y1
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
db=$1
out=$2
shift 2
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
srams="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
mkdir -p "$out"

if [ ! -f "$out/layout.def" ]; then
  (cd "$FLOW_HOME" && AMC_DECAP_DB=$db AMC_DECAP_DEF=$out/layout.def \
    openroad -exit -no_init -no_splash -threads 2 "$root/scripts/decap_fill_def.tcl" </dev/null > "$out/def.log" 2>&1)
fi
"$PYTHON_EXE" "$root/scripts/decap_stream.py" --def "$out/layout.def" --top amc \
  --lef "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
  $(for sram in $srams; do echo "$kit/sg13g2_sram/lef/$sram.lef"; done) \
  --gds "$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds" $(for sram in $srams; do echo "$kit/sg13g2_sram/gds/$sram.gds"; done) \
  --window "$@" --out "$out/window.gds"

# Markers within 2 um of the window's edge come from the clipping and are left out.
rm -rf "$out/drc"
"$PYTHON_EXE" "$deck/run_drc.py" --path="$out/window.gds" --topcell=amc --no_density \
  --mp=2 --density_thr=2 --run_dir="$out/drc" > "$out/drc.log" 2>&1 || status=$?
if ! grep -q -e "DRC Check Passed" -e "DRC Check Failed" "$out/drc.log" || grep -q "generated an exception" "$out/drc.log"; then
  echo "decap_window: the DRC run did not finish (status ${status:-0}, $out/drc.log)"
  exit 1
fi
set -- $(echo "$@" | awk '{print $1 + 2, $2 + 2, $3 - 2, $4 - 2}')
"$PYTHON_EXE" "$root/scripts/decap_markers.py" "$out/drc" --inside "$@" | head -n 20
