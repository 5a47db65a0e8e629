#!/bin/sh
# Four-state gate-level run in Poppy with the kit's cell and SRAM models: netsim.sh FILE_LIST TOP [SEED]
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
exec poppy sim -nospecify +define+FUNCTIONAL --threads "${THREADS:-4}" --seed "${3:-1}" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -f "$1" --top "$2"
