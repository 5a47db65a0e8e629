#!/bin/bash
# One second-engine proof of a test generator claim: the fault's cone with and without the fault.
# Usage: tools/atpg_proof.sh WORK SECONDS
# WORK holds in/golden.v and in/candidate.v (top module "cone", kit cells by name). Writes job.yaml,
# check.log, report.json and the waves of a difference (trace.vcd) there.
# Exit as eqcheck: 0 equivalent, 1 not equivalent, other no answer.
set -u
work=$(realpath -m "$1")
seconds=$2
lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The cone holds no register, so the strict mode and no control rule: a pulse cannot arise
cat > "$work/job.yaml" <<JOB
input_paths: ['$work/in/golden.v', '$work/in/candidate.v']
verilog_design1_top: 'cone'
verilog_design2_top: 'cone'
liberty_files: ['$lib']
mode: strict
control_rule: off
report_json: '$work/report.json'
trace_vcd: '$work/trace.vcd'
log_file: '$work/check.log'
threads: 1
budget_wall_s: $seconds
JOB

# eqcheck refuses inputs in its working folder
mkdir -p "$work/run" && cd "$work/run" || exit 5
eqcheck --config "$work/job.yaml" > "$work/stdout.log" 2>&1
