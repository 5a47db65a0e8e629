#!/bin/sh
# One directed case in Poppy, four states, the RTL and the kit's models in the file list: directed.sh FILE_LIST PLUSARGS..
list=$1
shift
exec poppy sim +define+FUNCTIONAL --threads "${THREADS:-1}" --build-threads "${THREADS:-1}" \
  -f "$list" --top directed_tb "$@"
