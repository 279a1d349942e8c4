# Shared by the mutant proof scripts, which source it: a list line's fields, and the RTL
# copied with one edit

# mutant_fields LINE: the fields of LINE, separated by " :: ", into the array fields
mutant_fields() {
  local rest=$1
  fields=()
  while [[ $rest == *" :: "* ]]; do
    fields+=("${rest%% :: *}")
    rest=${rest#* :: }
  done
  fields+=("$rest")
}

# mutant_copy NAME FILE EDIT DIR: every RTL file copied into DIR, EDIT made in FILE's copy and
# the changed lines printed; fails when the edit does not apply or changes nothing
mutant_copy() {
  local name=$1 file=$2 edit=$3 dir=$4
  cp rtl/*.sv "$dir/"
  sed -i -e "$edit" "$dir/${file#rtl/}" || { echo "$name: bad edit"; return 1; }
  if cmp -s "$file" "$dir/${file#rtl/}"; then
    echo "$name: the edit changes nothing"
    return 1
  fi
  diff "$file" "$dir/${file#rtl/}" | grep '^[<>]' | sed 's/^/  /'
  return 0
}
