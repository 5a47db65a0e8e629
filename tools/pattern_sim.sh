#!/bin/sh
# Scan pattern table applied to a netlist in Poppy, four states, no timing, with the kit's cell
# models; the bank model comes in the file list: pattern_sim.sh FILE_LIST PLUSARGS..
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
list=$1
shift
exec poppy sim -nospecify +define+FUNCTIONAL --threads "${THREADS:-1}" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -f "$list" --top pattern_tb "$@"
