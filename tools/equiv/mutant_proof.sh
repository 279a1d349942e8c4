#!/usr/bin/env bash
# Mutated RTL against the original from a reset: tools/equiv/mutant_proof.sh LIST [same|different]
# A line of LIST is "name :: file :: sed edit :: unit :: boxes :: clocks :: resets :: held inputs",
# with "-" for none. A unit is an RTL module or a harness in tests/cases/mutant_units.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
. scripts/mutant_lines.sh
list=${1:?list}
expect=${2:-same}
work=$EQUIV_DIR/mutants
threads=${EQUIV_THREADS:-4}
budget=${MUTANT_BUDGET:-5400}

# The checker refuses any path through a symbolic link
case $work in /*) ;; *) echo "mutant-proofs: EQUIV_DIR must be absolute" >&2; exit 1 ;; esac
[ "$(realpath -m "$work")" = "$work" ] || { echo "mutant-proofs: $work goes through a link" >&2; exit 1; }
[ -s "$list" ] || { echo "mutant-proofs: no list at $list" >&2; exit 1; }

# Slow-corner views, the SRAM last
lib_dir=$(realpath "$PLATFORM_DIR/lib/NLDM")
libraries=""
for vt in LVT RVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libraries="$libraries $lib_dir/asap7sc7p5t_$group"
  done
done
libraries="$libraries $lib_dir/fakeram_256x64.lib"
liberty=$(printf "'%s', " $libraries)

# Every source of the design, packages first
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fre_top.json"))["files"]))')

# Map of "name=value" words in the job's form
job_map() {
  [ "$1" = "-" ] && return
  local map=""
  local word
  for word in $1; do
    map="$map${map:+, }${word%%=*}: ${word#*=}"
  done
  echo "$map"
}

status=0
count=0
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  mutant_fields "$line"
  if [ ${#fields[@]} -ne 8 ]; then
    echo "mutant-proofs: malformed line: $line"
    status=1
    continue
  fi
  name=${fields[0]} file=${fields[1]} edit=${fields[2]} unit=${fields[3]}
  boxes=${fields[4]} clocks=${fields[5]} resets=${fields[6]} held=${fields[7]}
  count=$((count + 1))
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/in" "$dir/src"

  # Mutated copy
  mutant_copy "$name" "$file" "$edit" "$dir/src" || { status=1; continue; }
  mutated=$(for source in $sources; do echo "$dir/src/${source#rtl/}"; done)

  # A unit that is no RTL module is a harness of RTL modules in tests/cases/mutant_units
  harness=""
  [ -f "tests/cases/mutant_units/$unit.sv" ] && harness="tests/cases/mutant_units/$unit.sv"

  # Netlist of the mutant, reference of the original
  box_list=$([ "$boxes" = "-" ] || echo "$boxes")
  if ! THREADS=$threads SYNTH_BLACKBOX="$box_list" ${SYNTH_TOOL:-gatesyn} tools/equiv/mutant_synth.tcl "$unit" "$dir/in" $mutated $harness \
      < /dev/null > "$dir/synth.log" 2>&1; then
    tail -20 "$dir/synth.log"
    echo "$name: synthesis failed"
    status=1
    continue
  fi
  box_flags=""
  for box in $box_list; do
    box_flags="$box_flags --blackbox $box"
  done
  if ! ${SYNTH_TOOL:-gatesyn} ref --threads "$threads" --top "$unit" $box_flags \
      $(printf -- '--lib %s ' $libraries) --findings "$dir/in/ref.findings" -o "$dir/in/ref.v" $sources $harness \
      < /dev/null > "$dir/ref.log" 2>&1; then
    tail -20 "$dir/ref.log"
    echo "$name: reference failed"
    status=1
    continue
  fi

  # Job; several clocks leave glitches and crossings to the CDC check
  clock_keys=""
  [ "$(echo $clocks | wc -w)" -gt 1 ] && clock_keys=$'control_rule: off\ncrossings: best_effort'
  sed -e "s|@UNIT@|$unit|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|$(printf "'%s', " $clocks | sed 's/, $//')|" \
      -e "s|@RESETS@|$(job_map "$resets")|" -e "s|@HELD@|$(job_map "$held")|" \
      -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" tools/equiv/mutant_job.yaml.in \
    | awk -v keys="$clock_keys" '$0 == "@CLOCK_KEYS@" { if (keys != "") print keys; next } { print }' > "$dir/job.yaml"

  # Only exit 0 is a proof and only exit 1 a difference; 2 is no answer. With
  # "same" every mutant must be proved, with "different" every one must differ.
  start=$(date +%s)
  code=0
  (cd "$dir" && ${EQUIV_TOOL:-eqcheck} --config job.yaml < /dev/null > eqcheck.out 2>&1) || code=$?
  verdict=$(grep -m1 'Verdict:' "$dir/eqcheck.out" | sed 's/.*Verdict: //' | cut -c1-160)
  echo "$name: exit $code in $(( $(date +%s) - start )) s: ${verdict:-no verdict, see $dir/eqcheck.out}"
  if [ "$expect" = same ] && [ $code -ne 0 ]; then
    status=1
  elif [ "$expect" = different ] && [ $code -ne 1 ]; then
    status=1
  fi
done < "$list"

if [ $count -eq 0 ]; then
  echo "mutant-proofs: $list holds no mutant"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "mutant-proofs: $count mutants, every one $([ "$expect" = same ] && echo proved equal || echo found different)"
else
  echo "mutant-proofs: FAIL"
fi
exit $status
