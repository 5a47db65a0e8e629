#!/bin/sh
# One MBIST fault-simulation run in Poppy, four states, with the kit's cell and SRAM models:
# mbist_faultsim.sh FILE_LIST PLUSARGS..
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
list=$1
shift
exec poppy sim -nospecify +define+FUNCTIONAL --threads "${THREADS:-1}" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -f "$list" --top mbist_faultsim_tb "$@"
