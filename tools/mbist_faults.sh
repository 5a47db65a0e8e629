#!/bin/sh
# One faulty-memory MBIST run in Poppy, four states, with the kit's cell models and the test's own
# bank model in the file list: mbist_faults.sh FILE_LIST PLUSARGS..
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
list=$1
shift
exec poppy sim -nospecify +define+FUNCTIONAL --threads "${THREADS:-1}" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -f "$list" --top mbist_faults_tb "$@"
