#!/bin/bash
# Formal proofs of the two mutants that the sign-off sample leaves alive, and their
# controls on bad inputs (tests/formal/README.rst). Usage: tests/formal/run.sh BUILD
# Each run is one task of a .sby file on its own copy of the sources; a run passes only
# when the solver's status is the one expected. Exits 0 only when every run does.
set -u
build=$(realpath -m "$1")
root=$(pwd)
rm -rf "$build" && mkdir -p "$build"
failed=0

# Sources of one run: the RTL, the formal files, the staging mutant, and a patch of the
# RTL (for a bad input) if one is given
sources() {
  local dir=$1 patch=${2:-}
  mkdir -p "$dir/tree/rtl" "$dir/src"
  cp "$root"/rtl/*.sv "$dir/tree/rtl/"
  if [ -n "$patch" ]; then
    patch -s -p1 -d "$dir/tree" < "$root/$patch" || { echo "$patch does not apply"; return 1; }
  fi
  cp "$dir"/tree/rtl/*.sv "$root"/tests/formal/models.v "$root"/tests/formal/*_check.sv \
     "$root"/tests/formal/*_miter.sv "$root"/tests/formal/*_top.v "$root"/tests/formal/*.sby "$dir/src/"
  # The mutant copy of the staging, from the RTL and the beat_last patch, and for a bad
  # input a control patch on top
  mkdir -p "$dir/mutant/rtl" && cp "$root/rtl/rcw_stage.sv" "$dir/mutant/rtl/"
  patch -s -p1 -d "$dir/mutant" < "$root/tests/mutants/beat_last_fill.patch" || { echo "mutant patch does not apply"; return 1; }
  if [ -n "${3:-}" ]; then
    patch -s -p1 -d "$dir/mutant" < "$root/$3" || { echo "$3 does not apply"; return 1; }
  fi
  sed 's/^module rcw_stage$/module rcw_stage_mutant/' "$dir/mutant/rtl/rcw_stage.sv" > "$dir/src/rcw_stage_mutant.sv"
  grep -q '^module rcw_stage_mutant$' "$dir/src/rcw_stage_mutant.sv" || { echo "mutant module not renamed"; return 1; }
}

# One task: NAME TASK EXPECTED SOURCES_DIR
run() {
  local name=$1 task=$2 expected=$3 dir=$4
  local start=$(date +%s)
  (cd "$dir/src" && sby -f -d "$dir/${name}_$task" "$name.sby" "$task") > "$dir/${name}_$task.log" 2>&1
  local status
  status=$(grep -o 'DONE ([A-Z]*' "$dir/${name}_$task.log" | tail -1 | cut -c7-)
  local seconds=$(( $(date +%s) - start ))
  local detail
  # The properties that failed or were reached, each named by the wire that it watches
  detail=$(grep -o -E 'successful proof by k-induction|failed assertion [^ ]*|Reached cover statement in step [0-9]+ at [^ ]* [^ ]*' "$dir/${name}_$task.log" \
    | sed 's/ at [^:]*: / /' | sort -u | while read -r line; do
        cell=${line##* }
        case $cell in k-induction) ;; *) cell=_witness_.${cell#*_witness_.} ;; esac
        wire=$(awk -v c="\\$cell" '$1 == "cell" && $3 == c {found = 1; next} found && $2 == "\\A" {print $3; exit}' \
          "$dir/${name}_$task/model/design_prep.il" 2>/dev/null)
        echo "${line% *} ${wire:-$cell}"
      done | paste -sd ';' -)
  if [ "${status:-NONE}" = "$expected" ]; then
    echo "PASS $name $task: $status as expected, $seconds s${detail:+ ($detail)}"
  else
    echo "FAIL $name $task: ${status:-no status} where $expected was expected, $seconds s${detail:+ ($detail)}; log $dir/${name}_$task.log"
  fi > "$dir/${name}_$task.result"
}

sources "$build/rtl" || exit 1
sources "$build/bad_packing" tests/mutants/packing_blocks_bit1_high.patch || exit 1
sources "$build/bad_stage" "" tests/formal/stage_control.patch || exit 1

# Every run at once, each on one thread; each writes its verdict line
runs=(
  "packing_blocks prove PASS rtl"
  "packing_blocks cover PASS rtl"
  "stage_beat_last prove PASS rtl"
  "stage_beat_last cover PASS rtl"
  "consumers search PASS rtl"
  "consumers search_cover PASS rtl"
  "consumers align PASS rtl"
  "consumers align_cover PASS rtl"
  # Bad inputs: the counter's bit 1 held at 1; a staging copy that reads the wrong buffer;
  # units whose data may differ while valid
  "packing_blocks bmc FAIL bad_packing"
  "stage_beat_last bmc FAIL bad_stage"
  "consumers search_free FAIL rtl"
  "consumers align_free FAIL rtl"
)
for entry in "${runs[@]}"; do
  set -- $entry
  run "$1" "$2" "$3" "$build/$4" &
done
wait

# The facts about rcw_cube that the proofs rest on, and a bad input: a copy with one more
# reader of packing_blocks
if python3 "$root/tests/formal/structure.py" "$root/rtl/rcw_cube.sv" > "$build/structure.log"; then
  echo "PASS structure: rtl/rcw_cube.sv holds the facts that the proofs rest on"
else
  cat "$build/structure.log"
  echo "FAIL structure: rtl/rcw_cube.sv"
  failed=1
fi
sed 's/^  assign bank_work = /  assign probe_bit = packing_blocks[1];\n  assign bank_work = /' "$root/rtl/rcw_cube.sv" > "$build/bad_structure.sv"
if grep -q 'probe_bit' "$build/bad_structure.sv" && ! python3 "$root/tests/formal/structure.py" "$build/bad_structure.sv" > "$build/bad_structure.log"; then
  echo "PASS structure: FAIL as expected on a copy with one more reader of packing_blocks"
else
  echo "FAIL structure: a copy with one more reader of packing_blocks was not refused"
  failed=1
fi

for entry in "${runs[@]}"; do
  set -- $entry
  result="$build/$4/${1}_$2.result"
  if [ -s "$result" ]; then
    cat "$result"
    grep -q '^PASS ' "$result" || failed=1
  else
    echo "FAIL $1 $2: no verdict line"
    failed=1
  fi
done
exit $failed
