#!/bin/sh
# Cells of each unit synthesized alone at the slow corner: unit_counts.sh OUT_DIR THREADS PACKAGE
out=$1
threads=$2
package=$3
lib=${PLATFORM_DIR:?}/lib
mkdir -p "$out"
sources=$(ls rtl/*.sv | grep -v rcw_pkg.sv)
for unit in rcw_stage rcw_scale rcw_search rcw_rate rcw_align rcw_encode rcw_pack rcw_banks rcw_mbist rcw_read rcw_events rcw_ao rcw_iso; do
  gatesyn --top $unit --lib "$lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    --lib "$lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
    --lef "$lib/../lef/sg13g2_tech.lef" --threads "$threads" --same-polarity \
    -o "$out/$unit.v" "$package" $sources > "$out/$unit.log" 2>&1 || { echo "$unit: synthesis failed"; exit 1; }
  cells=$(sed -n 's/.*\[FLOW-040\] \([0-9]*\) cells, \([0-9]*\) of them registers, area \([0-9.]*\).*/\1 \2 \3/p' "$out/$unit.log")
  [ -n "$cells" ] || { echo "$unit: no cell count in the log"; exit 1; }
  echo "$unit $cells"
done
