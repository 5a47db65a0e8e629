#!/bin/sh
# The locked testbench in Poppy, four states, with the activity probes in the file list: activity.sh FILE_LIST PLUSARGS..
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
list=$1
shift
exec poppy sim +define+FUNCTIONAL --threads "${THREADS:-4}" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -f "$list" --top gyantse_rcw_tb "$@"
