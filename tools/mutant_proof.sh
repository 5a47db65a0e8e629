#!/bin/bash
# Equivalence of one RTL mutant with the RTL at the ports of rcw_cube, from reset.
# Usage: tools/mutant_proof.sh BUILD NAME EXPECTED_EXIT THREADS RTL_FILES...
# Needs PLATFORM_DIR. Exits 0 only when eqcheck exits with EXPECTED_EXIT.
set -u
build=$1
name=$2
expected=$3
threads=$4
shift 4
lib=$PLATFORM_DIR/lib
libs="$lib/sg13g2_stdcell_slow_1p08V_125C.lib $lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
work=$(realpath -m "$build")/mutant_proofs/$name
root=$(pwd)

# Sources: the RTL and a patched copy
rm -rf "$work" && mkdir -p "$work/golden" "$work/mutant" "$work/in"
for dir in golden mutant; do
  mkdir -p "$work/$dir/rtl" && cp "$@" "$work/$dir/rtl/"
done
patch -s -p1 -d "$work/mutant" < "tests/mutants/$name.patch" || { echo "$name: patch does not apply"; exit 1; }

# Word-level references, then Yosys gate cells, since eqcheck reads word cells on the golden side alone.
# Both sides take the same path so that registers keep the same names.
for dir in golden mutant; do
  (cd "$work/$dir" && gatesyn ref --top rcw_cube $(printf -- '--lib %s ' $libs) --remove-port scan_out \
    --json ref.json -o ref.v "$@" > ref.log 2>&1) || { echo "$name: gatesyn ref failed on $dir"; exit 1; }
  yosys -q -p "read_liberty -lib $(echo $libs | sed 's/ /; read_liberty -lib /'); read_json $work/$dir/ref.json; \
    hierarchy -top rcw_cube; techmap; opt_clean; write_verilog -noattr -noexpr $work/in/$dir.v" \
    > "$work/$dir/yosys.log" 2>&1 || { echo "$name: gate mapping failed on $dir"; exit 1; }
done

# Job, and the hints of this mutant if it has any
sed -e "s|@LIB@|$lib|g" -e "s|@THREADS@|$threads|" tools/proofs/mutant.yaml > "$work/job.yaml"
if [ -d "tools/proofs/$name" ]; then
  mkdir -p "$work/hints"
  cp tools/proofs/$name/*.lec "$work/hints/"
  python3 tools/proofs/register_map.py "$work/in/mutant.v" tools/proofs/$name/*.lec > "$work/hints/registers.lec" || exit 1
  echo "hints: ['hints']" >> "$work/job.yaml"
fi

# eqcheck refuses inputs in its working folder and paths through links
cd "$work" || exit 1
start=$(date +%s)
eqcheck --config job.yaml --keep certificate > eqcheck.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' eqcheck.log | tail -1)
echo "$name: exit $status (expected $expected) after $seconds s: ${verdict:-no verdict line}"
if [ $status -eq 0 ] && [ -d certificate ]; then
  echo "$name: certificate $(du -sk certificate | cut -f1) KiB in $work/certificate"
fi
cd "$root"
[ $status -eq "$expected" ] && [ -n "$verdict" ]
