#!/usr/bin/env bash
# Mutants proved through properties of their unit: scripts/mutant_property.sh LIST [proved|failed]
#
# A line of LIST is "name :: file :: sed edit :: proof :: unit :: tasks". The edit is made in a
# copy of the RTL. The unit's module is taken from that copy as UNIT_edited, beside the original,
# and any other edited file replaces its original. Each task of tests/formal/PROOF.sby then runs
# on the copy. With "proved" every task must pass; with "failed" at least one must end in a
# counterexample and none in an error or time-out.
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
. scripts/mutant_lines.sh
list=${1:?list}
expect=${2:-proved}
work=${MUTANT_PROPERTY_DIR:-$root/build/mutant_properties}
budget=${MUTANT_PROPERTY_BUDGET:-3600}

[ -s "$list" ] || { echo "mutant-properties: no list at $list" >&2; exit 1; }
for tool in sby yosys yosys-abc yices-smt2; do
  command -v $tool > /dev/null || { echo "mutant-properties: $tool is missing" >&2; exit 1; }
done

# Abc stalls on a long TMPDIR
export TMPDIR=/tmp

# The slice's sources, packages first, with the models that the proofs need
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fre_slice.json"))["files"]))')
models="tests/unit/lane/models/ICGx1_ASAP7_75t_R.sv tests/formal/fakeram_256x64.sv tests/formal/fre_recip_check.sv"

status=0
count=0
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  mutant_fields "$line"
  if [ ${#fields[@]} -ne 6 ]; then
    echo "mutant-properties: malformed line: $line"
    status=1
    continue
  fi
  name=${fields[0]} file=${fields[1]} edit=${fields[2]} proof=${fields[3]} unit=${fields[4]} tasks=${fields[5]}
  count=$((count + 1))
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/edited" "$dir/src"

  mutant_copy "$name" "$file" "$edit" "$dir/edited" || { status=1; continue; }

  # Sources of the proof: the originals, other edited files in their place, the unit's edited copy,
  # and the harnesses of the equivalence proofs
  cp rtl/*.sv $models "$dir/src/"
  cp -n tests/formal/*.sv tests/formal/*.v tests/cases/mutant_units/*.sv "$dir/src/"
  [ "${file#rtl/}" = "$unit.sv" ] || cp "$dir/edited/${file#rtl/}" "$dir/src/"
  sed "s/^module $unit\b/module ${unit}_edited/" "$dir/edited/$unit.sv" > "$dir/src/${unit}_edited.sv"
  grep -q "^module ${unit}_edited" "$dir/src/${unit}_edited.sv" || { echo "$name: no module $unit"; status=1; continue; }

  # The formal front end takes no implication operator, so the RTL's "a |-> b", with a single
  # signal as a, is read as "!a || b"
  sed -i -E 's/\) ([A-Za-z_][A-Za-z_0-9]*) \|-> /) !\1 || /' "$dir"/src/*.sv
  if grep -l -- '|->' "$dir"/src/*.sv; then
    echo "$name: a property that the proofs cannot read"
    status=1
    continue
  fi

  read_list=""
  for source in $sources $models; do
    read_list="$read_list $(basename "$source")"
  done
  file_list=$(cd "$dir" && ls src/* | sed 's/^/  /')
  sed -e "s|@SOURCES@|${read_list# }|" -e "s|@BUDGET@|$budget|" tests/formal/$proof.sby \
    | awk -v files="$file_list" '$0 == "@FILES@" { print files; next } { print }' > "$dir/$proof.sby"

  # Tasks side by side, each with its own verdict
  start=$(date +%s)
  for task in $tasks; do
    (cd "$dir" && sby -f "$proof.sby" "$task" < /dev/null > "$task.log" 2>&1) &
  done
  wait
  verdicts=""
  passed=0
  failed=0
  other=0
  for task in $tasks; do
    verdict=$(head -1 "$dir/${proof}_$task/status" 2>/dev/null | cut -d' ' -f1)
    verdict=${verdict:-ERROR}

    # The base case and the induction step run side by side, and the induction step can end in
    # a solver error while writing its own trace after the base case has already found a
    # counterexample from the reset. That trace is real, so the task counts as refuted.
    if [ "$verdict" = ERROR ] && grep -q 'summary: counterexample trace \[basecase\]' "$dir/$task.log" \
        && grep -q 'summary:   failed assertion' "$dir/$task.log"; then
      verdict=FAIL
    fi
    verdicts="${verdicts:+$verdicts, }$task $verdict"
    case $verdict in
      PASS) passed=$((passed + 1)) ;;
      FAIL) failed=$((failed + 1)) ;;
      *) other=$((other + 1)) ;;
    esac
  done
  echo "$name: $verdicts in $(( $(date +%s) - start )) s"
  if [ "$expect" = proved ] && [ $passed -ne $(echo $tasks | wc -w) ]; then
    status=1
  elif [ "$expect" = failed ] && { [ $failed -eq 0 ] || [ $other -ne 0 ]; }; then
    status=1
  fi
done < "$list"

if [ $count -eq 0 ]; then
  echo "mutant-properties: $list holds no mutant"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "mutant-properties: $count mutants, every one $([ "$expect" = proved ] && echo proved || echo refuted)"
else
  echo "mutant-properties: FAIL"
fi
exit $status
